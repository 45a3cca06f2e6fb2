#!/usr/bin/env python3
"""Collect the hand-off views of both levels into one folder with a manifest."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

COLUMNS = ("file", "level", "view", "corner_or_mode", "commit", "run", "sha256", "note")


def fail(message):
    print("FAIL handoff: %s" % message)
    sys.exit(1)


def commit():
    """Short commit of the work tree, marked -dirty when it holds changes."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail("no git commit: %s" % error)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def grade_line(release, grade_mhz, sdc):
    """The release and speed grade, with clk's period as the delivered constraints give it."""
    with open(sdc) as file:
        found = re.findall(r"^create_clock\b.*-name\s+\{?clk\}?\s.*?-period\s+([0-9.]+)", file.read(), re.M)
    if len(found) != 1:
        fail("%s defines clk %d times, once expected" % (sdc, len(found)))
    period_ps = float(found[0])
    # The grade is a round frequency, and its period is quoted to the picosecond.
    if round(1e6 / grade_mhz) != round(period_ps):
        fail("the %g MHz grade has a period of %.0f ps, and %s gives clk %g ps" % (grade_mhz, 1e6 / grade_mhz, sdc, period_ps))
    return "release %s, %g GHz grade, clk %g ns" % (release, grade_mhz / 1000, period_ps / 1000)


def parse_view(text):
    """LEVEL:VIEW:CORNER:SOURCE:RUNS[:NAME], RUNS being stamps separated by commas."""
    fields = text.split(":")
    if len(fields) not in (5, 6):
        fail("view '%s' is not LEVEL:VIEW:CORNER:SOURCE:RUNS[:NAME]" % text)
    level, view, corner, source, runs = fields[:5]
    name = fields[5] if len(fields) == 6 else os.path.basename(source)
    return {"level": level, "view": view, "corner": corner, "source": source, "runs": runs.split(","),
            "file": "%s/%s" % (level, name)}


def find_run(entry):
    """The stamp of the stage that wrote the file: the first of the candidates that exists."""
    for stamp in entry["runs"]:
        if os.path.isfile(stamp):
            break
    else:
        fail("%s has no run stamp (%s); its stage has not finished" % (entry["source"], ", ".join(entry["runs"])))
    # stage.py writes the stamp after the outputs, so a newer file was rewritten outside its stage.
    if os.path.getmtime(entry["source"]) > os.path.getmtime(stamp):
        fail("%s is newer than its run stamp %s" % (entry["source"], stamp))
    return stamp


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", action="append", default=[], help="LEVEL:VIEW:CORNER:SOURCE:RUNS[:NAME]")
    parser.add_argument("--note", action="append", default=[], nargs=2, metavar=("FILE", "TEXT"))
    parser.add_argument("--absent", action="append", default=[], nargs=3, metavar=("LEVEL", "VIEW", "TEXT"))
    parser.add_argument("--release", required=True)
    parser.add_argument("--grade-mhz", type=float, required=True)
    parser.add_argument("--clock-sdc", required=True, help="delivered constraints whose clk period the grade must have")
    args = parser.parse_args()

    entries = [parse_view(text) for text in args.view]
    notes = dict(args.note)
    names = [entry["file"] for entry in entries]
    for name in set(names):
        if names.count(name) > 1:
            fail("%s is named by more than one view" % name)
    for name in notes:
        if name not in names:
            fail("the note for %s names no view" % name)

    # Sources and their runs
    for entry in entries:
        if not os.path.isfile(entry["source"]) or not os.path.getsize(entry["source"]):
            fail("%s is missing or empty" % entry["source"])
        entry["run"] = find_run(entry)
    revision = commit()
    grade = grade_line(args.release, args.grade_mhz, args.clock_sdc)

    # The folder is made afresh, so that no file of an earlier hand-off stays.
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    rows = []
    total = 0
    for entry in entries:
        target = os.path.join(args.out, entry["file"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(entry["source"], target)
        total += os.path.getsize(target)
        rows.append((entry["file"], entry["level"], entry["view"], entry["corner"], revision, entry["run"],
                     sha256(target), notes.get(entry["file"], "")))
    for level, view, text in args.absent:
        rows.append(("-", level, view, "-", revision, "-", "-", text))

    manifest = os.path.join(args.out, "manifest.tsv")
    with open(manifest, "w") as file:
        file.write("# Sericite-BMA %s\n" % grade)
        for row in [COLUMNS] + rows:
            file.write("\t".join(row) + "\n")
    print("handoff: %s, %d files, %.1f MB, commit %s, manifest %s"
          % (grade, len(entries), total / 1e6, revision, manifest))


if __name__ == "__main__":
    main()
