#!/usr/bin/env python3
"""Copy of a final DEF with a grid of spare clusters added, for tests of the reserve check.

The clusters are placed FIXED on the rows and avoid macros, placement
blockages and each other, and the fillers under them are removed. Logic cells
under a cluster are left where they are, so the copy is fit for the reserve
check only and never for a tool.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_reserve import CLUSTER_CELLS, read_lefs  # noqa: E402

# Cells of a cluster by row, west to east
CLUSTER_ROWS = [
    [suffix for suffix in CLUSTER_CELLS if suffix.endswith("_r")],
    [suffix for suffix in CLUSTER_CELLS if suffix.endswith("_l")],
    ["u_tie_lo", "u_tie_hi"],
]


def cluster_name(index, suffix):
    return "u_spares.g_cluster\\[%d\\].u_cluster.%s" % (index, suffix)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="um, the core when not given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # Rows and sites
    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                             text, re.M):
        site, x, y, orient, count, step = found.groups()
        rows.append((int(y), int(x), int(x) + int(count) * int(step), orient, int(step)))
    rows.sort()
    if not rows:
        sys.exit("%s: no rows" % args.def_file)
    row_height = rows[1][0] - rows[0][0]
    site = rows[0][4]

    # Obstacles: macros and placement blockages
    obstacles = []
    fillers = []
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text, re.M):
        name, master, x, y, orient = found.groups()
        macro = macros.get(master)
        if macro is None or macro.size is None:
            continue
        width, height = (round(v * dbu) for v in macro.size)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x), int(y), int(x) + width, int(y) + height)
        if macro.block:
            obstacles.append(box)
        elif master.startswith("FILLER"):
            fillers.append((name, box))
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for item in blockages.group(1).split(";"):
            if item.strip().startswith("- PLACEMENT"):
                for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                    obstacles.append(tuple(int(v) for v in rect))

    widths = [sum(round(macros[CLUSTER_CELLS[s]].size[0] * dbu) for s in line) for line in CLUSTER_ROWS]
    cluster_width = max(widths)
    cluster_height = len(CLUSTER_ROWS) * row_height
    if args.area:
        x0, y0, x1, y1 = (round(v * dbu) for v in args.area)
    else:
        x0, y0 = min(r[1] for r in rows), rows[0][0]
        x1, y1 = max(r[2] for r in rows), rows[-1][0] + row_height
    row_at = {}
    for y, start, end, orient, _ in rows:
        row_at.setdefault(y, []).append((start, end, orient))

    def overlaps(box, other):
        return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]

    def fits(x, y, taken):
        box = (x, y, x + cluster_width, y + cluster_height)
        for line in range(len(CLUSTER_ROWS)):
            segments = row_at.get(y + line * row_height, [])
            if not any(start <= x and x + cluster_width <= end for start, end, _ in segments):
                return None
        if box[0] < x0 or box[2] > x1 or box[1] < y0 or box[3] > y1:
            return None
        if any(overlaps(box, other) for other in obstacles + taken):
            return None
        return box

    # Each cluster at the free spot nearest to its grid point
    taken, placed = [], []
    for index in range(args.columns * args.rows):
        column, line = index % args.columns, index // args.columns
        want_x = x0 + (x1 - x0) * (column + 0.5) / args.columns - cluster_width / 2
        want_y = y0 + (y1 - y0) * (line + 0.5) / args.rows - cluster_height / 2
        best = None
        base = rows[0][1] + round((want_x - rows[0][1]) / site) * site
        for y in row_at:
            for x in range(base - 600 * site, base + 600 * site + 1, 5 * site):
                cost = abs(x - want_x) + abs(y - want_y)
                if best and cost >= best[0]:
                    continue
                box = fits(x, y, taken)
                if box:
                    best = (cost, box)
        if not best:
            sys.exit("no room for cluster %d near %.2f %.2f um" % (index, want_x / dbu, want_y / dbu))
        taken.append(best[1])
        placed.append((index, best[1]))

    # Components, the fillers under the clusters removed
    lines, nets = [], []
    for index, box in placed:
        for line, suffixes in enumerate(CLUSTER_ROWS):
            y = box[1] + line * row_height
            x = box[0]
            for suffix in suffixes:
                master = CLUSTER_CELLS[suffix]
                lines.append("    - %s %s + FIXED ( %d %d ) %s ;\n" % (cluster_name(index, suffix), master, x, y,
                                                                      row_at[y][0][2]))
                x += round(macros[master].size[0] * dbu)
        loads = []
        for suffix, master in CLUSTER_CELLS.items():
            for pin, direction in sorted(macros[master].directions.items()):
                if direction == "INPUT":
                    loads.append("( %s %s )" % (cluster_name(index, suffix), pin))
        nets.append("    - %s ( %s L ) %s + USE SIGNAL ;\n"
                    % (cluster_name(index, "tie_low"), cluster_name(index, "u_tie_lo"), " ".join(loads)))
    covered = {name for name, box in fillers if any(overlaps(box, other) for other in taken)}

    components = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    kept = [line for line in components.group(2).splitlines(keepends=True)
            if not (line.lstrip().startswith("- ") and line.split()[1] in covered)]
    body = "".join(kept) + "".join(lines)
    count = int(components.group(1)) - len(covered) + len(lines)
    text = text[:components.start()] + "COMPONENTS %d ;\n%sEND COMPONENTS" % (count, body) + text[components.end():]

    section = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS", text, re.S | re.M)
    count = int(section.group(1)) + len(nets)
    text = text[:section.start()] + "NETS %d ;\n%s%sEND NETS" % (count, section.group(2), "".join(nets)) \
        + text[section.end():]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    for index, box in placed:
        print("cluster %d at %.3f %.3f um" % (index, box[0] / dbu, box[1] / dbu))
    print("%s: %d clusters, %d fillers removed" % (args.out, len(placed), len(covered)))


if __name__ == "__main__":
    main()
