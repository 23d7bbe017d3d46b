#!/usr/bin/env python3
"""Bump pitch study summary."""

import csv
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)$")


def fail(message):
    sys.exit(f"bump study: {message}")


def read_plan(folder):
    path = folder / "bumps.csv"
    try:
        lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        fail(f"{path} cannot be read ({error})")
    bumps = list(csv.DictReader(lines))
    if not bumps:
        fail(f"{path} holds no bump")
    xs = sorted({float(bump["x_um"]) for bump in bumps})
    ys = sorted({float(bump["y_um"]) for bump in bumps})
    pitch_x = xs[1] - xs[0] if len(xs) > 1 else None
    pitch_y = ys[1] - ys[0] if len(ys) > 1 else None
    per_net = {}
    for bump in bumps:
        per_net[bump["net"]] = per_net.get(bump["net"], 0) + 1
    return pitch_x, pitch_y, per_net


# Read one run's power and drop
# A run without the power figure or without a parsed drop on each rail fails the study, whatever
# the verdict of its drop.
def read_run(folder):
    path = folder / "signoff" / "report.json"
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]["figures"]["power_mw"]["value"]
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"{path} gives no power or drop ({error})")
    drops = {}
    for net in ("VDD", "VSS"):
        item = items.get(f"drop/{net}")
        match = DROP.match(item["text"]) if item else None
        if not match:
            fail(f"{path} has no readable drop on {net}")
        pct, limit, mv, place, x, y = match.groups()
        drops[net] = {"pct": float(pct), "limit": float(limit), "mv": float(mv), "place": f"{place} ({x}, {y})",
                      "status": item["status"]}
        drops[net].update(read_voltages(folder / "signoff" / "ir" / f"{net}.voltage.csv", net, supply(folder, net)))
    return power, drops


def supply(folder, net):
    path = folder / "signoff" / "ir" / f"{net}.log"
    try:
        match = re.search(r"^Supply voltage\s*:\s*(\S+) V$", path.read_text(), re.M)
    except OSError as error:
        fail(f"{path} cannot be read ({error})")
    if not match:
        fail(f"{path} gives no supply voltage")
    return float(match[1])


# Read the pins' voltages
# The mean drop and the worst partition pin show how far the drop spreads beyond its worst point.
def read_voltages(path, net, volts):
    total, count, partition = 0.0, 0, None
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                drop = volts - float(row["Voltage"]) if net != "VSS" else float(row["Voltage"])
                total += drop
                count += 1
                if row["Instance"].startswith("u_partition_") and (partition is None or drop > partition[0]):
                    partition = (drop, row["Instance"], row["X location"], row["Y location"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path} cannot be read ({error})")
    if not count or partition is None:
        fail(f"{path} holds no partition pin")
    return {"mean_mv": 1e3 * total / count,
            "partition": f"{partition[1]} ({float(partition[2]):.1f}, {float(partition[3]):.1f}), {1e3 * partition[0]:.1f} mV"}


def main():
    folders = [Path(name) for name in sys.argv[1:]]
    if not folders:
        fail("name at least one run folder")
    rows = []
    for folder in folders:
        pitch_x, pitch_y, per_net = read_plan(folder)
        power, drops = read_run(folder)
        print(f"bump study: read {folder}")
        rows.append((folder, pitch_x, pitch_y, per_net, power, drops))

    print(f"{'pitch x, y (um)':>18} {'VDD/VSS bumps':>14} {'mA a bump':>10} {'VDD drop':>17} {'VSS drop':>17}  run")
    for folder, pitch_x, pitch_y, per_net, power, drops in rows:
        pitches = ", ".join("-" if pitch is None else f"{pitch:.1f}" for pitch in (pitch_x, pitch_y))
        current = power / supply(folder, "VDD") / min(per_net.values())
        cells = [f"{drops[net]['pct']:.2f}% {drops[net]['mv']:.1f} mV" for net in ("VDD", "VSS")]
        print(f"{pitches:>18} {per_net.get('VDD', 0):>6}/{per_net.get('VSS', 0):<7} {current:>10.1f} "
              f"{cells[0]:>17} {cells[1]:>17}  {folder}")
        for net in ("VDD", "VSS"):
            verdict = "within" if drops[net]["status"] == "pass" else "over"
            print(f"{'':>18} {net} worst at {drops[net]['place']}, {verdict} {drops[net]['limit']:g}%; "
                  f"worst partition pin {drops[net]['partition']}; mean {drops[net]['mean_mv']:.1f} mV")


if __name__ == "__main__":
    main()
