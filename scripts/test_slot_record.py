#!/usr/bin/env python3
"""Test-slot figures of the bench's workload run, from its RTL or gate-level logs."""

import re
import sys

PLAYS = ("with slots", "without slots")

PATTERNS = {
    "signature": re.compile(r"workload: expected signature ([0-9a-f]{16})$"),
    "test": re.compile(r"workload: (with slots|without slots) test (\d+) on physical column (\d), "
                       r"seen running in cycle (\d+): (pass|fail)(?:, spare column now (\d)|, fault record column (\d))$"),
    "results": re.compile(r"workload: (with slots|without slots): (\d+) result words equal to the model, "
                          r"first in cycle (\d+) and last in cycle (\d+) from the origin$"),
    "rate": re.compile(r"workload: (with slots|without slots): (\d+) steps in (\d+) cycles, ([0-9.]+) MACs per cycle$"),
    "same_cycles": re.compile(r"workload: without slots: (\d+) of (\d+) result words in the same cycle as with slots$"),
    "fault_low": re.compile(r"workload: safety_fault low in (\d+) of (\d+) cycles of both plays$"),
    "checked": re.compile(r"workload: (\d+) results checked in (\d+) cycles$"),
}


class LogError(Exception):
    pass


def read_log(path):
    found = {"tests": [], "results": {}, "rate": {}}
    passed = failed = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line.startswith("BENCH FAIL"):
                failed = True
            if line == "BENCH PASS":
                passed = True
            if line.startswith("FIGURE macs_per_cycle "):
                found["figure"] = float(line.split()[2])
            if not line.startswith("workload:"):
                continue
            for name, pattern in PATTERNS.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                raise LogError("%s:%d: line not understood: %s" % (path, number, line))
            fields = match.groups()
            if name == "test":
                found["tests"].append(fields)
            elif name in ("results", "rate"):
                found[name][fields[0]] = fields[1:]
            else:
                found[name] = fields
    if failed or not passed:
        raise LogError("%s: the run did not end with BENCH PASS" % path)
    missing = [name for name in ("signature", "same_cycles", "fault_low", "checked", "figure") if name not in found]
    missing += ["%s (%s)" % (name, play) for name in ("results", "rate") for play in PLAYS if play not in found[name]]
    if not [test for test in found["tests"] if test[0] == "with slots"]:
        missing.append("test verdicts")
    if missing:
        raise LogError("%s: no line for %s; the bench that wrote it predates the test-slot prints"
                       % (path, ", ".join(missing)))
    return found


def figures(found):
    rows = []
    problems = []
    for play in PLAYS:
        words, first, last = found["results"][play]
        steps, cycles, rate = found["rate"][play]
        rows.append(("result words equal to the model, %s" % play, words))
        rows.append(("first and last result cycle, %s" % play, "%s, %s" % (first, last)))
        rows.append(("MACs per cycle, %s" % play, "%s (%s steps in %s cycles)" % (rate, steps, cycles)))
    if found["results"][PLAYS[0]] != found["results"][PLAYS[1]]:
        problems.append("the two plays differ in words or in first and last cycle")
    same, total = found["same_cycles"]
    rows.append(("words in the same cycle in both plays", "%s of %s" % (same, total)))
    if same != total:
        problems.append("%s of %s words in the same cycle" % (same, total))

    slot_tests = [test for test in found["tests"] if test[0] == "with slots"]
    rows.append(("tested physical columns", ", ".join(test[2] for test in slot_tests)))
    rows.append(("verdicts", ", ".join(test[4] for test in slot_tests)))
    rows.append(("expected signature", "0x" + found["signature"][0]))
    if any(test[4] != "pass" for test in slot_tests):
        problems.append("a test failed")
    if len(slot_tests) != len(found["tests"]):
        problems.append("a test ran in the play without slots")

    low, cycles = found["fault_low"]
    rows.append(("cycles with safety_fault low", "%s of %s" % (low, cycles)))
    if low != cycles:
        problems.append("safety_fault was high in %d cycles" % (int(cycles) - int(low)))
    return rows, problems


def table(labels, columns):
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - figure"]
    lines += ["     - %s" % label for label in labels]
    for index, (name, _) in enumerate(columns[0]):
        lines.append("   * - %s" % name)
        for rows in columns:
            if rows[index][0] != name:
                raise LogError("logs disagree on the figures they give")
            lines.append("     - %s" % rows[index][1])
    return "\n".join(lines)


def main(paths):
    if not paths:
        print("usage: test_slot_record.py LOG [LOG ...]", file=sys.stderr)
        return 2
    labels = []
    columns = []
    problems = []
    try:
        for path in paths:
            rows, found_problems = figures(read_log(path))
            labels.append("/".join(path.split("/")[-2:]))
            columns.append(rows)
            problems += ["%s: %s" % (path, problem) for problem in found_problems]
        print(table(labels, columns))
    except (OSError, LogError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    for problem in problems:
        print("mismatch: %s" % problem, file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
