#!/usr/bin/env python3
"""Judge the flat timing figures of every corner and mode against the limits."""

import argparse
import os
import re
import sys

REQUIRED = ("setup_slack_ps", "hold_slack_ps", "clock_slew_ps", "clock_tree_pins")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
            figures[words[0]] = words[1]
    return figures


def clock_slew_limits(paths):
    """Clock-path slew limits that the constraints set, by file."""
    limits = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                code = line.split("#")[0]
                if "set_max_transition" in code and "-clock_path" in code:
                    values = re.findall(r"(?<![\w.-])(\d+(?:\.\d+)?)(?![\w.])", code)
                    if not values:
                        raise ValueError("%s: unparsed limit: %s" % (path, line.strip()))
                    limits[path] = min(limits.get(path, float("inf")), float(values[0]))
    return limits


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of CORNER_MODE.txt")
    parser.add_argument("--name", required=True)
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--hops", type=int, default=0, help="block boundaries crossed both ways")
    parser.add_argument("--insertion", type=float, required=True, help="ps, clock pin to any flip-flop")
    parser.add_argument("--skew", type=float, required=True, help="ps over every flip-flop")
    parser.add_argument("--port-spread", type=float, required=True, help="ps from the block's mean")
    parser.add_argument("--judged-corner", default="SS", help="corner of the clock limits; the others are reported")
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def judge(args):
    faults, figures = [], []
    fault = faults.append
    slew_limits = clock_slew_limits(args.sdc)
    slew_limit = min(slew_limits.values()) if slew_limits else None
    if slew_limit is None:
        print("SKIP %s clock slew: %s set no set_max_transition -clock_path, so the clock slew is reported and not judged"
              % (args.name, " and ".join(args.sdc)))

    # Worst of each kind over the corners and modes, for the summary
    worst = {}

    def keep(key, value, pick):
        worst[key] = pick(worst[key], value) if key in worst else value

    clock_limits = (("_insertion_ps", "insertion_ps", args.insertion), ("_skew_ps", "skew_ps", args.skew),
                    ("port_spread_ps", "port_spread_ps", args.port_spread))

    for corner in args.corners.split():
        for mode in args.modes.split():
            label = "%s_%s" % (corner.lower(), mode)
            path = os.path.join(args.figures, "%s_%s.txt" % (corner, mode))
            try:
                found = read_figures(path)
            except (OSError, ValueError) as error:
                fault(str(error))
                continue
            missing = [name for name in REQUIRED if name not in found]
            hops = [name for name in found if name.startswith("hop_")]
            if len(hops) != 4 * args.hops:
                missing.append("%d hop figures (%d found)" % (4 * args.hops, len(hops)))
            for ending, _, _ in clock_limits:
                if not any(name.endswith(ending) for name in found):
                    missing.append("*" + ending)
            if missing:
                fault("%s: no %s" % (path, ", ".join(missing)))
            found.pop("clock_slew_pin", None)

            for name, value in found.items():
                figures.append(("%s_%s" % (label, name), value))

                # Every slack, each hop's too
                if name.endswith("_slack_ps"):
                    if value == "none":
                        fault("%s %s: no timed path" % (label, name))
                        continue
                    side = "setup" if "setup" in name else "hold"
                    keep(("hop_%s_slack_ps" if name.startswith("hop_") else "%s_slack_ps") % side, float(value), min)
                    if float(value) < 0:
                        fault("%s %s is %s ps" % (label, name, value))

                # Clock arrival at the judged corner
                for ending, key, limit in clock_limits:
                    if name.endswith(ending) and corner == args.judged_corner:
                        keep(key, float(value), max)
                        if float(value) > limit:
                            fault("%s %s is %s ps, over %g" % (label, name, value, limit))

                # Clock slew at every corner and mode, where the constraints limit it
                if name == "clock_slew_ps":
                    keep(name, float(value), max)
                    if slew_limit is not None and float(value) > slew_limit:
                        fault("%s %s is %s ps, over %g" % (label, name, value, slew_limit))

    with open(args.report, "w") as report:
        report.write("clock_slew_limit_ps %s\n" % ("none" if slew_limit is None else "%g" % slew_limit))
        for name in sorted(worst):
            report.write("%s %.1f\n" % (name, worst[name]))
        for name, value in figures:
            report.write("%s %s\n" % (name, value))
    for name in sorted(worst):
        print("%s %.1f" % (name, worst[name]))
    for text in faults:
        print("FAIL %s: %s" % (args.name, text))
    if not faults:
        print("%s: every slack met, clock within %g ps insertion and %g ps skew at %s"
              % (args.name, args.insertion, args.skew, args.judged_corner))
    return not faults


def main():
    args = parse_arguments()
    try:
        passed = judge(args)
    except (OSError, ValueError) as error:
        print("FAIL %s: %s" % (args.name, error))
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
