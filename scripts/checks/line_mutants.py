#!/usr/bin/env python3
"""Mutants of single RTL lines, each in a copy of the RTL, judged by bench runs."""

import argparse
import configparser
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fault_tests  # noqa: E402

UNMUTATED = "unmutated"


def fail(text):
    print("FAIL " + text)


def read_mutants(path):
    parser = configparser.ConfigParser(interpolation=None, comment_prefixes=("#",), inline_comment_prefixes=None)
    parser.optionxform = str
    with open(path) as handle:
        parser.read_file(handle)
    mutants = []
    for name in parser.sections():
        section = parser[name]
        missing = [key for key in ("file", "original", "replacement") if key not in section]
        if missing or name == UNMUTATED:
            fail("line_mutants: %s in %s lacks %s" % (name, path, ", ".join(missing) or "a name of its own"))
            sys.exit(1)
        if "survives" in section and "expect" in section:
            fail("line_mutants: %s in %s gives both survives and expect" % (name, path))
            sys.exit(1)
        mutants.append((name, section["file"], section["original"], section["replacement"],
                        section.get("survives", ""), section.get("expect", "")))
    return mutants


def prepare(args):
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    mutants = read_mutants(args.mutants)
    known = set(args.source)
    faults = ["%s is not a path below the project's root" % path for path in args.source
              if os.path.isabs(path) or path.startswith("..")]
    for name, path, original, _, _, _ in mutants:
        if path not in known:
            faults.append("%s: %s is not among the sources" % (name, path))
            continue
        with open(path) as handle:
            count = handle.read().count(original)
        if count != 1:
            faults.append("%s: the original text occurs %d times in %s" % (name, count, path))
    for fault in faults:
        fail("line_mutants: " + fault)
    if faults:
        sys.exit(1)

    names = [UNMUTATED] + [mutant[0] for mutant in mutants]
    changes = dict((mutant[0], mutant[1:]) for mutant in mutants)
    for name in names:
        folder = os.path.join(args.out, name)
        sources = []
        for path in args.source:
            copy = os.path.join(folder, path)
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with open(path) as handle:
                text = handle.read()
            if name in changes and changes[name][0] == path:
                text = text.replace(changes[name][1], changes[name][2])
            with open(copy, "w") as handle:
                handle.write(text)
            sources.append(copy)
        for run in args.run:
            with open(os.path.join(folder, run + ".f"), "w") as handle:
                for path in sources + args.model + fault_tests.bench_files():
                    handle.write(os.path.abspath(path) + "\n")
                handle.write("+test=%s\n" % run)
                for plusarg in args.plusarg:
                    handle.write("+%s\n" % plusarg)
    with open(os.path.join(args.out, "names.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    with open(os.path.join(args.out, "survivors.txt"), "w") as handle:
        handle.writelines("%s %s\n" % (mutant[0], mutant[4]) for mutant in mutants if mutant[4])
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.writelines("%s %s\n" % (mutant[0], mutant[5]) for mutant in mutants if mutant[5])


def seen(base):
    """pass, fail (the bench failed or hung), assertion (only the RTL's own checks failed) or error."""
    if not os.path.isfile(base + ".log") or not os.path.isfile(base + ".status"):
        return "error", "no log"
    with open(base + ".status") as handle:
        status = handle.read().strip()
    with open(base + ".log", errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    bench = [line for line in lines if line.startswith("BENCH ")]
    if not bench:
        tail = next((line for line in reversed(lines) if line.strip()), "an empty log")
        return "error", "the run did not start or crashed, status %s: %s" % (status, tail)
    failed = [line for line in bench if line.startswith("BENCH FAIL") or line.startswith("BENCH ERROR")]
    if failed:
        return "fail", failed[0]
    if bench[-1] == "BENCH PASS" and status == "0":
        return "pass", "BENCH PASS"
    if bench[-1] == "BENCH PASS":
        reason = next((line for line in lines if re.match(r"(%Error|ERROR)\b", line)), "status %s" % status)
        return "assertion", reason
    return "error", "status %s, last bench line: %s" % (status, bench[-1])


def message_line(base, message):
    """The first line of a run's log that carries the message, or None."""
    with open(base + ".log", errors="replace") as handle:
        return next((line.rstrip() for line in handle if message in line), None)


def read_pairs(path):
    with open(path) as handle:
        return dict(line.rstrip("\n").split(" ", 1) for line in handle if line.strip())


def judge(args):
    with open(os.path.join(args.out, "names.txt")) as handle:
        names = handle.read().split()
    listed = read_pairs(os.path.join(args.out, "survivors.txt"))
    expected = read_pairs(os.path.join(args.out, "expected.txt"))
    rows, faults = [], []
    for name in names:
        results = [(run,) + seen(os.path.join(args.out, name, run)) for run in args.run]
        errors = [result for result in results if result[1] == "error"]
        caught = [result for result in results if result[1] == "fail"]
        checked = [result for result in results if result[1] == "assertion"]
        if name in expected and not errors:
            # The mutant must make a run fail with the RTL check's own message
            hits = [(result[0], message_line(os.path.join(args.out, name, result[0]), expected[name]))
                    for result in results if result[1] in ("fail", "assertion")]
            hits = [hit for hit in hits if hit[1]]
            if hits:
                verdict = "caught by %s with its check" % ", ".join(hit[0] for hit in hits)
                rows.append("%s %s: %s" % (name, verdict, hits[0][1]))
            else:
                seen_line = (caught or checked or results)[0][2]
                verdict = "not caught by its check"
                faults.append("%s: no run failed with \"%s\" (%s)" % (name, expected[name], seen_line))
                rows.append("%s %s" % (name, verdict))
            print(rows[-1])
            continue
        if errors:
            verdict = "error"
            faults.append("%s: %s run: %s" % (name, errors[0][0], errors[0][2]))
        elif name == UNMUTATED:
            verdict = "pass" if not caught and all(result[1] == "pass" for result in results) else "fail"
            if verdict != "pass":
                bad = next(result for result in results if result[1] != "pass")
                faults.append("%s: %s run: %s" % (name, bad[0], bad[2]))
        elif caught and name in listed:
            verdict = "caught by %s, though listed as a survivor" % ", ".join(result[0] for result in caught)
            faults.append("%s: listed as a survivor, but caught: %s" % (name, caught[0][2]))
        elif checked and name in listed:
            verdict = "failed the RTL's checks in %s, though listed as a survivor" % ", ".join(r[0] for r in checked)
            faults.append("%s: listed as a survivor, but the RTL's checks failed: %s" % (name, checked[0][2]))
        elif caught:
            verdict = "caught by %s" % ", ".join(result[0] for result in caught)
        elif name in listed:
            verdict = "survived as listed: " + listed[name]
        else:
            verdict = "survived"
            faults.append("%s: survived both runs (%s)" % (name, "; ".join(result[2] for result in results)))
        detail = caught[0][2] if caught else ""
        rows.append("%s %s%s" % (name, verdict, ": " + detail if detail else ""))
        print(rows[-1])
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    for fault in faults:
        fail("line_mutants: " + fault)
    if faults:
        sys.exit(1)
    print("line_mutants: pass, %d mutants caught, %d of them by the RTL's checks as expected, %d survived as listed, "
          "and the unmutated RTL passes" % (len(names) - 1 - len(listed), len(expected), len(listed)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("--mutants", required=True)
    prepare_command.add_argument("--out", required=True)
    prepare_command.add_argument("--run", action="append", required=True)
    prepare_command.add_argument("--source", action="append", required=True, help="RTL file, copied for each mutant")
    prepare_command.add_argument("--model", action="append", default=[], help="cell or macro model, used as it is")
    prepare_command.add_argument("--plusarg", action="append", default=[], help="plusarg of every run, without +")

    judge_command = commands.add_parser("judge")
    judge_command.add_argument("--out", required=True)
    judge_command.add_argument("--run", action="append", required=True)
    judge_command.add_argument("--report")

    args = parser.parse_args()
    {"prepare": prepare, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
