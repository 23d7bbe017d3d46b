#!/usr/bin/env python3
"""Sign-off configuration of a testbench variant."""

from __future__ import annotations

import argparse
import json
import shlex
import sys
import tomllib
from pathlib import Path


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(
        description="Write a design description, a sign-off configuration that runs its bench and a "
                    "source list, for example with the core probes or with other plusargs.")
    parser.add_argument("design", help="design description to start from, such as designs/awg_top.json")
    parser.add_argument("out", help="path of the files it writes, without their suffix, such as build/tb_work/config/top")
    parser.add_argument("--define", action="append", default=[], help="bench define to add")
    parser.add_argument("--rtl", help="folder that holds the design's RTL files instead")
    parser.add_argument("--plusargs", action="append", default=[], help="a run's plusargs, replacing the design's runs")
    parser.add_argument("--plusargs-file", help="file with one run's plusargs a line, replacing the design's runs")
    args = parser.parse_args(argv)

    # Read the design and its runs
    design_path = Path(args.design)
    design = json.loads(design_path.read_text())
    runs = list(args.plusargs)
    if args.plusargs_file:
        lines = Path(args.plusargs_file).read_text().splitlines()
        runs += [line.strip() for line in lines if line.strip() and not line.startswith("#")]
        if not runs:
            print(f"bench_config: {args.plusargs_file} holds no run")
            return 1
    for run in runs:
        if not all(word.startswith("+") for word in shlex.split(run)):
            print(f"bench_config: '{run}' is not a list of plusargs")
            return 1

    # Write the variant, or take the design as it is
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    if args.define or runs or args.rtl:
        if args.rtl:
            design["files"] = [str(Path(args.rtl) / Path(name).name) for name in design["files"]]
        bench = design["bench"]
        bench["defines"] = sorted(set(bench.get("defines") or []) | set(args.define))
        if runs:
            bench["plusargs"] = runs
        design_path = out.with_suffix(".json")
        design_path.write_text(json.dumps(design, indent=2) + "\n")

    # Write the configuration
    # The bench check reads the design, the kind and kit from the limits file, and the simulation
    # models of the macros from the level's own configuration.
    limits = Path("signoff") / f"{design['top']}.limits.toml"
    level = Path("signoff") / f"{design['top']}.toml"
    if not limits.exists() or not level.exists():
        print(f"bench_config: no {limits} or {level}")
        return 1
    lines = [f'include = "{limits}"', f'design = "{design_path}"']
    for macro in tomllib.loads(level.read_text()).get("macro", []):
        if "model" in macro:
            lines += ["", "[[macro]]", f'name = "{macro["name"]}"', f"model = {json.dumps(macro['model'])}"]
    config = out.with_suffix(".toml")
    config.write_text("\n".join(lines) + "\n")

    # Write the source list for other simulators
    defines = [f"+define+{name}" for name in design["bench"].get("defines") or []]
    out.with_suffix(".f").write_text("\n".join(defines + design["files"] + design["bench"]["files"]) + "\n")
    print(f"bench_config: {config} runs {len(design['bench']['plusargs'])} runs of {design['bench']['top']} "
          f"from {design_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
