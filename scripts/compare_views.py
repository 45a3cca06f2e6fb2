#!/usr/bin/env python3
"""Differences of a block's LEF and Liberty views from those of an earlier release."""

import argparse
import hashlib
import re

GROUP = re.compile(r'\s*(?:pin|bus)\s*\(\s*"?([^")]+)')
ATTRIBUTE = re.compile(r'\s*(related_pin|timing_type)\s*:\s*"?([^";]+)')
TABLE = re.compile(r'\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(')
FIRST_VALUE = re.compile(r'\s*values\s*\(\s*"\s*(-?[0-9.eE+-]+)')


def body(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if "generated-by" not in line]


def lef_lines(old_path, new_path):
    old, new = body(old_path), body(new_path)
    return sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))


def lef_pins(path):
    """Direction, use and port shapes of each PIN of a LEF view, by name."""
    pins, name, pin, port, layer = {}, None, None, None, None
    for line in body(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if name is None:
            if words[0] == "PIN" and len(words) == 2:
                name, pin = words[1], {"direction": "", "use": "", "ports": []}
            continue
        if words == ["END", name]:
            pin["ports"] = sorted(pin["ports"])
            pins[name], name = pin, None
        elif words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = " ".join(words[1:])
        elif words[0] == "PORT":
            port, layer = [], None
        elif words == ["END"] and port is not None:
            pin["ports"].append(tuple(sorted(port)))
            port = None
        elif words[0] == "LAYER" and port is not None:
            layer = " ".join(words[1:])
        elif port is not None:
            # Coordinates as numbers, so that 1.2 and 1.200 are the same point
            port.append((layer,) + tuple(float(word) if re.fullmatch(r"-?[0-9.]+", word) else word for word in words))
    if name is not None:
        raise SystemExit("FAIL views: PIN %s of %s has no END" % (name, path))
    if not pins:
        raise SystemExit("FAIL views: no PIN found in %s" % path)
    return pins


def shape_text(shape):
    return " ".join("%g" % word if isinstance(word, float) else word for word in shape)


def pin_faults(old_path, new_path):
    """Every difference of the two LEFs' pins, one line each."""
    old, new = lef_pins(old_path), lef_pins(new_path)
    faults = []
    for name in sorted(set(old) | set(new)):
        if name not in new or name not in old:
            faults.append("pin %s only in %s" % (name, old_path if name in old else new_path))
            continue
        for field in ("direction", "use"):
            if old[name][field] != new[name][field]:
                faults.append("pin %s %s %s in %s, %s in %s" % (name, field, old[name][field] or "unset", old_path,
                                                               new[name][field] or "unset", new_path))
        if old[name]["ports"] == new[name]["ports"]:
            continue
        if len(old[name]["ports"]) != len(new[name]["ports"]):
            faults.append("pin %s has %d ports in %s, %d in %s" % (name, len(old[name]["ports"]), old_path,
                                                                  len(new[name]["ports"]), new_path))
        old_shapes = [shape for port in old[name]["ports"] for shape in port]
        new_shapes = [shape for port in new[name]["ports"] for shape in port]
        for shape in old_shapes:
            if shape not in new_shapes:
                faults.append("pin %s shape %s only in %s" % (name, shape_text(shape), old_path))
        for shape in new_shapes:
            if shape not in old_shapes:
                faults.append("pin %s shape %s only in %s" % (name, shape_text(shape), new_path))
        if sorted(old_shapes) == sorted(new_shapes) and len(old[name]["ports"]) == len(new[name]["ports"]):
            faults.append("pin %s groups its shapes into other ports in %s" % (name, new_path))
    return len(new), faults


def liberty_arcs(path):
    """First table value of each arc, by pin (bus bits folded) and arc."""
    arcs, pin, ordinal, arc, table = {}, None, {}, None, None
    for line in body(path):
        match = GROUP.match(line)
        if match:
            pin = re.sub(r"\[\d+\]", "[*]", match.group(1))
            continue
        if line.strip().startswith("timing()"):
            if pin is None:
                raise SystemExit("FAIL views: %s has a timing group outside a pin" % path)
            ordinal[pin] = ordinal.get(pin, 0) + 1
            arc = {"pin": pin, "ordinal": ordinal[pin]}
            continue
        if arc is None:
            continue
        match = ATTRIBUTE.match(line)
        if match:
            arc[match.group(1)] = match.group(2).strip()
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1)
            continue
        match = FIRST_VALUE.match(line)
        if match and table:
            key = (arc["pin"], arc["ordinal"], arc.get("related_pin", ""), arc.get("timing_type", ""), table)
            arcs[key] = float(match.group(1))
            table = None
    if not arcs:
        raise SystemExit("FAIL views: no timing table found in %s" % path)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("OLD", "NEW"))
    parser.add_argument("--same-lef", action="store_true", help="fail unless the LEF views are equal")
    parser.add_argument("--same-pins", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="fail unless every PIN of the two LEF views is the same")
    parser.add_argument("--same-file", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="fail unless the two files are equal byte for byte")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.same_lef and not args.lef:
        parser.error("--same-lef needs --lef")
    if not (args.lef or args.liberty or args.same_pins or args.same_file):
        parser.error("nothing to compare")

    lines, faults = [], []
    if args.lef:
        differing = lef_lines(*args.lef)
        lines.append("lef %s: %d lines differ" % (args.lef[1], differing))
        if args.same_lef and differing:
            faults.append("%s differs from %s in %d lines" % (args.lef[1], args.lef[0], differing))
    for old_path, new_path in args.same_pins:
        count, found = pin_faults(old_path, new_path)
        lines.append("pins %s: %d pins, %d differences from %s" % (new_path, count, len(found), old_path))
        faults += found[:10]
        if len(found) > 10:
            faults.append("%d more differences of the pins of %s" % (len(found) - 10, new_path))
    for old_path, new_path in args.liberty:
        old, new = liberty_arcs(old_path), liberty_arcs(new_path)
        for key in sorted(set(old) ^ set(new)):
            faults.append("%s: arc %s %s %s %s only in %s" % (new_path, key[0], key[2], key[3], key[4],
                                                            old_path if key in old else new_path))
        shifts = {}
        for key in set(old) & set(new):
            shift = new[key] - old[key]
            if abs(shift) > abs(shifts.get(key[0], 0.0)):
                shifts[key[0]] = shift
        changed = {pin: shift for pin, shift in shifts.items() if shift}
        lines.append("liberty %s: %d of %d pins with changed values (first table entry, ps)"
                     % (new_path, len(changed), len({key[0] for key in new})))
        for pin, shift in sorted(changed.items(), key=lambda item: -abs(item[1])):
            lines.append("  %-20s largest change %+.2f" % (pin, shift))
    for old_path, new_path in args.same_file:
        digests = []
        for path in (old_path, new_path):
            with open(path, "rb") as handle:
                digests.append(hashlib.sha256(handle.read()).hexdigest())
        lines.append("sha256 %s %s" % (digests[0], old_path))
        lines.append("sha256 %s %s" % (digests[1], new_path))
        if digests[0] != digests[1]:
            faults.append("%s differs from %s" % (new_path, old_path))
    lines += ["FAIL views: " + fault for fault in faults]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
