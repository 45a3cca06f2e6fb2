#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs and settings is unchanged.

The stamp file holds a SHA-256 over the stage's command, settings and the
bytes of every input file, so a stage reruns when any of these change and
never for a new date alone.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(command, settings, inputs):
    sha = hashlib.sha256()
    sha.update("\0".join(command).encode())
    for setting in settings:
        sha.update(b"\1" + setting.encode())
    for path in inputs:
        sha.update(b"\2" + path.encode())
        files = [path]
        if os.path.isdir(path):
            files = sorted(os.path.join(root, name)
                           for root, _, names in os.walk(path) for name in names)
        for name in files:
            with open(name, "rb") as data:
                for block in iter(lambda: data.read(1 << 20), b""):
                    sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--cwd")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [path for path in args.input if not os.path.exists(path)]
    if missing:
        sys.exit("%s: missing input %s" % (args.name, ", ".join(missing)))

    wanted = digest(command, args.setting, args.input)
    if os.path.exists(args.stamp) and all(os.path.exists(p) for p in args.output):
        with open(args.stamp) as stamp:
            if stamp.read().strip() == wanted:
                print("%s: up to date" % args.name)
                return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    for path in [args.log] + args.output:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    print("%s: running" % args.name, flush=True)
    start = time.monotonic()
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.cwd)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        with open(args.log) as log:
            tail = log.readlines()[-25:]
        sys.stdout.write("".join(tail))
        sys.exit("%s: failed with exit code %d (log %s)" % (args.name, result.returncode, args.log))
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        sys.exit("%s: did not write %s" % (args.name, ", ".join(missing)))
    with open(args.stamp, "w") as stamp:
        stamp.write(wanted + "\n")
    print("%s: done in %.1f s" % (args.name, seconds))


if __name__ == "__main__":
    main()
