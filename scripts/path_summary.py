#!/usr/bin/env python3
"""Summarize a full timing report: slack, start, end, logic depth and cells of each path."""

import re
import sys
from collections import Counter


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if not (start and end and slack):
            continue
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"^\s+\d+\s+-?[\d.]+\s+-?[\d.]+\s+[v^]\s+\S+\s+\((\S+)\)", arrival, re.M)
        yield float(slack.group(1)), start.group(1), end.group(1), cells


def main(path, count):
    with open(path) as report:
        text = report.read()
    print("| slack ps | start | end | depth | cells |")
    print("|---|---|---|---|---|")
    for slack, start, end, cells in list(paths(text))[:count]:
        logic = cells[1:] if cells else cells
        kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell) for cell in logic)
        summary = ", ".join("%d %s" % (n, kind) for kind, n in kinds.most_common())
        print("| %.1f | %s | %s | %d | %s |" % (slack, start, end, len(logic), summary))


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 10)
