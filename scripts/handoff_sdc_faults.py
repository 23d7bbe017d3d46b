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


def wrong_reference(lines, port, other_paths):
    """Give the delays of one port the first other reference pin that another file names for it."""
    own = {match.group(1) for index in port_lines(lines, port) for match in [PIN.search(lines[index])] if match}
    wrong = None
    for other_path in other_paths:
        with open(other_path) as handle:
            other = handle.read().splitlines()
        pins = {match.group(1) for index in port_lines(other, port) for match in [PIN.search(other[index])] if match}
        if len(pins) != 1:
            sys.exit(f"faults: {other_path} names {len(pins)} reference pins for {port}, not one")
        if pins - own:
            wrong = pins.pop()
            break
        print(f"faults: {other_path} names the same reference pin for {port}")
    if wrong is None:
        sys.exit(f"faults: no other file names another reference pin for {port}")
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


def no_derate(lines, derate):
    """Drop one derate line, given as the file writes it."""
    found = [index for index, line in enumerate(lines) if line.strip() == derate.strip()]
    if len(found) != 1 or not derate.startswith("set_timing_derate "):
        sys.exit(f"faults: the file has {len(found)} lines '{derate}', not one derate")
    print(f"faults: dropped '{derate}'")
    return lines[:found[0]] + lines[found[0] + 1:]


def main():
    parser = argparse.ArgumentParser(description="Write a hand-off constraint file with one fault")
    parser.add_argument("fault", choices=("reference", "crossing", "derate"))
    parser.add_argument("source", help="the hand-off file")
    parser.add_argument("output", help="the faulty copy")
    parser.add_argument("--port", help="port whose delays get a wrong reference pin")
    parser.add_argument("--pins-from", nargs="+", help="files whose first other reference pin for the port is taken")
    parser.add_argument("--derate", help="derate line to drop")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().splitlines()
    if args.fault == "reference":
        if not args.port or not args.pins_from:
            parser.error("reference needs --port and --pins-from")
        lines = wrong_reference(lines, args.port, args.pins_from)
    elif args.fault == "derate":
        if not args.derate:
            parser.error("derate needs --derate")
        lines = no_derate(lines, args.derate)
    else:
        lines = no_crossing(lines)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"faults: wrote {args.output}")


if __name__ == "__main__":
    main()
