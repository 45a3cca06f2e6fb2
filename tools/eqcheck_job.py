#!/usr/bin/env python3
"""Lay out an eqcheck job of a netlist against the RTL reference.

eqcheck refuses inputs in its working folder and paths through a link, so
the job is written into the real folder and its inputs one folder below.
Ports that only the netlist's scan adds are taken off a copy of the netlist.
"""

import argparse
import os
import re
import shutil


def strip_ports(text, ports):
    """Turn each named port of the netlist into an inner wire."""
    for port in ports:
        text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);",
                      lambda m: m.group(1) + _drop_word(m.group(2), port) + ");",
                      text, count=1, flags=re.S)
        text = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                      r"\1wire\2", text, flags=re.M)
    return text


def _drop_word(ports, port):
    words = [w.strip() for w in ports.split(",")]
    return ",\n    ".join(w for w in words if w != port)


def quoted(items):
    return "[%s]" % ", ".join("'%s'" % item for item in items)


def golden_x(findings):
    """dont_care where the reference holds values that the RTL leaves open."""
    if findings and os.path.exists(findings):
        with open(findings) as lines:
            kinds = {line.split()[0] for line in lines if line.strip()}
        if kinds & {"x", "undriven", "full_case", "parallel_case"}:
            return "dont_care"
    return "free"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--findings")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    if os.path.isdir(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)

    reference = os.path.join(inputs, "reference.v")
    shutil.copyfile(args.reference, reference)
    boxes = args.reference + ".boxes"
    golden = ["in/reference.v"]
    candidate = ["in/netlist.v"]
    if os.path.exists(boxes):
        shutil.copyfile(boxes, reference + ".boxes")
        golden.append("in/reference.v.boxes")
        candidate.append("in/reference.v.boxes")

    with open(args.netlist) as source:
        netlist = strip_ports(source.read(), args.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)

    lines = [
        "input_paths:",
        "  - %s" % quoted(golden),
        "  - %s" % quoted(candidate),
        "verilog_design1_top: %s" % args.top,
        "verilog_design2_top: %s" % args.top,
        "liberty_files: %s" % quoted(os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: %s" % golden_x(args.findings),
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.const:
        pairs = [c.split("=") for c in args.const]
        lines.append("constants: {%s}" % ", ".join("%s: %s" % (n, v) for n, v in pairs))
    if args.ignore_cell:
        lines.append("ignored_cells: %s" % quoted(args.ignore_cell))
    if args.stages:
        stages = os.path.join(inputs, "stages")
        shutil.copytree(os.path.realpath(args.stages), stages)
        lines.append("hints: %s" % quoted(["in/stages"]))

    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
