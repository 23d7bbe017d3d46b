#!/usr/bin/env python3
"""Design description and sign-off configuration of a B0 bench run."""

from __future__ import annotations

import argparse
import json
import sys
import tomllib
from pathlib import Path


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(
        description="Write a design description that runs A1's bench runs on B0's sources at B0's period, "
                    "and the sign-off configuration that runs it against B0's limits.")
    parser.add_argument("design", help="A1 design description, such as designs/awg_partition_a1.json")
    parser.add_argument("out", help="path of the files it writes, without their suffix")
    parser.add_argument("--files", required=True, help="B0 source list, separated by spaces")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period")
    parser.add_argument("--limits", required=True, help="B0 limits file")
    parser.add_argument("--level", required=True, help="sign-off configuration that names the macro models")
    parser.add_argument("--define", action="append", default=[], help="bench define to add")
    parser.add_argument("--swap", action="append", default=[], help="FILE to take in place of the source of its name")
    parser.add_argument("--only", help="keep only the runs whose plusargs hold this text")
    args = parser.parse_args(argv)

    # Read the A1 design
    design = json.loads(Path(args.design).read_text())
    files = args.files.split()
    for name in files:
        if not Path(name).is_file():
            print(f"b0_bench_config: {name} is missing")
            return 1
    if sorted(Path(name).name for name in files) != sorted(Path(name).name for name in design["files"]):
        print(f"b0_bench_config: the B0 list does not hold the same units as {args.design}")
        return 1

    # Put in B0's sources and clocks
    # The AXI clock is the core clock divided by two, as on A0 and A1.
    for swap in args.swap:
        named = [index for index, name in enumerate(files) if Path(name).name == Path(swap).name]
        if len(named) != 1 or not Path(swap).is_file():
            print(f"b0_bench_config: {swap} replaces no source of the list")
            return 1
        files[named[0]] = swap
    design["files"] = files
    core = design["clocks"][0]["period_ns"]
    for clock in design["clocks"]:
        ratio = round(clock["period_ns"] / core)
        clock["period_ns"] = round(ratio * args.period_ns, 6)
        clock["target_ns"] = clock["period_ns"]

    # Give every A1 run the period and nothing else
    period = f"+period_ns={args.period_ns:g}"
    bench = design["bench"]
    bench["plusargs"] = [f"{run} {period}" for run in bench["plusargs"] if args.only is None or args.only in run]
    if not bench["plusargs"]:
        print(f"b0_bench_config: no run of {args.design} holds '{args.only}'")
        return 1
    if args.define:
        bench["defines"] = sorted(set(bench.get("defines") or []) | set(args.define))

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    design_path = out.with_suffix(".json")
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    # Write the configuration
    lines = [f'include = "{args.limits}"', f'design = "{design_path}"']
    for macro in tomllib.loads(Path(args.level).read_text()).get("macro", []):
        if "model" in macro:
            lines += ["", "[[macro]]", f'name = "{macro["name"]}"', f"model = {json.dumps(macro['model'])}"]
    config = out.with_suffix(".toml")
    config.write_text("\n".join(lines) + "\n")
    print(f"b0_bench_config: {config} runs {len(bench['plusargs'])} runs of {bench['top']} at {args.period_ns:g} ns "
          f"from {design_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
