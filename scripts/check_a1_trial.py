#!/usr/bin/env python3
# A1 trial results against the pending list
#
# Each trial report starts with '# A1 trial of CHANGE on STAGE' and holds the figures that
# flow/common/a1_trial.tcl notes. A figure that misses its rule passes only with a pending row
# a1_trial_CHANGE_FIGURE, and such a row fails once the figure is met. A report without one of
# the figures fails.

import argparse
import re
import sys

# Figure, the pattern that reads it, and its rule
FIGURES = [
    ("spares", r"^spare cells used: (\d+) ", lambda value: value <= 30),
    ("router_drc", r"^router violations after the change: (\d+)$", lambda value: value == 0),
    ("cells_moved", r"^cells added, moved or changed: (\d+)$", lambda value: value == 0),
    ("setup", r"^func_ss setup slack through the changed pins: (-?[0-9.]+) ps$", lambda value: value >= 0),
    ("hold", r"^func_ff hold slack through the changed pins: (-?[0-9.]+) ps$", lambda value: value >= 0),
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
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines:
        print(f"  FAIL  {path}: empty")
        return 1
    header = re.match(r"^# A1 trial of (\w+) on (\S+)", lines[0])
    if not header:
        print(f"  FAIL  {path}: no '# A1 trial of CHANGE on STAGE' header")
        return 1
    change = header.group(1)
    failures = 0
    for name, pattern, rule in FIGURES:
        key = f"a1_trial_{change}_{name}"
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
    print(f"a1 trial: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
