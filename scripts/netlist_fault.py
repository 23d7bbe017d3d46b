#!/usr/bin/env python3
# Netlist with one register pin tied

import argparse
import re
import sys

INSTANCE_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def say(message):
    print(f"netlist fault: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one pin of one instance tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", required=True, help="start of the instance name, without the escape")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, help="constant for the pin, for example 1'b0")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.readlines()

    # Find the one instance whose name starts with the given text
    starts = []
    for number, line in enumerate(lines):
        match = INSTANCE_START.match(line)
        if match and match.group(2).lstrip("\\").startswith(arguments.instance):
            starts.append((number, match.group(2)))
    if len(starts) != 1:
        say(f"FAIL {len(starts)} instances start with {arguments.instance} in {arguments.netlist}, not one")
        return 1
    number, name = starts[0]

    # Tie the pin within the instance's statement
    pin = re.compile(r"\.(" + re.escape(arguments.pin) + r")\(([^()]*)\)")
    index = number
    while True:
        match = pin.search(lines[index])
        if match:
            old = match.group(2)
            lines[index] = lines[index][:match.start()] + f".{arguments.pin}({arguments.value})" + lines[index][match.end():]
            break
        if lines[index].rstrip().endswith(";") or index + 1 == len(lines):
            say(f"FAIL {name} has no pin {arguments.pin}")
            return 1
        index += 1

    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    say(f"{name}: {arguments.pin} tied to {arguments.value} in place of {old}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
