#!/usr/bin/env python3
# A1 trial and stage results against the pending list

import argparse
import re
import sys

# Figure, the pattern that reads it, and its rule
# A figure that misses its rule passes only with a pending row a1_RUN_CHANGE_FIGURE (RUN is trial
# or stage), and such a row fails once the figure is met. A report without one of the figures
# fails.
FIGURES = [
    ("spares", r"^spare cells used: (\d+) ", lambda value: value <= 30),
    ("function", r"^function check: (\d+) of [1-9]\d* rows differ from ", lambda value: value == 0),
    ("router_drc", r"^router violations after the change: (\d+)$", lambda value: value == 0),
    ("cells_moved", r"^cells added, removed, moved or changed: (\d+)$", lambda value: value == 0),
    ("clock_nets", r"^clock nets changed: (\d+) of [1-9]\d*$", lambda value: value == 0),
    ("untouched_nets", r"^untouched nets rerouted: (\d+)$", lambda value: value == 0),
    ("setup", r"^func_ss setup slack through the changed pins: (-?[0-9.]+) ps$", lambda value: value >= 0),
    ("hold", r"^func_ff hold slack through the changed pins: (-?[0-9.]+) ps$", lambda value: value >= 0),
    ("level_setup", r"^func_ss worst setup slack of the whole level: (-?[0-9.]+) ps$", lambda value: value >= 0),
    ("level_hold", r"^func_ff worst hold slack of the whole level: (-?[0-9.]+) ps$", lambda value: value >= 0),
    ("shift_setup", r"^shift_ss worst setup slack of the whole level: (-?[0-9.]+) ps$", lambda value: value >= 0),
    ("shift_hold", r"^shift_ff worst hold slack of the whole level: (-?[0-9.]+) ps$", lambda value: value >= 0),
]

# Lines that only describe the change
NOTES = [
    r"^hook \S+ found, ",
    r"^hook \S+ D net \S+ follows trig_strobe$",
    r"^trig_strobe taken from net \S+, passing by \d+ of \d+ delay cells$",
    r"^nearest spare \S+ at [0-9.]+ um$",
    r"^rounding input \S+ is not 1$",
    r"^net \S+: ([0-9.]+ um on \S.*|no wire)$",
    r"^func_(ss|ff) (setup|hold) slack into \S+: -?[0-9.]+ ps$",
    r"^nets rerouted: \d+ of \d+$",
    r"^A0 func_(ss|ff) (setup|hold) slack (into \S+|through the hook pins): -?[0-9.]+ ps$",
    r"^A0 (func|shift)_(ss|ff) worst (setup|hold) slack of the whole level: -?[0-9.]+ ps$",
]


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                keys.add(line.split()[0])
    return keys


def check(path, pending):
    print(f"a1 check: reading {path}")
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        print(f"  FAIL  {path}: {error.strerror}")
        return 1
    if not lines:
        print(f"  FAIL  {path}: empty")
        return 1
    header = re.match(r"^# A1 (trial|stage) of (\w+) on (\S+)", lines[0])
    if not header:
        print(f"  FAIL  {path}: no '# A1 RUN of CHANGE on STAGE' header")
        return 1
    run, change = header.group(1), header.group(2)
    failures = 0
    known = [pattern for _, pattern, _ in FIGURES] + NOTES
    for line in lines[1:]:
        if not any(re.match(pattern, line) for pattern in known):
            print(f"  FAIL  {path}: unread line '{line}'")
            failures += 1
    for name, pattern, rule in FIGURES:
        key = f"a1_{run}_{change}_{name}"
        values = [float(match.group(1)) for line in lines[1:] for match in [re.match(pattern, line)] if match]
        if len(values) != 1:
            print(f"  FAIL  {key}: found {len(values)} lines for it in {path}")
            failures += 1
            continue
        value = values[0]
        if rule(value) and key in pending:
            print(f"  FAIL  {key}: {value:g} is met, remove its pending row")
            failures += 1
        elif rule(value):
            print(f"  pass  {key}: {value:g}")
        elif key in pending:
            print(f"  pending  {key}: {value:g}")
        else:
            print(f"  FAIL  {key}: {value:g}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    pending = read_pending(arguments.pending)
    failures = sum(check(path, pending) for path in arguments.reports)
    print(f"a1 check: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
