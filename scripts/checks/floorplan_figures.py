#!/usr/bin/env python3
"""Figures of the floorplan checks' output, one "name value" a line."""

import argparse
import re
import sys

PATTERNS = {
    "tile": [
        ("tile_start_utilization_pct", r"^utilization at the start of placement: (\S+)%"),
        ("tile_start_utilization_spares_pct", r"^utilization at the start of placement with the spare reserve: (\S+)%"),
    ],
    "top": [
        ("top_logic_utilization_pct", r"^logic area: .* utilization (\S+)%"),
        ("tile_channel_min_um", r"^tile channels: (\S+) to \S+ um"),
        ("tile_channel_max_um", r"^tile channels: \S+ to (\S+) um"),
        ("row_channel_um", r"^row channel: (\S+) um"),
        ("top_logic_utilization_spares_pct", r"^logic area with the spare reserve: .* utilization (\S+)%"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(PATTERNS), required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.log) as handle:
        text = handle.read()
    figures, missing = [], []
    for name, pattern in PATTERNS[args.level]:
        found = re.search(pattern, text, re.M)
        if found:
            figures.append((name, found.group(1)))
        else:
            missing.append(name)
    with open(args.report, "w") as report:
        for name, value in figures:
            report.write("%s %s\n" % (name, value))
    if missing:
        print("FAIL floorplan_%s: %s gives no %s" % (args.level, args.log, ", ".join(missing)))
        sys.exit(1)


if __name__ == "__main__":
    main()
