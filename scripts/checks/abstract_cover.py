#!/usr/bin/env python3
"""Show that a LEF abstract is true of its layout.

Every shape of the layout's GDS on the named metal layers, flattened, must
lie inside a pin shape or an obstruction of the abstract on the same layer.
The check fails on any shape outside, and on anything it cannot read: a
missing macro, a layer with no shapes in the GDS or none in the abstract, or
a RECT line it cannot parse.

--bad-copy writes a copy of the abstract without its obstructions on one
layer and checks that copy too, which must fail: the check is then seen to
catch an abstract that misses the layout.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_numbers(lyt_path, names):
    """GDS layer and datatype of each metal's drawing, from the technology's layer map."""
    tree = ElementTree.parse(lyt_path)
    text = " ".join(node.text or "" for node in tree.iter("layer-map"))
    numbers = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        numbers[name] = (int(layer), int(datatype))
    missing = [name for name in names if name not in numbers]
    if missing:
        raise SystemExit("abstract_cover: the layer map has no %s" % ", ".join(missing))
    return {name: numbers[name] for name in names}


def read_abstract(lef_path, macro):
    """Pin and obstruction rectangles of one macro, by layer, in microns."""
    shapes = {}
    inside = False
    layer = None
    lines = open(lef_path).read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == macro
            continue
        if not inside:
            continue
        if words[:2] == ["END", macro]:
            inside = False
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if not match or layer is None:
                raise SystemExit("abstract_cover: %s:%d: RECT not understood: %s" % (lef_path, number, line.strip()))
            shapes.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))
        elif words[0] in ("POLYGON", "PATH"):
            raise SystemExit("abstract_cover: %s:%d: %s shapes are not read" % (lef_path, number, words[0]))
    if not shapes:
        raise SystemExit("abstract_cover: %s holds no shapes of macro %s" % (lef_path, macro))
    return shapes


def write_bad_copy(lef_path, macro, layer, out_path):
    """The abstract without its obstructions on one layer."""
    kept = []
    in_obs = False
    current = None
    dropped = 0
    for line in open(lef_path).read().splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            current = words[1]
        if in_obs and current == layer and words[:1] in (["LAYER"], ["RECT"]):
            dropped += 1
            continue
        kept.append(line)
    if dropped == 0:
        raise SystemExit("abstract_cover: the abstract has no obstruction on %s to drop" % layer)
    with open(out_path, "w") as out:
        out.write("\n".join(kept) + "\n")


def check(gds_path, top, lef_path, macro, numbers, limit):
    """Shapes outside the abstract, by layer: {layer: (count, [boxes])}."""
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit("abstract_cover: %s has no cell %s" % (gds_path, top))
    dbu = layout.dbu
    abstract = read_abstract(lef_path, macro)
    result = {}
    for name, (layer, datatype) in numbers.items():
        index = layout.find_layer(layer, datatype)
        drawn = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
        drawn.merge()
        if drawn.is_empty():
            raise SystemExit("abstract_cover: the GDS has no shapes on %s (%d/%d)" % (name, layer, datatype))
        if name not in abstract:
            raise SystemExit("abstract_cover: the abstract has no shapes on %s" % name)
        cover = db.Region()
        for x0, y0, x1, y1 in abstract[name]:
            cover.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
        cover.merge()
        outside = drawn - cover
        boxes = [polygon.bbox() for polygon in outside.each()]
        result[name] = (len(boxes), [(b.left * dbu, b.bottom * dbu, b.right * dbu, b.top * dbu) for b in boxes[:limit]],
                        drawn.count(), len(abstract[name]))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="GDS cell of the layout")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--bad-copy", help="also check a copy without LAYER's obstructions, written here, which must fail")
    parser.add_argument("--bad-layer", default="M4")
    parser.add_argument("--report", required=True)
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    numbers = layer_numbers(args.tech, args.layers)
    lines = []
    failed = False
    result = check(args.gds, args.top, args.lef, args.macro, numbers, args.show)
    for name in args.layers:
        count, boxes, drawn, rectangles = result[name]
        lines.append("abstract_cover %s: %d shapes drawn, %d rectangles in the abstract, %d outside"
                     % (name, drawn, rectangles, count))
        for box in boxes:
            lines.append("  outside %s: %.3f %.3f %.3f %.3f" % ((name,) + box))
        failed |= count > 0

    if args.bad_copy:
        write_bad_copy(args.lef, args.macro, args.bad_layer, args.bad_copy)
        bad = check(args.gds, args.top, args.bad_copy, args.macro, numbers, 0)
        caught = bad[args.bad_layer][0] > 0
        lines.append("abstract_cover bad copy without %s obstructions: %d shapes outside, %s"
                     % (args.bad_layer, bad[args.bad_layer][0], "caught" if caught else "NOT caught"))
        failed |= not caught

    lines.append("abstract_cover %s" % ("FAIL" if failed else "pass"))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
