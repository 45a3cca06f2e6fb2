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
    parser.add_argument("--lef", nargs=2, metavar=("OLD", "NEW"), required=True)
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("OLD", "NEW"), required=True)
    parser.add_argument("--same-lef", action="store_true", help="fail unless the LEF views are equal")
    parser.add_argument("--same-file", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="fail unless the two files are equal byte for byte")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    differing = lef_lines(*args.lef)
    lines = ["lef %s: %d lines differ" % (args.lef[1], differing)]
    faults = []
    if args.same_lef and differing:
        faults.append("%s differs from %s in %d lines" % (args.lef[1], args.lef[0], differing))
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
