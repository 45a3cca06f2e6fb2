#!/usr/bin/env python3
"""Differences of a block's LEF and Liberty views from those of its base."""

import argparse
import re

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE]-?\d+)?")
GROUP = re.compile(r'\s*(?:pin|bus)\s*\(\s*"?([^")]+)')


def body(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if "generated-by" not in line]


def lef_lines(base, revision):
    old, new = body(base), body(revision)
    return sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))


def liberty_shifts(base, revision):
    """Largest change of any number, by pin with bus bits folded together."""
    old, new = body(base), body(revision)
    if len(old) != len(new):
        raise SystemExit("FAIL views: %s and %s differ in shape (%d and %d lines)"
                         % (base, revision, len(old), len(new)))
    shifts, pin = {}, "(library)"
    for a, b in zip(old, new):
        match = GROUP.match(a)
        if match:
            pin = re.sub(r"\[\d+\]", "[*]", match.group(1))
        if a == b:
            continue
        first = [float(value) for value in NUMBER.findall(a)]
        second = [float(value) for value in NUMBER.findall(b)]
        if len(first) != len(second) or NUMBER.sub("#", a) != NUMBER.sub("#", b):
            raise SystemExit("FAIL views: %s changes text, not only values: %s" % (pin, b.strip()[:80]))
        shift = max(abs(x - y) for x, y in zip(first, second))
        shifts[pin] = max(shifts.get(pin, 0.0), shift)
    return shifts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("BASE", "REVISION"), required=True)
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("BASE", "REVISION"), required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["lef %s: %d lines differ" % (args.lef[1], lef_lines(*args.lef))]
    for base, revision in args.liberty:
        shifts = liberty_shifts(base, revision)
        lines.append("liberty %s: %d pins with changed values" % (revision, len(shifts)))
        for pin, shift in sorted(shifts.items(), key=lambda item: -item[1]):
            lines.append("  %-20s largest change %.4f" % (pin, shift))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
