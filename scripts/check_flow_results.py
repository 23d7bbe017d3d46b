#!/usr/bin/env python3
# Flow results against the pending list

import argparse
import re
import sys

# Each figure, the rule it must meet, and the key of its pending row (the level's name is appended)
RULES = {
    "setup_wns_ps": (lambda value: value >= 0, "flow_setup_"),
    "hold_wns_ps": (lambda value: value >= 0, "flow_hold_"),
    "open_supply_pins": (lambda value: value == 0, "flow_supply_"),
    "illegal_macros": (lambda value: value == 0, "flow_macros_"),
    "unrouted_nets": (lambda value: value == 0, "flow_unrouted_"),
    "router_drc": (lambda value: value == 0, "flow_drc_"),
}
ROUTED_ONLY = {"unrouted_nets", "router_drc"}


def read_results(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise SystemExit(f"flow results: {path}:{number}: cannot read '{line.strip()}'")
            key, value = words
            if key == "stage":
                figures[key] = value
                continue
            try:
                figures[key] = float(value)
            except ValueError:
                raise SystemExit(f"flow results: {path}:{number}: '{value}' is not a number")
    return figures


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("results")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    figures = read_results(arguments.results)
    pending = read_pending(arguments.pending)
    unknown = set(figures) - set(RULES) - {"stage", "routed", "setup_tns_ps"}
    if unknown:
        print(f"flow results: unknown figures {sorted(unknown)}")
        return 1
    if "routed" not in figures or "stage" not in figures:
        print("flow results: the stage or its routing state is missing")
        return 1

    failures = 0
    print(f"flow results: {arguments.level} at {figures['stage']}")
    for name, (rule, prefix) in RULES.items():
        key = prefix + arguments.level
        if name in ROUTED_ONLY and not figures["routed"]:
            print(f"  not judged  {name}: the stage is not routed yet")
            continue
        if name not in figures:
            print(f"  FAIL  {name}: missing from the results")
            failures += 1
            continue
        value = figures[name]
        if rule(value):
            print(f"  pass  {name} {value:g}")
            if key in pending:
                print(f"  note  pending row {key} stands, though nothing fails under it")
        elif key in pending:
            print(f"  open  {name} {value:g} (listed as {key} in {arguments.pending})")
        else:
            print(f"  FAIL  {name} {value:g}, and {arguments.pending} has no row {key}")
            failures += 1
    print(f"flow results: {arguments.level}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
