#!/usr/bin/env python3
# Flat timing results against the pending list
#
# Each result file holds one line a mode and check at one corner:
#   flat MODE CORNER CHECK wns_ps VALUE tns_ps VALUE failing COUNT
# Every mode, corner and check that the files must hold is listed below. A negative worst slack
# passes only with a pending row flat_timing_MODE_CORNER_CHECK, and such a row fails once its
# check is met. A missing or unreadable line fails.

import argparse
import sys

EXPECTED = [(mode, corner, check) for mode in ("func", "shift") for corner in ("ss", "ff")
            for check in ("setup", "hold")]


def read_results(paths):
    results = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if (len(words) != 10 or words[0] != "flat" or words[4] != "wns_ps" or words[6] != "tns_ps"
                        or words[8] != "failing"):
                    raise SystemExit(f"flat timing: {path}:{number}: cannot read '{line.strip()}'")
                try:
                    figures = (float(words[5]), float(words[7]), int(words[9]))
                except ValueError:
                    raise SystemExit(f"flat timing: {path}:{number}: a figure is not a number")
                key = (words[1], words[2], words[3])
                if key in results:
                    raise SystemExit(f"flat timing: {path}:{number}: {' '.join(key)} given twice")
                results[key] = figures
    return results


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
    parser.add_argument("results", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    results = read_results(arguments.results)
    pending = read_pending(arguments.pending)
    failures = 0
    for key in EXPECTED:
        name = "flat_timing_" + "_".join(key)
        if key not in results:
            print(f"  FAIL  {name}: missing from the results")
            failures += 1
            continue
        wns, tns, failing = results[key]
        met = wns >= 0
        if met and name in pending:
            print(f"  FAIL  {name}: WNS {wns:.1f} ps is met, remove its pending row")
            failures += 1
        elif met:
            print(f"  pass  {name}: WNS {wns:.1f} ps")
        elif name in pending:
            print(f"  pending  {name}: WNS {wns:.1f} ps, TNS {tns:.1f} ps, {failing} failing ends")
        else:
            print(f"  FAIL  {name}: WNS {wns:.1f} ps, TNS {tns:.1f} ps, {failing} failing ends")
            failures += 1
    unknown = set(results) - set(EXPECTED)
    for key in sorted(unknown):
        print(f"  FAIL  {' '.join(key)}: not a mode, corner and check of this design")
        failures += 1
    print(f"flat timing: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
