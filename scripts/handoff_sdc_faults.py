#!/usr/bin/env python3
# Faulty hand-off constraint files

import argparse
import re
import sys

PIN = re.compile(r"-reference_pin \[get_pins \{([^{}]*)\}\]")


def port_lines(lines, port):
    target = f"[get_ports {{{port}}}]"
    return [index for index, line in enumerate(lines)
            if line.startswith(("set_input_delay ", "set_output_delay ")) and line.rstrip().endswith(target)]


def wrong_reference(lines, port, other_path):
    """Give the delays of one port the reference pin that another file names for it."""
    with open(other_path) as handle:
        other = handle.read().splitlines()
    pins = {match.group(1) for index in port_lines(other, port) for match in [PIN.search(other[index])] if match}
    if len(pins) != 1:
        sys.exit(f"faults: {other_path} names {len(pins)} reference pins for {port}, not one")
    wrong = pins.pop()
    changed = 0
    for index in port_lines(lines, port):
        match = PIN.search(lines[index])
        if match and match.group(1) != wrong:
            lines[index] = lines[index][:match.start(1)] + wrong + lines[index][match.end(1):]
            changed += 1
    if not changed:
        sys.exit(f"faults: no delay of {port} could take {wrong}")
    print(f"faults: {changed} delays of {port} now count from {wrong}")
    return lines


def no_crossing(lines):
    """Drop the uncertainty between two clocks."""
    kept = [line for line in lines
            if not (line.startswith("set_clock_uncertainty ") and re.search(r" -(rise_|fall_)?from ", line))]
    if len(kept) == len(lines):
        sys.exit("faults: the file has no uncertainty between two clocks")
    print(f"faults: dropped {len(lines) - len(kept)} uncertainty lines between clocks")
    return kept


def main():
    parser = argparse.ArgumentParser(description="Write a hand-off constraint file with one fault")
    parser.add_argument("fault", choices=("reference", "crossing"))
    parser.add_argument("source", help="the hand-off file")
    parser.add_argument("output", help="the faulty copy")
    parser.add_argument("--port", help="port whose delays get a wrong reference pin")
    parser.add_argument("--pins-from", help="file whose reference pin for the port is taken")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().splitlines()
    if args.fault == "reference":
        if not args.port or not args.pins_from:
            parser.error("reference needs --port and --pins-from")
        lines = wrong_reference(lines, args.port, args.pins_from)
    else:
        lines = no_crossing(lines)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"faults: wrote {args.output}")


if __name__ == "__main__":
    main()
