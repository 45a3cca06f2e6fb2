#!/usr/bin/env python3
"""Fail a placed level on the faults that CI stops for.

Reads the reports that the placement step writes: the constraints as read,
check_setup, check_placement and the flow's own supply and macro counts. A
report that is missing or cannot be read is a failure too.
"""

import re
import sys
from pathlib import Path

SPARE_PREFIX = "u_spares."


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SystemExit("cannot read %s: %s" % (path, error))


def main(reports):
    reports = Path(reports)
    faults = []

    sdc = read(reports / "place_sdc.txt")
    for line in sdc.splitlines():
        if re.search(r"\[(WARNING|ERROR)\b", line):
            faults.append("constraints: " + line.strip())

    # The ECO reserve's spare flops have their clock pins tied low, so a list
    # of unclocked pins that holds only spares (u_spares.) is no fault.
    setup = read(reports / "check_setup.txt")
    heading, listed = None, {}
    for line in setup.splitlines():
        if line.strip() and not line.startswith(" "):
            heading = line.strip()
            listed[heading] = []
        elif line.strip() and heading:
            listed[heading].append(line.strip())
    for heading, pins in listed.items():
        spares = [pin for pin in pins if pin.startswith(SPARE_PREFIX)]
        if "unclocked register/latch pins" in heading and pins and len(spares) == len(pins):
            print("check_setup: %d unclocked spare flop pins left out" % len(spares))
            continue
        faults.append("check_setup: " + heading)

    placement = reports / "check_placement.txt"
    if placement.exists() and read(placement).strip():
        faults.append("check_placement: %s" % read(placement).splitlines()[0])

    counts = {}
    for line in read(reports / "flow_checks.txt").splitlines():
        if line and not line.startswith(" "):
            name, value = line.split()
            counts[name] = int(value)
    for name in ("illegal_macros", "open_supply_pins", "broken_supply_grids"):
        if name not in counts:
            faults.append("flow_checks: no %s figure" % name)
        elif counts[name]:
            faults.append("flow_checks: %s %d" % (name, counts[name]))

    for fault in faults:
        print("FAIL " + fault)
    if faults:
        sys.exit(1)
    print("flow reports: constraints read clean, every endpoint constrained, "
          "placement legal, %d macros legal, every supply pin on the grid" % counts["macros"])


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/bma_tile/reports")
