#!/usr/bin/env python3
"""Hold a placed tile and the flow's settings to the floorplan and scan targets.

Checks the utilization at the start of placement (without the spare reserve,
which is reported beside it), the keep-outs (no cell between core and die
edge, no supply shape over a signal pin), pin sides and heights, routing
layers, and that the scan chains run from each scan_in through every scan
flop to a lockup latch before the matching scan_out, with scan_en reaching
every scan flop.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict


def parse_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if found and not found.group(2).startswith("["):
                settings[found.group(1)] = found.group(2)
    return settings


def parse_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SITE"] and len(words) == 2:
                    macro = "site:" + words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    """Split a DEF into its sections, each a list of ';'-ended statements."""
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = [s.strip() for s in match.group(1).split(";") if s.strip()] if match else []
    return found


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
            site, x, y, nx, ny, sx, sy = row.groups()
            self.rows.append((site, float(x) / self.dbu, float(y) / self.dbu, int(nx), int(ny), float(sx) / self.dbu, float(sy) / self.dbu))
        parts = sections(text)

        self.components = {}
        for statement in parts["COMPONENTS"]:
            found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", rest)
            location = None
            if place:
                location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4))
            self.components[name] = (master, location)

        self.pins = {}
        for statement in parts["PINS"]:
            name = re.match(r"-\s+(\S+)", statement).group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
                self.pins[name] = ("supply", None)
            elif layer and place:
                px, py = float(place.group(1)), float(place.group(2))
                box = [float(v) for v in layer.groups()[1:]]
                rect = ((px + box[0]) / self.dbu, (py + box[1]) / self.dbu, (px + box[2]) / self.dbu, (py + box[3]) / self.dbu)
                self.pins[name] = (layer.group(1), rect)
            else:
                self.pins[name] = (None, None)

        self.nets = {}
        self.net_of = {}
        for statement in parts["NETS"]:
            name = re.match(r"-\s+(\S+)", statement).group(1)
            ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[name] = ends
            for end in ends:
                self.net_of[end] = name
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", " ".join(parts["SPECIALNETS"])))
        self.special_shapes = []
        wire = r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^()]*\(\s*(\S+)\s+(\S+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)"
        for layer, width, x1, y1, x2, y2 in re.findall(wire, " ".join(parts["SPECIALNETS"])):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / 2
            xs = sorted((float(x1), float(x2)))
            ys = sorted((float(y1), float(y2)))
            if xs[0] == xs[1]:
                xs = [xs[0] - half, xs[1] + half]
            else:
                ys = [ys[0] - half, ys[1] + half]
            self.special_shapes.append((layer, tuple(v / self.dbu for v in (xs[0], ys[0], xs[1], ys[1]))))
        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", " ".join(parts["NETS"])))


def core_box(layout, sizes):
    xs, ys, xe, ye = [], [], [], []
    for site, x, y, nx, ny, sx, sy in layout.rows:
        width, height = sizes["site:" + site]
        xs.append(x)
        ys.append(y)
        xe.append(x + nx * width)
        ye.append(y + ny * height)
    return min(xs), min(ys), max(xe), max(ye)


def row_area(layout, sizes):
    area = 0.0
    for site, x, y, nx, ny, sx, sy in layout.rows:
        width, height = sizes["site:" + site]
        area += nx * ny * width * height
    return area


def layer_number(layer):
    return int(layer[1:]) if layer and re.match(r"M\d+$", layer) else 99


PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SPARE_PREFIX = "u_spares."


def follow(layout, net, wanted):
    """Pins of the wanted kinds reached from a net through buffers and inverters."""
    reached, seen, todo = [], set(), [net]
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        for comp, pin in layout.nets.get(current, []):
            if comp == "PIN":
                if ("PIN", None) in wanted:
                    reached.append(("PIN", pin))
                continue
            master = layout.components[comp][0]
            if PASS_THROUGH.match(master) and pin == "A":
                out = layout.net_of.get((comp, "Y"))
                if out:
                    todo.append(out)
                continue
            for prefix, want_pin in wanted:
                if prefix != "PIN" and master.startswith(prefix) and pin == want_pin:
                    reached.append((comp, pin))
    return reached


def check_chains(layout, chains, faults):
    flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    visited = set()
    for chain in range(chains):
        start = layout.net_of.get(("PIN", "scan_in[%d]" % chain))
        if not start:
            faults.append("chain %d: scan_in[%d] drives nothing" % (chain, chain))
            continue
        net, length = start, 0
        while True:
            reached = follow(layout, net, [("SDFH", "SI"), ("DLL", "D")])
            if len(reached) != 1:
                faults.append("chain %d: %d scan loads after %d flops" % (chain, len(reached), length))
                break
            comp, pin = reached[0]
            master = layout.components[comp][0]
            if master.startswith("DLL"):
                out = layout.net_of.get((comp, "Q"))
                ends = follow(layout, out, [("PIN", None)]) if out else []
                if ("PIN", "scan_out[%d]" % chain) not in ends:
                    faults.append("chain %d: lockup %s does not drive scan_out[%d]" % (chain, comp, chain))
                print("chain %d: %d flops, lockup %s (%s)" % (chain, length, comp, master))
                break
            if comp in visited:
                faults.append("chain %d: %s met twice" % (chain, comp))
                break
            visited.add(comp)
            length += 1
            net = layout.net_of.get((comp, "QN"))
            if not net:
                faults.append("chain %d: %s has no QN net" % (chain, comp))
                break
    missing = flops - visited
    if missing:
        faults.append("%d scan flops in no chain, %s first" % (len(missing), sorted(missing)[0]))

    # The ECO reserve's flops stay plain and are on no chain.
    plain = {name for name, (master, _) in layout.components.items() if master.startswith("DFF")}
    spares = {name for name in plain if name.lstrip("\\").startswith("u_spares.")}
    print("spare flops left out of the chains: %d" % len(spares))
    if plain - spares:
        faults.append("%d plain flops outside u_spares., %s first" % (len(plain - spares), sorted(plain - spares)[0]))

    enable = layout.net_of.get(("PIN", "scan_en"))
    enabled = {comp for comp, _ in follow(layout, enable, [("SDFH", "SE")])} if enable else set()
    if enabled != flops:
        faults.append("scan_en reaches %d of %d scan flops" % (len(enabled & flops), len(flops)))
    return len(flops), len(visited)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--start-def", required=True, help="DEF at the start of placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="utilization points")
    args = parser.parse_args()

    settings = parse_settings(args.settings)
    sizes = parse_lef_sizes(args.lef_dir)
    layout = Def(args.layout)
    start = Def(args.start_def)
    faults = []

    # Utilization at the start of placement
    # The target fixed the outline before the spare reserve existed, so it is
    # held without the spares, and the figure with them is only reported.
    cells = spares = 0.0
    for name, (master, _) in start.components.items():
        area = sizes[master][0] * sizes[master][1]
        cells += area
        if name.startswith(SPARE_PREFIX):
            spares += area
    core_area = row_area(start, sizes)
    utilization = 100.0 * (cells - spares) / core_area
    target = 100.0 * float(settings["target_utilization"])
    print("utilization at the start of placement: %.2f%% (target %.0f%%)" % (utilization, target))
    print("utilization at the start of placement with the spare reserve: %.2f%% (spares %.2f um2)"
          % (100.0 * cells / core_area, spares))
    if abs(utilization - target) > args.tolerance:
        faults.append("utilization %.2f%% is not within %.1f of %.0f%%" % (utilization, args.tolerance, target))

    # Keep-out at the die edge: every cell inside the core
    core = core_box(layout, sizes)
    outside = 0
    for name, (master, location) in layout.components.items():
        if location is None:
            faults.append("%s is not placed" % name)
            continue
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = location[0], location[1]
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            outside += 1
            print("  outside the core: %s %s at %.3f %.3f" % (name, master, x, y))
    print("cells outside the core: %d of %d" % (outside, len(layout.components)))
    if outside:
        faults.append("%d cells stand in the keep-out between core and die edge" % outside)

    # Keep-out of the grid around the pins
    for name, (layer, rect) in layout.pins.items():
        if rect is None:
            continue
        for shape_layer, shape in layout.special_shapes:
            if shape_layer == layer and rect[0] < shape[2] and shape[0] < rect[2] and rect[1] < shape[3] and shape[1] < rect[3]:
                faults.append("pin %s overlaps a supply shape on %s" % (name, layer))
                break

    # Pin sides
    west, east = layout.die[0], layout.die[2]
    pairs = [(name, "dn_" + name[3:]) for name in layout.pins if name.startswith("up_")]
    pairs += [(name, name.replace("scan_in", "scan_out")) for name in layout.pins if name.startswith("scan_in")]
    for up, down in pairs:
        up_layer, up_rect = layout.pins[up]
        down_layer, down_rect = layout.pins.get(down, (None, None))
        if up_rect is None or down_rect is None:
            faults.append("pin pair %s %s is not placed" % (up, down))
            continue
        if abs(up_rect[0] - west) > 1e-6:
            faults.append("%s is not on the west edge" % up)
        if abs(down_rect[2] - east) > 1e-6:
            faults.append("%s is not on the east edge" % down)
        if abs((up_rect[1] + up_rect[3]) - (down_rect[1] + down_rect[3])) > 1e-6:
            faults.append("%s and %s are not at the same height" % (up, down))
    print("pin pairs west to east: %d" % len(pairs))

    # Routing layers
    top_signal = settings["signal_layers"].split("-")[1]
    limit = layer_number(top_signal)
    if limit > 5:
        faults.append("signal layers reach %s, above M5" % top_signal)
    used = {layer for layer, rect in layout.pins.values() if rect} | layout.special_layers | layout.routed_layers
    over = sorted(layer for layer in used if layer_number(layer) > 5)
    print("layers in use: %s" % " ".join(sorted(used)))
    if over:
        faults.append("layers above M5 in use: %s" % " ".join(over))

    # Scan chains
    flops, chained = check_chains(layout, int(settings["scan_chains"]), faults)
    print("scan flops: %d, in chains: %d" % (flops, chained))

    for fault in faults:
        print("FAIL " + fault)
    if faults:
        sys.exit(1)
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
