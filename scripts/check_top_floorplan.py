#!/usr/bin/env python3
"""Hold the placed top level to its floorplan rules.

Checks the tile rows and orientations, the channels and the facing pins
across them, what stands outside the top region, the SRAM orientation, the
pin sides, the layers, and the utilization of the top's logic area at the
start of placement. On a routed top (--routed) every hop between tiles of a
row must also be one straight wire from pin to pin. Exits 1 and lists the
faults if any rule is broken.
"""

import argparse
import glob
import os
import re
import sys

EPS = 0.002

# DEF orientations as maps of a point in the master's frame
FLIPS = {"N": (1, 1), "FN": (-1, 1), "S": (-1, -1), "FS": (1, -1)}


def parse_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if found and not found.group(2).startswith("["):
                settings[found.group(1)] = found.group(2).strip("{}")
    return settings


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.kind = ""
        self.pins = {}
        self.uses = {}


def parse_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        layer = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], Macro(words[1]))
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = []
                elif words[0] == "USE" and pin:
                    macro.uses[pin] = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin:
                    macro.pins[pin].append((layer, tuple(float(v) for v in words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


def statements(text, section):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not found:
        return []
    return [s.strip() for s in found.group(1).split(";") if s.strip()]


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()
        self.die = [float(v) / self.dbu for v in die]
        self.rows = []
        for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)",
                                 text, re.M):
            x, y, count, step = (float(found.group(i)) for i in (2, 3, 4, 5))
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for item in statements(text, "COMPONENTS"):
            words = item.split()
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item)
            if placed:
                place = (float(placed.group(2)) / self.dbu, float(placed.group(3)) / self.dbu, placed.group(4))
            else:
                place = None
            self.components[words[1]] = (words[2], place)
        self.pins = {}
        for item in statements(text, "PINS"):
            name = item.split()[1]
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
            use = re.search(r"\+\s+USE\s+(\S+)", item)
            place = (float(placed.group(2)) / self.dbu, float(placed.group(3)) / self.dbu) if placed else None
            self.pins[name] = (layers, place, use.group(1) if use else "SIGNAL")
        self.blockages = []
        for item in statements(text, "BLOCKAGES"):
            if item.startswith("- PLACEMENT"):
                for rect in re.findall(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", item):
                    self.blockages.append([float(v) / self.dbu for v in rect])
        self.nets = {}
        self.wiring = {}
        self.routed_layers = set()
        for item in statements(text, "NETS"):
            name = item.split()[1]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            use = re.search(r"\+\s+USE\s+(\S+)", item)
            self.nets[name] = (pins, use.group(1) if use else "SIGNAL")
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))
            routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(.*)", item, re.S)
            if routed:
                self.wiring[name] = self.pieces(routed.group(1))
        self.supply_layers = set()
        for item in statements(text, "SPECIALNETS"):
            self.supply_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))

    def pieces(self, text):
        """Each piece of a net's wiring: (layer, kind, x0, y0, x1, y1), kind wire, via or patch."""
        found = []
        for chunk in re.split(r"\bNEW\b", text):
            words = chunk.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            patch = None
            via = False
            at = 1
            while at < len(words):
                if words[at] == "(":
                    close = words.index(")", at)
                    values = words[at + 1:close]
                    if patch is not None:
                        patch = [float(v) / self.dbu for v in values[:4]]
                    else:
                        x = points[-1][0] if values[0] == "*" else float(values[0]) / self.dbu
                        y = points[-1][1] if values[1] == "*" else float(values[1]) / self.dbu
                        points.append((x, y))
                    at = close + 1
                elif words[at] == "RECT":
                    patch = []
                    at += 1
                elif words[at] in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                    at += 2
                elif words[at] in ("TAPER", "VIRTUAL"):
                    at += 1
                else:
                    via = True
                    at += 1
            if patch:
                x, y = points[0]
                found.append((layer, "patch", x + patch[0], y + patch[1], x + patch[2], y + patch[3]))
                continue
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                found.append((layer, "wire", min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if via:
                x, y = points[-1]
                found.append((layer, "via", x, y, x, y))
        return found


def placed_box(macro, place):
    x, y, _ = place
    width, height = macro.size
    if place[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_box(macro, place, pin):
    """Box of a macro pin in die coordinates, for N and FN placements."""
    flip_x, flip_y = FLIPS[place[2]]
    x0, y0, _, _ = placed_box(macro, place)
    boxes = []
    for _, (a, b, c, d) in macro.pins[pin]:
        if flip_x < 0:
            a, c = macro.size[0] - c, macro.size[0] - a
        if flip_y < 0:
            b, d = macro.size[1] - d, macro.size[1] - b
        boxes.append((x0 + a, y0 + b, x0 + c, y0 + d))
    return boxes


def overlaps(box, other):
    return box[0] < other[2] - EPS and other[0] < box[2] - EPS and box[1] < other[3] - EPS and other[1] < box[3] - EPS


def layer_index(name):
    found = re.match(r"M(\d+)$", name)
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed", required=True, help="placed top, DEF")
    parser.add_argument("--start-def", required=True, help="the top at the start of placement, DEF")
    parser.add_argument("--settings", required=True, help="flow/top/settings.tcl")
    parser.add_argument("--lef-dir", required=True, help="the platform's LEF folder")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed: hops must be straight wires")
    args = parser.parse_args()

    settings = parse_settings(args.settings)
    lefs = [path for path in glob.glob(os.path.join(args.lef_dir, "*.lef")) if "tech" not in path]
    macros = parse_lef(lefs + [args.tile_lef])
    layout = Layout(args.placed)
    faults = []
    figures = {}

    def fault(text):
        faults.append(text)

    def master(component):
        return macros[layout.components[component][0]]

    # Die
    die_w = layout.die[2] - layout.die[0]
    die_h = layout.die[3] - layout.die[1]
    figures["die"] = "%.3f x %.3f um" % (die_w, die_h)
    if not 1.8 <= die_w / die_h <= 2.2:
        fault("die %.1f x %.1f um is not near 2:1" % (die_w, die_h))

    # Tile rows
    tiles = {}
    srams = []
    for name, (cell, place) in layout.components.items():
        if cell == "bma_tile":
            index = re.search(r"g_tile\\?\[(\d+)\\?\]", name)
            tiles[int(index.group(1))] = (name, place)
        elif cell == "fakeram_256x64":
            srams.append((name, place))
    per_row = len(tiles) // 2
    if len(tiles) != 16 or sorted(tiles) != list(range(16)):
        fault("expected tiles 0 to 15, found %s" % sorted(tiles))
        per_row = 0
    tile_master = macros["bma_tile"]
    rows = {"north": list(range(per_row)), "south": list(range(2 * per_row - 1, per_row - 1, -1))}
    wanted = {"north": "N", "south": "FN"}
    boxes = {}
    for row, order in rows.items():
        for index in order:
            name, place = tiles[index]
            boxes[index] = placed_box(tile_master, place)
            if place[2] != wanted[row]:
                fault("tile %d (%s) is %s, the %s row wants %s" % (index + 1, name, place[2], row, wanted[row]))
        heights = {round(boxes[index][1], 3) for index in order}
        if len(heights) != 1:
            fault("the %s row is not level: %s" % (row, sorted(heights)))
        for west, east in zip(order, order[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if not 0 < gap <= float(settings["channel_limit"]) + EPS:
                fault("channel between tiles %d and %d is %.3f um" % (west + 1, east + 1, gap))
    if per_row:
        north_low = min(boxes[i][1] for i in rows["north"])
        south_high = max(boxes[i][3] for i in rows["south"])
        gap = north_low - south_high
        figures["row channel"] = "%.3f um" % gap
        if not 0 < gap <= float(settings["channel_limit"]) + EPS:
            fault("channel between the rows is %.3f um" % gap)
        turn = boxes[per_row - 1][2] - boxes[per_row][2]
        if abs(turn) > 0.1:
            fault("tile %d and tile %d east edges differ by %.3f um" % (per_row, per_row + 1, turn))
        gaps = [boxes[e][0] - boxes[w][2] for w, e in zip(rows["north"], rows["north"][1:])]
        figures["tile channels"] = "%.3f to %.3f um" % (min(gaps), max(gaps))
        south_margin = min(boxes[i][1] for i in rows["south"]) - layout.die[1]
        north_margin = layout.die[3] - max(boxes[i][3] for i in rows["north"])
        figures["margins"] = "south %.3f, north %.3f um" % (south_margin, north_margin)
        for side, value in (("south", south_margin), ("north", north_margin)):
            if not float(settings["margin"]) - 0.3 <= value <= float(settings["margin"]) + 1.0:
                fault("%s margin is %.3f um" % (side, value))

        # Facing pins: each dn_ pin meets the next tile's up_ pin at its height
        chain = list(range(2 * per_row))
        for here, there in zip(chain, chain[1:]):
            for pin in tile_master.pins:
                if not pin.startswith("dn_"):
                    continue
                partner = "up_" + pin[3:]
                if partner not in tile_master.pins:
                    continue
                out_box = pin_box(tile_master, tiles[here][1], pin)[0]
                in_box = pin_box(tile_master, tiles[there][1], partner)[0]
                height = abs((out_box[1] + out_box[3]) - (in_box[1] + in_box[3])) / 2
                if here == per_row - 1:
                    # The east turn: both pins on the east edges, one above the other
                    facing = abs(out_box[2] - in_box[2]) < 0.1 and abs(out_box[2] - boxes[here][2]) < 0.5
                    height = 0.0
                else:
                    facing = min(abs(out_box[2] - in_box[0]), abs(out_box[0] - in_box[2])) <= float(settings["channel_limit"]) + 0.5
                if height > EPS or not facing:
                    fault("tile %d %s does not face tile %d %s" % (here + 1, pin, there + 1, partner))
                    break

        # Hops: each joins two facing pins alone, and on a routed top the
        # hops within a row are one straight wire on the pins' layer
        net_of = {}
        for net, (pins, _) in layout.nets.items():
            for inst, pin in pins:
                net_of[(inst, pin)] = net
        straight = 0
        for here, there in zip(chain, chain[1:]):
            for pin in sorted(tile_master.pins):
                partner = "up_" + pin[3:]
                if not pin.startswith("dn_") or partner not in tile_master.pins:
                    continue
                net = net_of.get((tiles[here][0], pin))
                if net is None or net != net_of.get((tiles[there][0], partner)):
                    fault("tile %d %s does not reach tile %d %s" % (here + 1, pin, there + 1, partner))
                    continue
                if len(layout.nets[net][0]) != 2:
                    fault("hop %s from tile %d %s has %d pins" % (net, here + 1, pin, len(layout.nets[net][0])))
                    continue
                if not args.routed or here == per_row - 1:
                    continue
                layer, _ = tile_master.pins[pin][0]
                out_box = pin_box(tile_master, tiles[here][1], pin)[0]
                in_box = pin_box(tile_master, tiles[there][1], partner)[0]
                y = (out_box[1] + out_box[3]) / 2
                west, east = sorted([out_box, in_box], key=lambda box: box[0])
                pieces = layout.wiring.get(net, [])
                bent = [piece for piece in pieces if piece[0] != layer or piece[1] != "wire"
                        or abs(piece[3] - y) > EPS or abs(piece[5] - y) > EPS]
                spans = sorted((piece[2], piece[4]) for piece in pieces if piece not in bent)
                reach = west[2]
                for x0, x1 in spans:
                    if x0 <= reach + EPS:
                        reach = max(reach, x1)
                if not pieces or bent or reach < east[0] - EPS:
                    fault("hop %s from tile %d %s is not one straight %s wire at y %.3f" % (net, here + 1, pin, layer, y))
                else:
                    straight += 1
        if args.routed:
            figures["straight hops"] = straight

    # Top region and its logic area
    # The top region's rows are the only ones beside the tile rows.
    band = (min(b[1] for b in boxes.values()), max(b[3] for b in boxes.values())) if boxes else (0, 0)
    west_tiles = min(b[0] for b in boxes.values()) if boxes else 0
    region_east = max((row[2] for row in layout.rows if band[0] - EPS <= row[1] < band[1] and row[0] < west_tiles),
                      default=0.0)
    figures["top region"] = "%.3f um wide" % region_east
    if boxes and not 0 < west_tiles - region_east <= float(settings["channel_limit"]) + 1.0:
        fault("channel between the top region and the tiles is %.3f um" % (west_tiles - region_east))

    # Cells outside the top region
    # Only taps, fillers, the repeaters of the tiles' clock and test nets, the
    # spare clusters and the ties of tile pins may stand in the margins, and
    # nothing but the tiles in the band of the tile rows.
    # A repeater is a buffer or inverter on the way back from a tile's clk,
    # scan_en or test_mode pin, or one on a clock net.
    nets_of = {}
    tile_names = {name for name, _ in tiles.values()}
    for net, (pins, use) in layout.nets.items():
        for inst, pin in pins:
            nets_of.setdefault(inst, {})[pin] = net
    tree_nets = {net for net, (_, use) in layout.nets.items() if use == "CLOCK"}
    tree_nets |= {nets_of.get(name, {}).get(pin) for index, (name, _) in tiles.items()
                  for pin in ("clk", "scan_en", "test_mode")} - {None}
    growing = True
    while growing:
        growing = False
        for inst, pins in nets_of.items():
            cell = layout.components.get(inst, (None,))[0]
            if not cell or not re.match(r"(BUF|INV|CKINV|HB)", cell):
                continue
            outputs = [net for pin, net in pins.items() if pin == "Y"]
            inputs = [net for pin, net in pins.items() if pin == "A"]
            if outputs and outputs[0] in tree_nets and inputs and inputs[0] not in tree_nets:
                tree_nets.add(inputs[0])
                growing = True
    outside = 0
    for name, (cell, place) in layout.components.items():
        if cell in ("bma_tile", "fakeram_256x64") or place is None:
            continue
        box = placed_box(macros[cell], place)
        if box[2] <= region_east + EPS:
            continue
        outside += 1
        in_margin = box[3] <= band[0] + EPS or box[1] >= band[1] - EPS
        kind = macros[cell].kind
        repeater = nets_of.get(name, {}).get("Y") in tree_nets
        # Spares of the reserve's margin lines, and ties whose net reaches
        # tile pins alone (unused inputs of the last tile)
        spare = name.replace("\\", "").startswith("u_spares.")
        if cell.startswith("TIE") and not spare:
            net = next(iter(nets_of.get(name, {}).values()), None)
            loads = [inst for inst, _ in layout.nets.get(net, ([], None))[0] if inst != name]
            spare = bool(loads) and all(inst in tile_names for inst in loads)
        if not in_margin:
            fault("%s (%s) stands in a channel or the east turn" % (name, cell))
        elif "WELLTAP" not in kind and "SPACER" not in kind and not repeater and not spare:
            fault("%s (%s) in a margin is no clock or test repeater, spare or tile tie" % (name, cell))
    figures["cells outside the top region"] = outside

    # SRAM orientation: the pins face the channel between the columns
    sram_master = macros["fakeram_256x64"]
    if srams:
        centre = sum(placed_box(sram_master, place)[0] + placed_box(sram_master, place)[2]
                     for _, place in srams) / 2 / len(srams)
        for name, place in srams:
            box = placed_box(sram_master, place)
            pin_x = [(b[0] + b[2]) / 2 for pin, use in sram_master.uses.items() if use == "SIGNAL"
                     for b in pin_box(sram_master, place, pin)]
            side_x = sum(pin_x) / len(pin_x)
            facing_east = abs(side_x - box[2]) < abs(side_x - box[0])
            west_column = (box[0] + box[2]) / 2 < centre
            if facing_east != west_column:
                fault("%s (%s) has its pins away from the channel" % (name, place[2]))
            if box[0] > region_east + EPS or box[2] > region_east + EPS:
                fault("%s lies outside the top region" % name)

    # Pin sides
    north_end = layout.die[0] + die_w * float(settings["north_pin_share"])
    for name, (layers, place, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            if not set(layers) <= set(settings["power_layers"].split()):
                fault("supply pin %s on %s" % (name, layers))
            continue
        if place is None:
            fault("pin %s is not placed" % name)
            continue
        base = re.sub(r"\[.*", "", name)
        for layer in layers:
            if layer_index(layer) is None or layer_index(layer) > layer_index(settings["top_signal_layer"]):
                fault("pin %s on %s" % (name, layer))
        if base.startswith(("s_axis_", "m_axis_")):
            if abs(place[0] - layout.die[0]) > 1.0:
                fault("stream pin %s is not on the west edge" % name)
        elif base in ("clk", "pclk", "rst_n", "presetn", "test_mode") or base.startswith(("apb_", "scan_")):
            if abs(place[1] - layout.die[3]) > 1.0 or place[0] > north_end:
                fault("pin %s is not on the west third of the north edge" % name)
        else:
            fault("pin %s has no side in the floorplan" % name)

    # Layers
    top = layer_index(settings["top_signal_layer"])
    low, high = (layer_index(v) for v in settings["signal_layers"].split("-"))
    if high != top or low < 1:
        fault("signal layers %s do not end at %s" % (settings["signal_layers"], settings["top_signal_layer"]))
    power = {layer_index(v) for v in settings["power_layers"].split()}
    if min(power) <= top:
        fault("power layers %s reach down into the signal layers" % settings["power_layers"])
    for layer in layout.routed_layers:
        if layer_index(layer) and layer_index(layer) > top:
            fault("signal wires on %s" % layer)
    for layer in settings["power_layers"].split():
        if layer not in layout.supply_layers:
            fault("no supply wires on %s" % layer)

    # Utilization of the logic area at the start of placement
    start = Layout(args.start_def)
    south_floor = band[0]

    def in_logic(x0, y0, x1, y1):
        if x0 >= region_east - EPS or y0 < south_floor - EPS:
            return False
        return not any(b[0] <= x0 + EPS and x1 <= b[2] + EPS and b[1] <= y0 + EPS and y1 <= b[3] + EPS
                       for b in start.blockages)

    row_height = float(settings["row_height"])
    logic_area = 0.0
    for x0, y0, x1 in start.rows:
        if in_logic(x0, y0, min(x1, region_east), y0 + row_height):
            logic_area += (min(x1, region_east) - x0) * row_height
    # The specification's figure fixed the outline before the spare reserve
    # existed, so it is held without the spares.
    cell_area = spare_area = 0.0
    for name, (cell, place) in start.components.items():
        macro = macros[cell]
        if macro.kind.startswith("BLOCK"):
            continue
        if place is not None and not in_logic(*placed_box(macro, place)):
            continue
        if name.startswith("u_spares."):
            spare_area += macro.size[0] * macro.size[1]
        else:
            cell_area += macro.size[0] * macro.size[1]
    utilization = cell_area / logic_area if logic_area else 0.0
    reserved = (cell_area + spare_area) / logic_area if logic_area else 0.0
    figures["logic area"] = "%.1f um2, cells %.1f um2, utilization %.2f%%" % (logic_area, cell_area, 100 * utilization)
    figures["logic area with the spare reserve"] = "spares %.1f um2, utilization %.2f%%" % (spare_area, 100 * reserved)
    if abs(utilization - float(settings["logic_utilization"])) > float(settings["utilization_tolerance"]):
        fault("the logic area starts at %.2f%% utilization, not %.0f%%"
              % (100 * utilization, 100 * float(settings["logic_utilization"])))

    for name, value in figures.items():
        print("%s: %s" % (name, value))
    for text in faults:
        print("FAIL %s" % text)
    print("top floorplan: %d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
