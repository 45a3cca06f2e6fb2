#!/usr/bin/env python3
"""Share of SLVT cells at each level of a final netlist and over the block."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
    except (OSError, ValueError, IndexError) as error:
        print("FAIL slvt: %s" % error)
        sys.exit(1)
    if args.top not in modules:
        print("FAIL slvt: no module %s in %s" % (args.top, " ".join(args.netlist)))
        sys.exit(1)

    # Own cells of each level, and how often the level is placed
    own, copies = {}, {}

    def visit(name, count):
        copies[name] = copies.get(name, 0) + count
        cells = slvt = 0
        for cell, _ in modules[name].instances.values():
            if cell in modules:
                visit(cell, count)
            elif CELL.match(cell) and not PHYSICAL.match(cell):
                cells += 1
                slvt += cell.endswith("_SL")
        own[name] = (cells, slvt)

    visit(args.top, 1)

    figures, faults = [], []
    total = total_slvt = 0
    for name in sorted(own):
        cells, slvt = own[name]
        total += cells * copies[name]
        total_slvt += slvt * copies[name]
        if cells:
            figures.append((name, cells, slvt))
    figures.append(("block", total, total_slvt))

    with open(args.report, "w") as report:
        for name, cells, slvt in figures:
            share = 100.0 * slvt / cells if cells else 0.0
            for key, value in (("cells", cells), ("slvt", slvt), ("slvt_pct", "%.2f" % share)):
                report.write("%s_%s %s\n" % (name, key, value))
            print("%s: %d cells, %d SLVT, %.2f%% (limit %.0f%%)" % (name, cells, slvt, share, args.limit))
            if not cells:
                faults.append("%s has no cells" % name)
            elif share > args.limit:
                faults.append("%s is %.2f%% SLVT, over %.0f%%" % (name, share, args.limit))
    for fault in faults:
        print("FAIL slvt: " + fault)
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
