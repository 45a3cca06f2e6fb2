#!/usr/bin/env python3
"""Pin table of the integration notes against the block's LEF."""

import argparse
import os
import re
import subprocess
import sys

TOLERANCE_UM = 0.01
SECTION = "Outline and pins"
COLUMNS = ("interface", "port", "side", "layer", "first bit", "last bit", "span", "order")
SIDES = ("north", "south", "east", "west")
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}

PORT = re.compile(r"^([A-Za-z_]\w*)(?:\[(\d+):0\])?$")
NUMBER = re.compile(r"^\d+(?:\.\d+)?$")
SPAN = re.compile(r"^(\d+(?:\.\d+)?) to (\d+(?:\.\d+)?)$")
ORDER = re.compile(r"^(?:(from|to) (NW|NE|SW|SE) corner|mixed)$")
RECT = re.compile(r"^RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class Fault(Exception):
    pass


# Table of the section

def section_lines(path):
    lines = open(path).read().splitlines()
    for number in range(len(lines) - 1):
        if lines[number].strip() == SECTION and re.fullmatch(r"-{%d,}" % len(SECTION), lines[number + 1]):
            start = number + 2
            break
    else:
        raise Fault("%s has no section '%s'" % (path, SECTION))
    end = len(lines)
    for number in range(start, len(lines) - 1):
        title, line = lines[number], lines[number + 1]
        underlined = re.fullmatch(r"([=\-~^\"'`#*+])\1{2,}", line) and len(line) >= len(title.rstrip())
        if underlined and title.strip() and not lines[number - 1].strip():
            end = number
            break
    return start, lines[start:end]


def border_columns(line):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", line)]


def split_row(line, columns, where):
    cells = []
    for index, (start, end) in enumerate(columns):
        last = index == len(columns) - 1
        cells.append(line[start:] if last else line[start:end])
        if not last and line[end:columns[index + 1][0]].strip():
            raise Fault("%s: text crosses a column edge: %s" % (where, line.strip()))
    if line[:columns[0][0]].strip():
        raise Fault("%s: text left of the table: %s" % (where, line.strip()))
    return [cell.strip() for cell in cells]


def table_layout(path):
    """Section lines, column edges and the body's line numbers of the pin table."""
    offset, lines = section_lines(path)
    borders = [number for number, line in enumerate(lines) if re.fullmatch(r"\s*=+( +=+)*\s*", line)]
    if len(borders) < 3:
        raise Fault("%s: section '%s' holds no table" % (path, SECTION))
    top, rule, bottom = borders[:3]
    columns = border_columns(lines[top])
    if border_columns(lines[rule]) != columns or border_columns(lines[bottom]) != columns:
        raise Fault("%s:%d: the table's borders disagree" % (path, offset + top + 1))
    header = split_row(lines[top + 1], columns, "%s:%d" % (path, offset + top + 2))
    if rule != top + 2 or tuple(header) != COLUMNS:
        raise Fault("%s:%d: the table's header is not %s" % (path, offset + top + 2, ", ".join(COLUMNS)))
    return offset, lines, columns, range(rule + 1, bottom)


def read_table(path):
    offset, lines, columns, body = table_layout(path)
    rows, faults = [], []
    for number in body:
        line = lines[number]
        if not line.strip():
            continue
        where = "%s:%d" % (path, offset + number + 1)
        try:
            rows.append(parse_row(dict(zip(COLUMNS, split_row(line, columns, where))), where))
        except Fault as error:
            faults.append(str(error))
    if not rows and not faults:
        faults.append("%s: the pin table has no rows" % path)
    return rows, faults


def parse_row(cells, where):
    def bad(reason):
        raise Fault("%s: %s in row '%s'" % (where, reason, " | ".join(cells.values())))

    if not cells["interface"]:
        bad("no interface (a row cannot continue the one above)")
    match = PORT.match(cells["port"])
    if not match:
        bad("port is not a name or name[msb:0]")
    row = {"where": where, "interface": cells["interface"], "name": match.group(1),
           "width": int(match.group(2)) + 1 if match.group(2) else None}
    if cells["side"] not in SIDES:
        bad("side is not one of %s" % ", ".join(SIDES))
    if not re.fullmatch(r"M\d+", cells["layer"]):
        bad("layer is not a metal name")
    if not NUMBER.match(cells["first bit"]):
        bad("first bit is not a position in um")
    row.update(side=cells["side"], layer=cells["layer"], first=float(cells["first bit"]))

    if row["width"] is None:
        if cells["last bit"] or cells["span"] or cells["order"]:
            bad("a single pin has no last bit, span or order")
        return row
    span = SPAN.match(cells["span"])
    if not NUMBER.match(cells["last bit"]) or not span or not ORDER.match(cells["order"]):
        bad("a bus needs last bit, span ('low to high') and order")
    row.update(last=float(cells["last bit"]), low=float(span.group(1)), high=float(span.group(2)),
               order=cells["order"])
    return row


# Pins of the LEF

def read_lef(path, macro):
    lines = open(path).read().splitlines()
    size = origin = None
    pins, supplies = {}, []
    inside = False
    pin = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = "%s:%d" % (path, number)
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1:2] == [macro]
            continue
        if not inside:
            continue
        if words[:2] == ["END", macro]:
            break
        if pin is None:
            if words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise Fault("%s: SIZE not understood: %s" % (where, line.strip()))
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "layer": None, "where": where}
            continue
        if words[:2] == ["END", pin["name"]]:
            if pin["use"] in ("POWER", "GROUND"):
                supplies.append(pin["name"])
            elif pin["name"] in pins:
                raise Fault("%s: pin %s is given twice" % (where, pin["name"]))
            else:
                pins[pin["name"]] = pin
            pin = None
        elif words[0] == "USE":
            pin["use"] = words[1].rstrip(";")
        elif words[0] == "LAYER":
            pin["layer"] = words[1]
        elif words[0] == "RECT":
            match = RECT.match(line.strip())
            if not match or pin["layer"] is None:
                raise Fault("%s: RECT not understood in pin %s: %s" % (where, pin["name"], line.strip()))
            pin["shapes"].append((pin["layer"], *(float(value) for value in match.groups())))
        elif words[0] in ("POLYGON", "VIA"):
            raise Fault("%s: pin %s has a %s, which this check cannot place" % (where, pin["name"], words[0]))
    if pin is not None:
        raise Fault("%s: pin %s has no END" % (path, pin["name"]))
    if size is None:
        raise Fault("%s: no macro %s with a SIZE" % (path, macro))
    origin = origin or (0.0, 0.0)
    return {name: place_pin(pin, size, origin) for name, pin in pins.items()}, supplies, size


def place_pin(pin, size, origin):
    """Side, layer and centre along the edge of a signal pin."""
    width, height = size
    layers = {shape[0] for shape in pin["shapes"]}
    if not layers:
        raise Fault("%s: pin %s has no RECT" % (pin["where"], pin["name"]))
    if len(layers) > 1:
        raise Fault("%s: pin %s has shapes on %s, not on one layer"
                    % (pin["where"], pin["name"], ", ".join(sorted(layers))))
    x0 = min(shape[1] for shape in pin["shapes"]) + origin[0]
    y0 = min(shape[2] for shape in pin["shapes"]) + origin[1]
    x1 = max(shape[3] for shape in pin["shapes"]) + origin[0]
    y1 = max(shape[4] for shape in pin["shapes"]) + origin[1]
    touching = [side for side, edge in (("west", x0), ("south", y0), ("east", width - x1), ("north", height - y1))
                if abs(edge) < 0.001]
    if len(touching) != 1:
        raise Fault("%s: pin %s at (%.3f %.3f %.3f %.3f) touches %s of the die's edges"
                    % (pin["where"], pin["name"], x0, y0, x1, y1, len(touching) or "none"))
    side = touching[0]
    along = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
    return {"side": side, "layer": layers.pop(), "position": along}


# Comparison

def nearest_corner(side, low, high, size):
    length = size[0] if side in ("north", "south") else size[1]
    at_zero = (low + high) / 2 <= length / 2
    names = {"north": ("NW", "NE"), "south": ("SW", "SE"), "west": ("SW", "NW"), "east": ("SE", "NE")}
    return names[side][0 if at_zero else 1], at_zero, length


def bus_order(side, positions, size):
    corner, at_zero, length = nearest_corner(side, min(positions), max(positions), size)
    distance = [position if at_zero else length - position for position in positions]
    steps = [later - earlier for earlier, later in zip(distance, distance[1:])]
    if all(step > 0 for step in steps):
        return "from %s corner" % corner
    if all(step < 0 for step in steps):
        return "to %s corner" % corner
    return "mixed"


def compare(rows, pins, size):
    faults, lines = [], []
    taken = set()
    placed_rows = []

    def near(a, b):
        return abs(a - b) <= TOLERANCE_UM + 1e-9

    for row in rows:
        name = row["name"]
        if row["width"] is None:
            label, members = name, [name]
        else:
            label = "%s[%d:0]" % (name, row["width"] - 1)
            members = ["%s[%d]" % (name, bit) for bit in range(row["width"])]
        if label in taken:
            faults.append("%s is in the table twice" % label)
            continue
        taken.add(label)
        missing = [member for member in members if member not in pins]
        if missing:
            shown = ", ".join(missing[:4]) + (" ..." if len(missing) > 4 else "")
            faults.append("%s: %s not in the LEF" % (label, shown))
            continue
        placed = [pins[member] for member in members]
        own = []
        sides = sorted({pin["side"] for pin in placed})
        layers = sorted({pin["layer"] for pin in placed})
        if sides != [row["side"]]:
            own.append("side %s in the table, %s in the LEF" % (row["side"], "/".join(sides)))
        if layers != [row["layer"]]:
            own.append("layer %s in the table, %s in the LEF" % (row["layer"], "/".join(layers)))
        positions = [pin["position"] for pin in placed]
        if len(sides) == 1:
            placed_rows.append((row["interface"], sides[0], min(positions), label))
        if not near(row["first"], positions[0]):
            own.append("first bit at %.3f in the table, %.3f in the LEF" % (row["first"], positions[0]))
        if row["width"] is not None:
            if not near(row["last"], positions[-1]):
                own.append("last bit at %.3f in the table, %.3f in the LEF" % (row["last"], positions[-1]))
            if not near(row["low"], min(positions)) or not near(row["high"], max(positions)):
                own.append("span %.3f to %.3f in the table, %.3f to %.3f in the LEF"
                           % (row["low"], row["high"], min(positions), max(positions)))
            if len(sides) == 1:
                order = bus_order(sides[0], positions, size)
                if order != row["order"]:
                    own.append("order '%s' in the table, '%s' in the LEF" % (row["order"], order))
        faults.extend("%s: %s" % (label, fault) for fault in own)
        if not own:
            extent = "" if row["width"] is None else " to %.3f, %s" % (positions[-1], row["order"])
            lines.append("%s: %s %s %.3f%s" % (label, row["side"], row["layer"], positions[0], extent))

    # Rows of an interface in edge order: south to north on the west and east
    # edges, west to east on the north and south edges
    last = {}
    for interface, side, low, label in placed_rows:
        before = last.get((interface, side))
        if before and low <= before[0]:
            faults.append("%s: listed after %s but stands at %.3f, before it (%.3f) on the %s edge"
                          % (label, before[1], low, before[0], side))
        last[(interface, side)] = (low, label)

    # Every LEF pin must belong to a row
    covered = set()
    for row in rows:
        if row["width"] is None:
            covered.add(row["name"])
        else:
            covered.update("%s[%d]" % (row["name"], bit) for bit in range(row["width"]))
    loose = {}
    for name in sorted(set(pins) - covered):
        match = BIT.match(name)
        loose.setdefault(match.group(1) if match else name, []).append(name)
    for key, names in sorted(loose.items()):
        if names == [key]:
            faults.append("%s is in the LEF but not in the table" % key)
        else:
            faults.append("%s: %s in the LEF but not in the table" % (key, ", ".join(names)))
    return faults, lines


def check(table, lef, macro, report):
    rows, faults, lines = [], [], []
    try:
        rows, faults = read_table(table)
    except (OSError, Fault) as error:
        faults.append(str(error))
    try:
        pins, supplies, size = read_lef(lef, macro)
    except (OSError, ValueError, Fault) as error:
        faults.append(str(error))
    else:
        lines.append("%s: %d signal pins, supply pins %s (not in the table)"
                     % (lef, len(pins), ", ".join(supplies) or "none"))
        if not faults:
            faults, compared = compare(rows, pins, size)
            lines.extend(compared)

    lines.append("pin_table: %s, %s against %s, within %.2f um"
                 % ("FAIL" if faults else "pass", table, lef, TOLERANCE_UM))
    lines.extend("FAIL pin_table: %s" % fault for fault in faults)
    text = "\n".join(lines) + "\n"
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as file:
            file.write(text)
    sys.stdout.write(text)
    return not faults


# Self-test

def moved_copy(table, out, field):
    """A copy of the notes with the first bus of the table on another side or layer."""
    offset, lines, columns, body = table_layout(table)
    for number in body:
        if lines[number].strip():
            cells = dict(zip(COLUMNS, split_row(lines[number], columns, table)))
            bus = PORT.match(cells["port"])
            if bus and bus.group(2):
                break
    else:
        raise Fault("%s: the pin table has no bus to move" % table)

    old = cells[field]
    new = OPPOSITE[old] if field == "side" else "M%d" % (int(old[1:]) + 1)
    start, end = columns[COLUMNS.index(field)]
    text = open(table).read().splitlines()
    row = text[offset + number]
    text[offset + number] = row[:start] + new.ljust(end - start) + row[end:]
    with open(out, "w") as file:
        file.write("\n".join(text) + "\n")
    return bus.group(1), old, new


def swapped_copy(table, out):
    """A copy of the notes with the first two rows of the table's first interface swapped."""
    offset, lines, columns, body = table_layout(table)
    numbers = [number for number in body if lines[number].strip()]
    first, second = numbers[0], numbers[1]
    cells = [dict(zip(COLUMNS, split_row(lines[number], columns, table))) for number in (first, second)]
    if cells[0]["interface"] != cells[1]["interface"] or second != first + 1:
        raise Fault("%s: the pin table's first interface has one row" % table)
    text = open(table).read().splitlines()
    text[offset + first], text[offset + second] = text[offset + second], text[offset + first]
    with open(out, "w") as file:
        file.write("\n".join(text) + "\n")
    return cells[0]["port"], cells[1]["port"]


def selftest(table, lef, macro, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    caught = []

    copy = os.path.join(out_dir, "integration_order.rst")
    earlier, later = swapped_copy(table, copy)
    result = subprocess.run([sys.executable, os.path.abspath(__file__), "check", "--table", copy, "--lef", lef,
                             "--macro", macro], capture_output=True, text=True)
    found = [line for line in result.stdout.splitlines()
             if line.startswith("FAIL pin_table: %s: listed after %s" % (earlier, later))]
    print("selftest: %s listed after %s in %s: check exit %d" % (earlier, later, copy, result.returncode))
    for line in found:
        print("  " + line)
    caught.append(result.returncode == 1 and bool(found))

    for field in ("side", "layer"):
        copy = os.path.join(out_dir, "integration_%s.rst" % field)
        bus, old, new = moved_copy(table, copy, field)
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "check", "--table", copy, "--lef", lef,
                                 "--macro", macro], capture_output=True, text=True)
        expected = "FAIL pin_table: %s[" % bus
        found = [line for line in result.stdout.splitlines()
                 if line.startswith(expected) and "%s %s in the table" % (field, new) in line]
        print("selftest: %s moved from %s to %s in %s: check exit %d" % (bus, old, new, copy, result.returncode))
        for line in found:
            print("  " + line)
        caught.append(result.returncode == 1 and bool(found))
    if not all(caught):
        print("FAIL pin_table selftest: a moved bus or swapped rows were not caught")
        return False
    print("pin_table selftest: pass, the swapped rows and every moved bus were caught")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("check", "selftest"))
    parser.add_argument("--table", required=True, help="reStructuredText file with the section '%s'" % SECTION)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="bma")
    parser.add_argument("--report")
    parser.add_argument("--out", help="folder for the self-test's copies")
    args = parser.parse_args()

    if args.action == "check":
        passed = check(args.table, args.lef, args.macro, args.report)
    else:
        if not args.out:
            parser.error("selftest needs --out")
        try:
            passed = selftest(args.table, args.lef, args.macro, args.out)
        except (OSError, Fault) as error:
            print("FAIL pin_table selftest: %s" % error)
            passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
