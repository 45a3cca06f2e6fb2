#!/usr/bin/env python3
"""Spare cell reserve of one level, from its final DEF."""

import argparse
import collections
import fnmatch
import re
import statistics
import sys

SPARE_PREFIX = "u_spares."
CLUSTER = re.compile(r"^u_spares\.g_cluster\\?\[(\d+)\\?\]\.u_cluster\.(\w+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ROTATED = ("E", "W", "FE", "FW")

# Cells of one cluster by instance suffix. The tie cells are RVT, and every
# other cell comes once in RVT (suffix r) and once in LVT (suffix l).
FLAVOURS = {"r": "R", "l": "L"}
CLUSTER_CELLS = {"u_tie_hi": "TIEHIx1_ASAP7_75t_R", "u_tie_lo": "TIELOx1_ASAP7_75t_R"}
for suffix, flavour in FLAVOURS.items():
    for name, base in (("inv_small", "INVx1"), ("inv_large", "INVx4"), ("buf_small", "BUFx2"),
                       ("buf_large", "BUFx4"), ("nand2", "NAND2x1"), ("nor2", "NOR2x1"),
                       ("aoi21", "AOI21x1"), ("oai21", "OAI21x1"), ("xor2", "XOR2x2"), ("dff", "DFFHQNx1")):
        CLUSTER_CELLS["u_%s_%s" % (name, suffix)] = "%s_ASAP7_75t_%s" % (base, flavour)


class Fault(Exception):
    pass


class Macro:
    def __init__(self):
        self.size = None
        self.block = False
        self.directions = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], Macro())
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.block = words[1] in ("BLOCK", "RING", "PAD", "COVER")
                elif words[0] == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macro.directions[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def section(text, name, path):
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    end = re.search(r"^END %s\b" % name, text, re.M)
    if not start or not end:
        raise Fault("%s has no %s section" % (path, name))
    statements = [s.strip() for s in text[start.end():end.start()].split(";") if s.strip()]
    if len(statements) != int(start.group(1)):
        raise Fault("%s: %s declares %s items, %d found" % (path, name, start.group(1), len(statements)))
    return statements


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise Fault("%s has no UNITS line" % path)
        self.dbu = float(units.group(1))

        self.components = {}
        component = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+\w+(?:\s+[^+()\s]+)*"
                               r"(?:\s+\(\s*-?\d+\s+-?\d+\s*\)\s+[NSEWF]{1,2})?)*)$", re.S)
        for statement in section(text, "COMPONENTS", path):
            found = component.match(statement)
            if not found:
                raise Fault("%s: unparsed component: %s" % (path, statement[:120]))
            name, master, rest = found.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if not place and re.search(r"\+\s+(PLACED|FIXED|COVER)\b", rest):
                raise Fault("%s: unparsed placement: %s" % (path, statement[:120]))
            if place:
                location = (place.group(1), int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu,
                            place.group(4))
            self.components[name] = (master, location)

        self.nets = {}
        self.net_of = {}
        for statement in section(text, "NETS", path):
            head = re.split(r"\s\+\s", " " + statement + " ", maxsplit=1)[0].split()
            if len(head) < 2 or head[0] != "-":
                raise Fault("%s: unparsed net: %s" % (path, statement[:120]))
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))
            if len(connections) * 4 != len(head) - 2:
                raise Fault("%s: unparsed net: %s" % (path, statement[:120]))
            self.nets[head[1]] = connections
            for connection in connections:
                self.net_of[connection] = head[1]


def plain(name):
    return name.replace("\\", "")


USED_HEADER = ["cell", "master", "cluster", "pins", "serves", "distance_um"]


def read_used(path):
    """Spares that a metal change has put to use, by plain instance name."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != USED_HEADER:
        raise Fault("%s does not start with the header %s" % (path, " ".join(USED_HEADER)))
    used = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(USED_HEADER):
            raise Fault("%s line %d has %d fields, not %d" % (path, number, len(fields), len(USED_HEADER)))
        cell, master, cluster, pins, serves, distance_um = fields
        connections = {}
        for item in filter(None, pins.split(",")):
            pin, _, net = item.partition("=")
            if not pin or not net or pin in connections:
                raise Fault("%s line %d: unreadable pin %s" % (path, number, item))
            connections[pin] = plain(net)
        if cell in used:
            raise Fault("%s lists %s twice" % (path, cell))
        used[cell] = {"master": master, "cluster": int(cluster), "pins": connections,
                      "serves": sorted(filter(None, serves.split(","))), "distance": float(distance_um)}
    return used


def box_of(location, size):
    _, x, y, orient = location
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return dx + dy


def pitch(values):
    # Centres within 1 um of each other stand in one column or row of the grid.
    lines = []
    for value in sorted(values):
        if lines and value - lines[-1][-1] < 1.0:
            lines[-1].append(value)
        else:
            lines.append([value])
    centres = [sum(line) / len(line) for line in lines]
    steps = [b - a for a, b in zip(centres, centres[1:])]
    return len(centres), (statistics.median(steps) if steps else None)


def misplacement(clusters, index, suffix, used, dbu):
    """How a used spare stands against the unused cells of its cluster, if not as its kind does elsewhere."""
    def offset(cells, other):
        here, there = cells[suffix][2], cells[other][2]
        return (round((here[1] - there[1]) * dbu), round((here[2] - there[2]) * dbu), here[3] == there[3])

    cells = clusters[index]
    mates = sorted(other for other, (name, _, _, _) in cells.items() if other != suffix and plain(name) not in used)
    if not mates:
        return "in a cluster with no unused cell left to measure it against"
    for other in mates:
        usual = collections.Counter(offset(group, other) for group in clusters.values()
                                    if suffix in group and other in group).most_common(1)[0][0]
        if offset(cells, other) != usual:
            location = cells[suffix][2]
            return ("at %.3f %.3f %s, not where a %s stands beside %s in the other clusters"
                    % (location[1], location[2], location[3], suffix, other))
    return None


def judge(args, figures, faults, notes):
    macros = read_lefs(args.lef)
    layout = Layout(args.def_file)

    # Cells by kind
    spares, logic = {}, []
    cell_area = spare_area = 0.0
    unplaced = []
    for name, (master, location) in layout.components.items():
        macro = macros.get(master)
        if macro is None or macro.size is None:
            raise Fault("no LEF size for %s (%s)" % (master, name))
        if macro.block or PHYSICAL.match(master):
            continue
        if location is None or location[0] == "COVER":
            unplaced.append(name)
            continue
        area = macro.size[0] * macro.size[1]
        cell_area += area
        if name.startswith(SPARE_PREFIX):
            spares[name] = (master, location, box_of(location, macro.size))
            spare_area += area
        else:
            logic.append((name, master, box_of(location, macro.size)))
    if unplaced:
        faults.append("%d cells are not placed, %s first" % (len(unplaced), sorted(unplaced)[0]))

    # Clusters and their contents
    clusters = {}
    for name, (master, location, box) in spares.items():
        found = CLUSTER.match(name)
        if not found:
            faults.append("spare %s (%s) belongs to no cluster" % (name, master))
            continue
        clusters.setdefault(int(found.group(1)), {})[found.group(2)] = (name, master, location, box)
    if not clusters:
        raise Fault("%s has no spare cluster" % args.def_file)
    # A generate loop numbers its clusters from 0 without a gap.
    absent = sorted(set(range(max(clusters) + 1)) - set(clusters))
    if absent:
        faults.append("cluster %s missing, the clusters run to %d"
                      % (" ".join(str(index) for index in absent), max(clusters)))
    for index, cells in sorted(clusters.items()):
        missing = sorted(set(CLUSTER_CELLS) - set(cells))
        extra = sorted(set(cells) - set(CLUSTER_CELLS))
        if missing:
            faults.append("cluster %d lacks %s" % (index, " ".join(missing)))
        if extra:
            faults.append("cluster %d has cells beyond its set: %s" % (index, " ".join(extra)))
        for suffix, (name, master, location, _) in sorted(cells.items()):
            wanted = CLUSTER_CELLS.get(suffix)
            if wanted and master != wanted:
                faults.append("%s is %s, not %s" % (name, master, wanted))
            if location[0] != "FIXED":
                faults.append("%s is %s, not FIXED" % (name, location[0]))

    # Connections that an unused spare would not have, by spare
    unusual = {}
    for index, cells in sorted(clusters.items()):
        tie_low = cells.get("u_tie_lo")
        tie_net = layout.net_of.get((tie_low[0], "L")) if tie_low else None
        members = {name for name, _, _, _ in cells.values()}
        if tie_low and tie_net is None:
            faults.append("cluster %d: %s drives no net" % (index, tie_low[0]))
        if tie_net:
            for instance, pin in layout.nets[tie_net]:
                if (instance, pin) == (tie_low[0], "L"):
                    continue
                if instance not in members or instance == tie_low[0]:
                    unusual.setdefault(tie_low[0], []).append(
                        "cluster %d: tie-low net %s reaches %s %s" % (index, tie_net, instance, pin))
                elif macros[layout.components[instance][0]].directions.get(pin) != "INPUT":
                    faults.append("cluster %d: tie-low net %s reaches the output %s %s" % (index, tie_net, instance, pin))
        for suffix, (name, master, _, _) in sorted(cells.items()):
            if suffix == "u_tie_lo":
                continue
            for pin, direction in sorted(macros[master].directions.items()):
                net = layout.net_of.get((name, pin))
                if direction == "INPUT":
                    if net is None:
                        faults.append("%s %s is open" % (name, pin))
                    elif net != tie_net:
                        unusual.setdefault(name, []).append("%s %s is on %s, not on its tie-low net" % (name, pin, net))
                elif direction == "OUTPUT" and net is not None:
                    others = [end for end in layout.nets[net] if end != (name, pin)]
                    if others:
                        unusual.setdefault(name, []).append(
                            "%s %s drives %s %s on %s" % (name, pin, others[0][0], others[0][1], net))

    # Spares in use
    used = read_used(args.used) if args.used else {}
    in_use = set()
    by_plain = {plain(name): name for name in layout.components}
    for name, texts in sorted(unusual.items()):
        if plain(name) in used:
            continue
        for text in texts:
            if args.used:
                text += ", and the used list leaves %s out" % ("it" if text.startswith(name) else plain(name))
            faults.append(text)
    for cell, entry in sorted(used.items()):
        name = by_plain.get(cell)
        found = CLUSTER.match(name or "")
        if name is None:
            faults.append("%s of the used list is not in the DEF" % cell)
            continue
        if name not in spares or not found or found.group(2) not in CLUSTER_CELLS:
            faults.append("%s of the used list is no spare of the reserve" % cell)
            continue
        in_use.add(name)
        index, suffix = int(found.group(1)), found.group(2)
        master, location, _ = spares[name]
        if entry["master"] != master:
            faults.append("%s is %s, the used list has %s" % (cell, master, entry["master"]))
        if entry["cluster"] != index:
            faults.append("%s is in cluster %d, the used list has %d" % (cell, index, entry["cluster"]))
        misplaced = misplacement(clusters, index, suffix, used, layout.dbu)
        if misplaced:
            faults.append("%s stands %s" % (cell, misplaced))
        if name not in unusual:
            faults.append("%s is in the used list but connected as an unused spare" % cell)

        pins = {pin: plain(layout.net_of[(name, pin)]) for pin in macros[master].directions
                if (name, pin) in layout.net_of}
        differences = []
        for pin in sorted(set(pins) | set(entry["pins"])):
            if pin not in entry["pins"]:
                differences.append("%s on %s is not in the list" % (pin, pins[pin]))
            elif pin not in pins:
                differences.append("%s is open, the list has %s" % (pin, entry["pins"][pin]))
            elif pins[pin] != entry["pins"][pin]:
                differences.append("%s is on %s, the list has %s" % (pin, pins[pin], entry["pins"][pin]))
        if differences:
            faults.append("%s pins differ from the used list: %s" % (cell, ", ".join(differences)))

        # Cells that the spare drives, and the farthest of them
        serves, farthest = set(), 0.0
        for pin, net in pins.items():
            if macros[master].directions.get(pin) != "OUTPUT":
                continue
            for instance, _ in layout.nets[layout.net_of[(name, pin)]]:
                other = layout.components.get(instance)
                if instance == name or other is None or other[1] is None:
                    continue
                serves.add(plain(instance))
                farthest = max(farthest, abs(other[1][1] - location[1]) + abs(other[1][2] - location[2]))
        notes.append("used %s (%s) in cluster %d: %s, serves %s, %.3f um to the farthest cell it drives"
                     % (cell, master, index, ",".join("%s=%s" % item for item in sorted(pins.items())),
                        ",".join(sorted(serves)) or "none", farthest))
        if sorted(serves) != entry["serves"]:
            notes.append("note %s serves %s in the DEF, the used list has %s"
                         % (cell, ",".join(sorted(serves)) or "none", ",".join(entry["serves"]) or "none"))
        if abs(farthest - entry["distance"]) > 0.01:
            notes.append("note %s is %.3f um from the farthest cell it drives in the DEF, the used list has %.3f"
                         % (cell, farthest, entry["distance"]))

    # The reserve left: distance from logic to the nearest cluster's unused cells
    boxes = {}
    for index, cells in clusters.items():
        cell_boxes = [box for name, _, _, box in cells.values() if name not in in_use]
        if cell_boxes:
            boxes[index] = (min(b[0] for b in cell_boxes), min(b[1] for b in cell_boxes),
                            max(b[2] for b in cell_boxes), max(b[3] for b in cell_boxes))
    spare_area -= sum(macros[spares[name][0]].size[0] * macros[spares[name][0]].size[1] for name in in_use)
    patterns = {pattern: [] for pattern in args.exempt}
    worst = (-1.0, None, None)
    over = 0
    far = []
    for name, master, box in logic:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        nearest = min(boxes, key=lambda index: distance(centre, boxes[index]))
        gap = distance(centre, boxes[nearest])
        matched = [p for p in patterns if fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(plain(name), p)]
        if matched:
            patterns[matched[0]].append((name, master, gap, nearest))
            continue
        if gap > args.max_distance:
            over += 1
            far.append((gap, name, master, centre, nearest))
        if gap > worst[0]:
            worst = (gap, name, nearest)
    for gap, name, master, centre, nearest in sorted(far, reverse=True)[:40]:
        notes.append("far %s (%s) at %.2f %.2f: %.2f um from cluster %d" % (name, master, centre[0], centre[1], gap, nearest))
    for pattern, found in patterns.items():
        if not found:
            faults.append("exemption %s matches no cell" % pattern)
        for name, master, gap, nearest in sorted(found):
            notes.append("exempt %s (%s): %.2f um from cluster %d" % (name, master, gap, nearest))

    columns, column_pitch = pitch([(b[0] + b[2]) / 2 for b in boxes.values()])
    rows, row_pitch = pitch([(b[1] + b[3]) / 2 for b in boxes.values()])
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    figures.extend([
        ("clusters", len(clusters)),
        ("spare_cells", len(spares)),
        ("used_spares", len(in_use)),
        ("spare_area_um2", "%.3f" % spare_area),
        ("cell_area_um2", "%.3f" % cell_area),
        ("spare_share_pct", "%.3f" % share),
        ("logic_cells", len(logic)),
        ("largest_distance_um", "%.2f" % worst[0]),
        ("largest_distance_cell", "%s (cluster %s)" % (worst[1], worst[2])),
        ("cells_over_distance", over),
        ("grid_columns", columns),
        ("grid_rows", rows),
        ("grid_pitch_x_um", "%.2f" % column_pitch if column_pitch else "none"),
        ("grid_pitch_y_um", "%.2f" % row_pitch if row_pitch else "none"),
        ("exempt_cells", sum(len(found) for found in patterns.values())),
    ])
    if share < args.min_share:
        faults.append("spares are %.3f%% of the cell area, under %g%%" % (share, args.min_share))
    if worst[1] is None:
        faults.append("no logic cell to measure")
    elif worst[0] > args.max_distance:
        faults.append("%s is %.2f um from the nearest cluster (%d), over %g um, and %d cells in all"
                      % (worst[1], worst[0], worst[2], args.max_distance, over))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--name", required=True, help="name of the check in its messages")
    parser.add_argument("--min-share", type=float, default=1.0, help="percent of the cell area")
    parser.add_argument("--max-distance", type=float, default=20.0, help="um, Manhattan")
    parser.add_argument("--exempt", action="append", default=[], help="glob on instance names")
    parser.add_argument("--used", help="spares in use, the metal change's list (TSV)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    figures, faults, notes = [], [], []
    try:
        judge(args, figures, faults, notes)
    except (Fault, OSError, ValueError) as error:
        faults.append("the check cannot run: %s" % error)

    lines = ["%s %s" % (name, value) for name, value in figures] + notes
    lines += ["FAIL %s: %s" % (args.name, fault) for fault in faults]
    lines.append("%s: %s" % (args.name, "FAIL" if faults else "PASS"))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
