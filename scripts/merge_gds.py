#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of its cells taken from their own GDS files."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS file of standard cells")
    parser.add_argument("--tech", required=True, help="KLayout technology file whose LEF/DEF layer map is used")
    parser.add_argument("--top", required=True)
    parser.add_argument("--dbu", type=float, default=0.00025)
    parser.add_argument("--label", help="text placed in the top cell, naming the release and grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cell layouts
    libraries = []
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    known = {cell.name for library in libraries for cell in library.each_cell()}

    # The DEF, with each macro taken from the cell layouts
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0
    config.dbu = args.dbu
    pin_datatype = config.pins_datatype
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = args.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit("merge_gds: the DEF has no cell %s" % args.top)

    # Every placed cell but the reader's via cells must have come from a cell
    # layout, and every via cell must hold its cuts.
    placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
    missing = sorted(name for name in placed - known if not name.startswith("VIA_"))
    missing += sorted(name for name in placed if name.startswith("VIA_") and layout.cell(name).bbox().empty())

    # Pins
    # The reader puts the ports on the pin datatype (251) alone, and the DRC
    # deck reads metal on datatype 0, so each port's shape is drawn there too.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(db.Region(top.shapes(index)))

    # Release label
    # The text goes on 101/0, the kit's TEXT layer. The DRC deck reads no
    # layer 101, and LVS takes net names only from the metals' pin and label
    # layers, so the label adds no shape and names no net.
    if args.label:
        corner = top.bbox().p1
        label = db.Text(args.label, db.Trans(corner.x + round(2 / layout.dbu), corner.y + round(2 / layout.dbu)))
        label.size = round(1 / layout.dbu)
        top.shapes(layout.layer(101, 0)).insert(label)

    layout.write(args.out)
    print("merge_gds: %s, %d instances, dbu %g%s" % (args.out, top.child_instances(), layout.dbu,
                                                     ", label '%s'" % args.label if args.label else ""))
    if missing:
        raise SystemExit("merge_gds: cells with no layout: %s" % ", ".join(missing[:20]))


if __name__ == "__main__":
    main()
