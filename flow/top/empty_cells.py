#!/usr/bin/env python3
"""Write a GDS of empty cells, for macros that the kit ships without a layout.

Sign-off takes a macro whose cell holds no shapes as a black box, drawn as
its LEF pins, so the merged GDS keeps the SRAMs as empty cells.
"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell", action="append", required=True)
    parser.add_argument("--dbu", type=float, default=0.00025)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = args.dbu
    for name in args.cell:
        layout.create_cell(name)
    layout.write(args.out)


if __name__ == "__main__":
    main()
