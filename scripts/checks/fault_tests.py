#!/usr/bin/env python3
"""Bench runs of the release 1.3 fixes on designs that must fail or pass them."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH_TOP = "bma_tb"


def fail(text):
    print("FAIL " + text)


def bench_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["bench"]["files"]


# File lists

def prepare(args):
    folder = os.path.join(args.out, args.name)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        os.remove(os.path.join(folder, stale))

    sources = list(args.source)
    if args.netlist:
        faults = []
        modules = netlist.read(args.netlist)
        library = scan_chains.cell_library(modules, args.kit, args.model, faults)
        for fault in faults:
            fail("faults: %s: %s" % (args.name, fault))
        if faults:
            sys.exit(1)
        cells = os.path.join(folder, "cells.v")
        with open(cells, "w") as handle:
            handle.write(library)
        sources = [cells] + args.model + args.netlist + sources

    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        fail("faults: %s: %s is missing" % (args.name, missing[0]))
        sys.exit(1)
    for run in args.run:
        with open(os.path.join(folder, run + ".f"), "w") as handle:
            for path in sources + bench_files():
                handle.write(os.path.abspath(path) + "\n")
            handle.write("+test=%s\n" % run)
            for plusarg in args.plusarg:
                handle.write("+%s\n" % plusarg)


# Verdict

def outcome(log_path, status_path, run, own=None):
    """What a run showed: pass, fail on its own property, or error, with a line."""
    if not os.path.isfile(log_path) or not os.path.isfile(status_path):
        return "error", "no log"
    with open(status_path) as handle:
        status = handle.read().strip()
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    bench = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in bench if line.startswith("BENCH ERROR")]
    if not bench:
        tail = next((line for line in reversed(lines) if line.strip()), "an empty log")
        return "error", "the run did not start or crashed, status %s: %s" % (status, tail)
    if bench[-1] == "BENCH PASS" and not errors and status == "0":
        return "pass", "BENCH PASS"
    if any("watchdog" in line for line in bench):
        return "error", next(line for line in bench if "watchdog" in line)
    if not bench[-1].startswith("BENCH FAIL") or status == "0":
        return "error", "status %s, last bench line: %s" % (status, bench[-1])
    # The first failure must be the run's own check, so that a design that
    # fails for another reason is not taken for the fault
    if not errors or not (re.search(r": %s: " % re.escape(run), errors[0]) or (own and re.search(own, errors[0]))):
        return "error", "failed first on another check: %s" % (errors[0] if errors else bench[-1])
    return "fail", errors[0]


def judge(args):
    rows, faults = [], 0
    owns = dict(item.split("=", 1) for item in args.own)
    for item in args.expect:
        name, expected = item.split("=")
        for run in args.run:
            base = os.path.join(args.out, name, run)
            seen, line = outcome(base + ".log", base + ".status", run, owns.get(run))
            rows.append("%s/%s expected %s seen %s" % (name, run, expected, seen))
            if seen != expected:
                faults += 1
                fail("faults: %s/%s expected %s, seen %s (%s)" % (name, run, expected, seen, line))
            else:
                print("%s/%s: %s as expected: %s" % (name, run, seen, line))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    if faults:
        sys.exit(1)
    print("faults: pass, %d runs as expected" % len(rows))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("--name", required=True, help="design, and its folder under --out")
    prepare_command.add_argument("--out", required=True)
    prepare_command.add_argument("--run", action="append", required=True, help="test of the bench")
    prepare_command.add_argument("--source", action="append", default=[], help="RTL or package ahead of the bench")
    prepare_command.add_argument("--netlist", action="append", default=[])
    prepare_command.add_argument("--kit", help="folder of the kit's Verilog models")
    prepare_command.add_argument("--model", action="append", default=[], help="model of a cell or macro")
    prepare_command.add_argument("--plusarg", action="append", default=[], help="plusarg of every run, without +")

    judge_command = commands.add_parser("judge")
    judge_command.add_argument("--out", required=True)
    judge_command.add_argument("--run", action="append", required=True)
    judge_command.add_argument("--expect", action="append", required=True, help="NAME=pass or NAME=fail")
    judge_command.add_argument("--own", action="append", default=[],
                               help="RUN=PATTERN, a first failure of that run that also counts as its own check")
    judge_command.add_argument("--report")

    args = parser.parse_args()
    {"prepare": prepare, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
