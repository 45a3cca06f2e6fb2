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

--notches checks the keep-out notch that the abstract leaves open around each
signal pin on the pin's layer. The notch is the opening in the obstructions
that contains or touches the pin. It must exist, be small, hold no other pin,
and leave --notch-clearance around the pin (but at the die edge), and the GDS
must have no metal in it outside the pin. With --bad-copy the first pin's
notch is narrowed to half the clearance by one more obstruction, with
--bad-gds-copy a rectangle is drawn in it in a copy of the GDS, and both
copies must fail.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PIN_DATATYPE = 251
LABEL_DATATYPE = 2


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


def read_abstract(lef_path, macro, obstructions_only=False):
    """Pin and obstruction rectangles of one macro, by layer, in microns."""
    shapes = {}
    inside = False
    in_obs = False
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
        if words[0] == "OBS":
            in_obs = True
        elif words == ["END"]:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if not match or layer is None:
                raise SystemExit("abstract_cover: %s:%d: RECT not understood: %s" % (lef_path, number, line.strip()))
            if in_obs or not obstructions_only:
                shapes.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))
        elif words[0] in ("POLYGON", "PATH"):
            raise SystemExit("abstract_cover: %s:%d: %s shapes are not read" % (lef_path, number, words[0]))
    if not shapes:
        raise SystemExit("abstract_cover: %s holds no %s of macro %s"
                         % (lef_path, "obstructions" if obstructions_only else "shapes", macro))
    return shapes


def read_pins(lef_path, macro):
    """Size of one macro and its pins' rectangles by layer: ((width, height), {pin: [(layer, box)]})."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for number, line in enumerate(open(lef_path).read().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            match = re.match(r"\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", line)
            if not match:
                raise SystemExit("abstract_cover: %s:%d: SIZE not understood" % (lef_path, number))
            size = (float(match.group(1)), float(match.group(2)))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS" or (pin is not None and words[:2] == ["END", pin]):
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if not match:
                raise SystemExit("abstract_cover: %s:%d: RECT not understood: %s" % (lef_path, number, line.strip()))
            pins[pin].append((layer, tuple(float(value) for value in match.groups())))
    if size is None or not pins:
        raise SystemExit("abstract_cover: %s gives no SIZE or no PIN for %s" % (lef_path, macro))
    return size, pins


def check_pins(gds_path, top, lef_path, macro, numbers, die_layer, limit):
    """Size against the GDS die and each pin against the GDS's pin shapes and labels: list of faults."""
    layout, cell = read_gds(gds_path, top)
    dbu = layout.dbu
    size, pins = read_pins(lef_path, macro)
    faults = []
    die = layout.find_layer(*die_layer)
    if die is None or cell.shapes(die).is_empty():
        faults.append("the GDS has no die outline on %d/%d" % die_layer)
    else:
        box = cell.bbox_per_layer(die).to_dtype(dbu)
        if abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
            faults.append("SIZE %.3f BY %.3f against the GDS die %.3f by %.3f" % (size + (box.width(), box.height())))
    checked = 0
    for pin, shapes in sorted(pins.items()):
        labelled = False
        for layer, (x0, y0, x1, y1) in shapes:
            if layer not in numbers:
                continue
            number = numbers[layer][0]
            box = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            shape_layer = layout.find_layer(number, PIN_DATATYPE)
            drawn = db.Region() if shape_layer is None else db.Region(cell.begin_shapes_rec_touching(shape_layer, box))
            if not (db.Region(box) - drawn).is_empty():
                faults.append("%s on %s at %.3f %.3f %.3f %.3f has no pin shape under it in the GDS" % (pin, layer, x0, y0, x1, y1))
            label_layer = layout.find_layer(number, LABEL_DATATYPE)
            if label_layer is not None:
                it = cell.begin_shapes_rec_touching(label_layer, box)
                while not it.at_end():
                    shape = it.shape()
                    if shape.is_text() and shape.text_string == pin:
                        labelled = True
                    it.next()
            checked += 1
        if shapes and not labelled and any(layer in numbers for layer, _ in shapes):
            faults.append("%s: no label of that name on any of its shapes in the GDS" % pin)
    if checked == 0:
        faults.append("no pin shape on the layers checked")
    return faults[:limit] + (["and %d more" % (len(faults) - limit)] if len(faults) > limit else []), checked, len(faults)


def write_moved_pin_copy(lef_path, out_path):
    """The abstract with the first pin's first rectangle 1 um higher; returns the pin's name."""
    lines = open(lef_path).read().splitlines()
    pin = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin is not None and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            lines[index] = line[:len(line) - len(line.lstrip())] + "RECT %.3f %.3f %.3f %.3f ;" % (x0, y0 + 1.0, x1, y1 + 1.0)
            break
    if pin is None:
        raise SystemExit("abstract_cover: the abstract has no pin to move")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return pin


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


def read_gds(gds_path, top):
    """The layout of a GDS and its cell of the given name."""
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit("abstract_cover: %s has no cell %s" % (gds_path, top))
    return layout, cell


def check(gds_path, top, lef_path, macro, numbers, limit):
    """Shapes outside the abstract, by layer: {layer: (count, [boxes])}."""
    layout, cell = read_gds(gds_path, top)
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


# Pin notches

def pin_uses(lef_path, macro):
    """USE of each pin of one macro, SIGNAL where the LEF gives none."""
    uses = {}
    inside = False
    pin = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            inside = words[1:2] == [macro]
        elif inside and words[:1] == ["PIN"]:
            pin = words[1]
            uses[pin] = "SIGNAL"
        elif inside and pin is not None and words[:1] == ["USE"]:
            uses[pin] = words[1].rstrip(";")
    return uses


def to_box(rect, dbu):
    return db.Box(*(round(value / dbu) for value in rect))


def find_notches(lef_path, macro, names, dbu, clearance, largest):
    """Notch of every signal pin shape, from the abstract alone.

    Returns the obstruction count and the signal pins by layer, the shapes as
    [(pin, layer, box, notch)] with notch None where there is no usable one,
    and the faults as [(pin, layer, kind, text)].
    """
    (width, height), pins = read_pins(lef_path, macro)
    uses = pin_uses(lef_path, macro)
    obstructions = read_abstract(lef_path, macro, obstructions_only=True)
    die = db.Box(0, 0, round(width / dbu), round(height / dbu))
    grow = round(clearance / dbu)

    pin_shapes = {}
    for pin, shapes in pins.items():
        for layer, rect in shapes:
            pin_shapes.setdefault(layer, []).append((pin, to_box(rect, dbu)))
    signal_layers = {layer for pin, shapes in pins.items() if uses[pin] not in ("POWER", "GROUND") for layer, _ in shapes}

    counts, checked, entries, faults = {}, {}, [], []
    for layer in list(names) + sorted(signal_layers - set(names)):
        counts[layer] = len(obstructions.get(layer, []))
        signal = [(pin, box) for pin, box in pin_shapes.get(layer, []) if uses[pin] not in ("POWER", "GROUND")]
        checked[layer] = len({pin for pin, _ in signal})
        if layer not in names:
            faults.extend((pin, layer, "layer", "%s on %s: the pin's layer is not among the layers checked" % (pin, layer))
                          for pin in sorted({pin for pin, _ in signal}))
            continue

        # Openings of the layer, those at a signal pin first
        blocked = db.Region()
        for rect in obstructions.get(layer, []):
            blocked.insert(to_box(rect, dbu))
        openings = db.Region(die) - blocked
        near = db.Region()
        for _, box in signal:
            near.insert(box)
        openings = openings.interacting(near)

        for pin, box in signal:
            where = "%s on %s" % (pin, layer)
            notch = openings.interacting(db.Region(box))
            if notch.is_empty():
                faults.append((pin, layer, "none", "%s: no opening in the obstructions at the pin" % where))
                entries.append((pin, layer, box, None))
                continue
            if notch.count() > 1:
                faults.append((pin, layer, "split", "%s: the pin touches %d separate openings" % (where, notch.count())))
            bound = notch.bbox()
            if max(bound.width(), bound.height()) * dbu > largest:
                faults.append((pin, layer, "size", "%s: its opening is %.3f x %.3f um, over the %.3f um of a notch"
                               % (where, bound.width() * dbu, bound.height() * dbu, largest)))
                entries.append((pin, layer, box, None))
                continue
            others = sorted({other for other, other_box in pin_shapes[layer]
                             if other != pin and other_box.touches(bound) and notch.interacting(db.Region(other_box)).count()})
            if others:
                faults.append((pin, layer, "pins", "%s: the notch also holds %s" % (where, ", ".join(others))))

            # Clearance, the pin box grown but not past the die edge
            short = next((step for step in range(grow, -1, -1)
                          if (db.Region(box.enlarged(step, step) & die) - notch).is_empty()), None)
            if short is None:
                faults.append((pin, layer, "clearance", "%s: the pin is not inside its notch" % where))
            elif short < grow:
                faults.append((pin, layer, "clearance", "%s: the notch leaves %.3f um around the pin, %.3f um short of %.3f"
                               % (where, short * dbu, (grow - short) * dbu, clearance)))
            entries.append((pin, layer, box, notch))
    rank = {pin: index for index, pin in enumerate(pins)}
    entries.sort(key=lambda entry: rank[entry[0]])
    return counts, checked, entries, faults


def check_notches(gds_path, top, lef_path, macro, numbers, clearance, largest):
    """Notches of the abstract, and the GDS's metal in them outside the pin."""
    layout, cell = read_gds(gds_path, top)
    dbu = layout.dbu
    counts, checked, entries, faults = find_notches(lef_path, macro, list(numbers), dbu, clearance, largest)
    for pin, layer, box, notch in entries:
        if notch is None:
            continue
        number, datatype = numbers[layer]
        drawn = db.Region()
        for each in (datatype, PIN_DATATYPE):
            index = layout.find_layer(number, each)
            if index is not None:
                drawn.insert(cell.begin_shapes_rec_touching(index, notch.bbox()))
        for polygon in ((drawn & notch) - db.Region(box)).each():
            found = polygon.bbox()
            faults.append((pin, layer, "gds", "%s on %s: GDS metal in the notch at %.3f %.3f %.3f %.3f"
                           % (pin, layer, found.left * dbu, found.bottom * dbu, found.right * dbu, found.top * dbu)))
    return counts, checked, entries, faults, dbu


def beside_pin(box, notch, gap):
    """A box of the pin's size, GAP from the pin, inside the notch; None if there is no room."""
    for x, y in ((1, 0), (-1, 0), (0, 1), (0, -1)):
        moved = box.moved(x * (box.width() + gap), y * (box.height() + gap))
        if (db.Region(moved) - notch).is_empty():
            return moved
    return None


def write_bad_gds_copy(gds_path, top, number, box, out_path):
    """The GDS with one more rectangle on the drawing layer NUMBER."""
    layout = db.Layout()
    layout.read(gds_path)
    layout.cell(top).shapes(layout.layer(*number)).insert(box)
    layout.write(out_path)


def write_narrow_notch_copy(lef_path, macro, layer, rect, out_path):
    """The abstract with one more obstruction rectangle, in microns."""
    lines = open(lef_path).read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["MACRO", macro]), None)
    obs = None if start is None else next((index for index in range(start, len(lines)) if lines[index].split() == ["OBS"]), None)
    if obs is None:
        raise SystemExit("abstract_cover: %s has no OBS section in macro %s" % (lef_path, macro))
    lines[obs + 1:obs + 1] = ["    LAYER %s ;" % layer, "      RECT %.3f %.3f %.3f %.3f ;" % rect]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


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
    parser.add_argument("--pins", action="store_true",
                        help="also check SIZE against the GDS die and every pin against the GDS's pin shapes and labels")
    parser.add_argument("--die-layer", default="235/0")
    parser.add_argument("--notches", action="store_true",
                        help="also check the notch around every signal pin in the abstract and the GDS")
    parser.add_argument("--notch-clearance", type=float, help="um that a notch must leave open around its pin")
    parser.add_argument("--notch-max", type=float, default=1.0, help="largest width or height of a notch, um")
    parser.add_argument("--bad-gds-copy",
                        help="with --notches, also check a GDS copy with a rectangle in the first notch, written here, which must fail")
    parser.add_argument("--report", required=True)
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()
    if args.notches and args.notch_clearance is None:
        parser.error("--notches needs --notch-clearance")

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

    if args.pins:
        die_layer = tuple(int(value) for value in args.die_layer.split("/"))
        pin_faults, checked, count = check_pins(args.gds, args.top, args.lef, args.macro, numbers, die_layer, args.show)
        lines.append("abstract_cover pins: %d pin shapes checked, %d faults" % (checked, count))
        lines.extend("  %s" % text for text in pin_faults)
        failed |= count > 0

    if args.bad_copy:
        write_bad_copy(args.lef, args.macro, args.bad_layer, args.bad_copy)
        bad = check(args.gds, args.top, args.bad_copy, args.macro, numbers, 0)
        caught = bad[args.bad_layer][0] > 0
        lines.append("abstract_cover bad copy without %s obstructions: %d shapes outside, %s"
                     % (args.bad_layer, bad[args.bad_layer][0], "caught" if caught else "NOT caught"))
        failed |= not caught

    if args.bad_copy and args.pins:
        moved_copy = args.bad_copy + ".moved_pin"
        pin = write_moved_pin_copy(args.lef, moved_copy)
        _, _, count = check_pins(args.gds, args.top, moved_copy, args.macro, numbers, die_layer, 0)
        lines.append("abstract_cover bad copy with %s moved 1 um: %d faults, %s" % (pin, count, "caught" if count else "NOT caught"))
        failed |= count == 0

    if args.notches:
        counts, checked, entries, faults, dbu = check_notches(args.gds, args.top, args.lef, args.macro, numbers,
                                                              args.notch_clearance, args.notch_max)
        for name in counts:
            texts = [text for _, layer, _, text in faults if layer == name]
            lines.append("abstract_cover notches %s: %d obstruction rectangles, %d pins checked, %d faults"
                         % (name, counts[name], checked[name], len(texts)))
            lines.extend("  %s" % text for text in texts[:args.show])
            if len(texts) > args.show:
                lines.append("  and %d more" % (len(texts) - args.show))
        failed |= bool(faults)

    # Bad copies at the first signal pin's notch
    if args.notches and (args.bad_copy or args.bad_gds_copy):
        pin, layer, box, notch = entries[0] if entries else ("no signal pin", None, None, None)
        grow = round(args.notch_clearance / dbu)
        stray = None if notch is None else beside_pin(box, notch, grow // 4)
        narrowing = None if notch is None else beside_pin(box, notch, grow // 2)
        known = {text for _, _, _, text in faults}
        copies = []
        if args.bad_gds_copy:
            copies.append(("GDS copy with a rectangle in the notch of %s" % pin, "gds", args.bad_gds_copy, args.lef, stray))
        if args.bad_copy:
            copies.append(("copy with the notch of %s narrowed" % pin, "clearance", args.gds, args.bad_copy + ".narrow_notch",
                           narrowing))
        for title, kind, gds_path, lef_path, added in copies:
            if added is None:
                lines.append("abstract_cover bad %s: not made, the pin has no notch with room beside it" % title)
                failed = True
                continue
            if kind == "gds":
                write_bad_gds_copy(args.gds, args.top, numbers[layer], added, gds_path)
            else:
                rect = (added.left * dbu, added.bottom * dbu, added.right * dbu, added.top * dbu)
                write_narrow_notch_copy(args.lef, args.macro, layer, rect, lef_path)
            _, _, _, bad, _ = check_notches(gds_path, args.top, lef_path, args.macro, numbers,
                                            args.notch_clearance, args.notch_max)
            caught = [text for who, _, found, text in bad if who == pin and found == kind and text not in known]
            lines.append("abstract_cover bad %s: %s" % (title, "caught, " + caught[0] if caught else "NOT caught"))
            failed |= not caught

    lines.append("abstract_cover %s" % ("FAIL" if failed else "pass"))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
