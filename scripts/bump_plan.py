#!/usr/bin/env python3
"""Bump plan outputs: the top's supply feed points and the integration note's bump table."""

import argparse
import csv
import math
import sys
import tomllib

TABLE_BEGIN = ".. Bump table, generated from the bump plan by make bump-plan. Do not edit it by hand."
TABLE_END = ".. End of the generated bump table."


def read_plan(path):
    rows = []
    with open(path) as plan:
        lines = [line for line in plan if line.strip() and not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(lines), start=2):
        try:
            bump = {
                "bump": row["bump"],
                "net": row["net"],
                "x": float(row["x_um"]),
                "y": float(row["y_um"]),
                "layer": row["layer"],
                "pad": float(row["pad_um"]),
            }
        except (KeyError, TypeError, ValueError) as error:
            sys.exit(f"bumps: {path}: row {number} cannot be read ({error})")
        rows.append(bump)
    if not rows:
        sys.exit(f"bumps: {path} holds no bump")
    return rows


# Read the grid stage's straps
# The file holds the die and each strap's box, as the grid stage's database gives them. A net's
# pieces at one x are merged into one strap with several spans along y.
def read_straps(path):
    die, straps = None, {}
    with open(path) as grid:
        lines = [line for line in grid if line.strip() and not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(lines), start=2):
        try:
            box = tuple(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
            kind, net = row["kind"], row["net"]
        except (KeyError, TypeError, ValueError) as error:
            sys.exit(f"bumps: {path}: row {number} cannot be read ({error})")
        if kind == "die":
            die = box
        elif kind == "strap" and net:
            spans = straps.setdefault(net, {}).setdefault((box[0], box[2]), [])
            spans.append((box[1], box[3]))
        else:
            sys.exit(f"bumps: {path}: row {number} is neither the die nor a strap")
    if die is None or not straps:
        sys.exit(f"bumps: {path} must give the die and at least one strap")
    print(f"bumps: read {', '.join(f'{len(s)} {net}' for net, s in sorted(straps.items()))} straps from {path}")
    return die, straps


def on_strap(x, y, spans_by_x):
    return any(low <= x <= high and any(bottom <= y <= top for bottom, top in spans)
               for (low, high), spans in spans_by_x.items())


# Feed points on the straps under a pad
# A point every step along each strap of the bump's net whose full width lies under the pad.
def feed_points(bump, straps, step):
    if bump["net"] not in straps:
        sys.exit(f"bumps: {bump['bump']} is on {bump['net']}, which has no straps")
    radius = bump["pad"] / 2
    points = []
    for (low, high), spans in sorted(straps[bump["net"]].items()):
        if low < bump["x"] - radius or high > bump["x"] + radius:
            continue
        x = (low + high) / 2
        half_chord = math.sqrt(max(0.0, radius * radius - (x - bump["x"]) ** 2))
        count = int(half_chord // step)
        for k in range(-count, count + 1):
            y = bump["y"] + k * step
            if any(bottom <= y <= top for bottom, top in spans):
                points.append((bump["layer"], round(x, 3), round(y, 3)))
    if not points:
        sys.exit(f"bumps: no {bump['net']} strap lies under the pad of {bump['bump']}")
    return points


# Hold feed points to the straps
# Every point must lie on a strap of its own net and on none of another net.
def check_points(points, straps, source):
    faults = []
    for net, net_points in sorted(points.items()):
        if net not in straps:
            faults.append(f"{net} has feed points but no straps")
            continue
        for layer, x, y in net_points:
            others = [other for other in straps if other != net and on_strap(x, y, straps[other])]
            if others:
                faults.append(f"{net} point ({x:.3f}, {y:.3f}) on {layer} lies on a {'/'.join(others)} strap")
            elif not on_strap(x, y, straps[net]):
                faults.append(f"{net} point ({x:.3f}, {y:.3f}) on {layer} lies on no {net} strap")
    total = sum(len(p) for p in points.values())
    for fault in faults[:10]:
        print(f"bumps: {source}: {fault}")
    if faults:
        sys.exit(f"bumps: FAIL, {len(faults)} of {total} feed points in {source} are off their own net's straps")
    print(f"bumps: all {total} feed points in {source} lie on straps of their own net")


def read_sources(path):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        points = {net: [(layer, float(x), float(y)) for layer, x, y in rows] for net, rows in sources.items()}
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"bumps: {path} holds no readable [power] sources ({error})")
    if not points or not all(points.values()):
        sys.exit(f"bumps: {path} has a net without feed points")
    return points


def write_sources(path, plan, bumps, points):
    with open(path, "w") as out:
        out.write("# Supply feed points of awg_top at its bumps\n")
        out.write(f"# Generated by scripts/bump_plan.py from {plan}; do not edit by hand.\n")
        out.write("[power]\n")
        for net in sorted(points):
            out.write(f"sources.{net} = [\n")
            for layer, x, y in points[net]:
                out.write(f'  ["{layer}", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")
    total = sum(len(p) for p in points.values())
    print(f"bumps: wrote {path}, {len(bumps)} bumps, {total} feed points")


# Checkerboard plan at a given pitch
# The die is cut into as many columns and rows as come nearest to the pitch, and a bump stands
# in the middle of each cell. VDD takes the south-west corner, and the nets alternate both ways.
def write_array(path, die, pitch, pad, layer):
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = max(1, round(width / pitch)), max(1, round(height / pitch))
    with open(path, "w") as out:
        out.write(f"# Bump plan of awg_top on a checkerboard of {columns} x {rows} at about {pitch:g} um\n")
        out.write(f"# Generated by scripts/bump_plan.py from the grid stage's die; do not edit by hand.\n")
        out.write("bump,net,x_um,y_um,layer,pad_um\n")
        for row in range(rows):
            for column in range(columns):
                net = "VDD" if (row + column) % 2 == 0 else "VSS"
                x = die[0] + (column + 0.5) * width / columns
                y = die[1] + (row + 0.5) * height / rows
                out.write(f"B{row}_{column:02d},{net},{x:.3f},{y:.3f},{layer},{pad:.1f}\n")
    print(f"bumps: wrote {path}, {columns} x {rows} bumps {width / columns:.1f} x {height / rows:.1f} um apart")


def bump_table(bumps):
    rows = {}
    for bump in bumps:
        rows.setdefault(round(bump["y"], 3), []).append(bump)
    lines = [
        TABLE_BEGIN,
        "",
        ".. list-table:: Bump positions (um from the die's south-west corner)",
        "   :header-rows: 1",
        "   :widths: 12 44 44",
        "",
        "   * - y",
        "     - VDD at x",
        "     - VSS at x",
    ]
    for y in sorted(rows):
        by_net = {}
        for bump in sorted(rows[y], key=lambda b: b["x"]):
            by_net.setdefault(bump["net"], []).append(f"{bump['x']:.3f}")
        lines.append(f"   * - {y:.3f}")
        lines.append(f"     - {', '.join(by_net.get('VDD', [])) or 'none'}")
        lines.append(f"     - {', '.join(by_net.get('VSS', [])) or 'none'}")
    lines += ["", TABLE_END]
    return "\n".join(lines)


def write_table(path, bumps):
    text = open(path).read()
    if text.count(TABLE_BEGIN) != 1 or text.count(TABLE_END) != 1:
        sys.exit(f"bumps: {path} must hold the table's begin and end lines once each")
    head, rest = text.split(TABLE_BEGIN)
    _, tail = rest.split(TABLE_END)
    with open(path, "w") as out:
        out.write(head + bump_table(bumps) + tail)
    print(f"bumps: wrote the bump table into {path}")


def check_plan(bumps, die):
    names = set()
    for bump in bumps:
        radius = bump["pad"] / 2
        if bump["bump"] in names:
            sys.exit(f"bumps: {bump['bump']} is listed twice")
        names.add(bump["bump"])
        if not (die[0] + radius <= bump["x"] <= die[2] - radius and die[1] + radius <= bump["y"] <= die[3] - radius):
            sys.exit(f"bumps: the pad of {bump['bump']} does not lie inside the die")
    for i, first in enumerate(bumps):
        for second in bumps[i + 1:]:
            gap = math.hypot(first["x"] - second["x"], first["y"] - second["y"])
            if gap < (first["pad"] + second["pad"]) / 2 + 10.0:
                sys.exit(f"bumps: {first['bump']} and {second['bump']} stand {gap:.1f} um apart, "
                         "less than their pads and 10 um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--straps", required=True, help="supply straps of the grid stage (flow/top/supply_straps.tcl)")
    parser.add_argument("--plan")
    parser.add_argument("--pitch", type=float, help="write a checkerboard plan at about this pitch, in um, into --plan")
    parser.add_argument("--pad", type=float, default=20.0, help="pad diameter of a written plan, in um")
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--sources", help="feed points to write")
    parser.add_argument("--note", help="document whose bump table is written again")
    parser.add_argument("--check", help="feed points to hold to the straps, without writing anything")
    args = parser.parse_args()

    die, straps = read_straps(args.straps)

    # Hold committed feed points to the grid
    if args.check:
        check_points(read_sources(args.check), straps, args.check)
        return

    if not args.plan:
        sys.exit("bumps: --plan names the bump plan to read or, with --pitch, to write")
    if args.pitch:
        write_array(args.plan, die, args.pitch, args.pad, "M9")
    bumps = read_plan(args.plan)
    print(f"bumps: read {len(bumps)} bumps from {args.plan}")
    check_plan(bumps, die)

    points = {}
    for bump in bumps:
        points.setdefault(bump["net"], []).extend(feed_points(bump, straps, args.step))
    check_points(points, straps, "the plan")
    if args.sources:
        write_sources(args.sources, args.plan, bumps, points)
    if args.note:
        write_table(args.note, bumps)


if __name__ == "__main__":
    main()
