#!/usr/bin/env python3
# Gate-level simulation checks

import argparse
import glob
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time

CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"
MACRO_MODELS = ["rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeram7_64x256.sv"]
FLAVOUR = re.compile(r"^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) ", re.M)


class Failure(Exception):
    pass


def say(message):
    print(f"sim-check: {message}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Scan shift and four-state checks of a level's latest stage.")
    parser.add_argument("--check", required=True, choices=["scan", "xcheck"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--harness", required=True, help="level name in the testbench modules")
    parser.add_argument("--chains", type=int, default=0, help="width of scan_in and scan_out")
    parser.add_argument("--block", action="append", default=[], help="lower level simulated inside")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="simulate FILE in place of the netlist written from LEVEL's database")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    parser.add_argument("--out", help="run folder (build/sim_checks/LEVEL/CHECK)")
    parser.add_argument("--design", help="design description whose files the RTL run reads (designs/LEVEL.json)")
    arguments = parser.parse_args()
    arguments.out = arguments.out or os.path.join("build", "sim_checks", arguments.level, arguments.check)
    arguments.design = arguments.design or os.path.join("designs", f"{arguments.level}.json")
    arguments.given = {}
    for item in arguments.netlist:
        level, _, path = item.partition("=")
        if not path:
            parser.error(f"--netlist {item} is not LEVEL=FILE")
        arguments.given[level] = path
    return arguments


def cell_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = sorted(glob.glob(os.path.join(flow_home, CELL_MODELS)))
    if not models:
        raise Failure(f"no cell models {os.path.join(flow_home, CELL_MODELS)}")
    return models


def run(name, command, log, timeout=None, env=None):
    """Run a command, echo and keep its output, and return its exit code and output."""
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=env, start_new_session=True)
        except OSError as error:
            raise Failure(f"{name} cannot start: {error}")
        timer = None
        if timeout:
            timer = threading.Timer(timeout, lambda: os.killpg(process.pid, signal.SIGKILL))
            timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line)
            print(line, end="", flush=True)
        code = process.wait()
        if timer:
            timer.cancel()
    seconds = time.time() - start
    if timeout and seconds >= timeout:
        raise Failure(f"{name} ran past its limit of {timeout} s")
    say(f"{name}: exit {code} in {seconds:.1f} s, log {log}")
    return code, "".join(lines), seconds


def latest_stage(level):
    databases = sorted(glob.glob(os.path.join("build", level, "[0-9]_*.odb")))
    if not databases:
        raise Failure(f"no stage database in build/{level}")
    return os.path.basename(databases[-1])[:-len(".odb")]


def level_netlist(level, arguments):
    """Write the latest stage netlist of a level, or take the given one."""
    if level in arguments.given:
        netlist = arguments.given[level]
        if not os.path.isfile(netlist):
            raise Failure(f"no netlist {netlist}")
        say(f"{level}: netlist given, {netlist}")
        return netlist
    stage = latest_stage(level)
    netlist = os.path.join(arguments.out, f"{level}_{stage}.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    database = os.path.join("build", level, f"{stage}.odb")
    say(f"{level}: writing the netlist of {database}")
    env = dict(os.environ, DESIGN=level, RESULTS_DIR=os.path.join("build", level), STAGE=stage,
               NETLIST_FILE=netlist)
    command = ["laypnr", "-threads", str(arguments.threads), "-no_splash", "-exit", "flow/common/write_netlist.tcl"]

    # Refuse a database that the flow rewrote while it was read, since the flow may run alongside
    before = os.stat(database)
    code, _, _ = run("netlist", command, os.path.join(arguments.out, f"{level}_netlist.log"), env=env)
    after = os.stat(database)
    if (before.st_mtime_ns, before.st_size) != (after.st_mtime_ns, after.st_size):
        raise Failure(f"{database} changed while its netlist was written")
    if code != 0 or not os.path.isfile(netlist):
        raise Failure(f"the netlist of {database} was not written")
    return netlist


def model_copy(netlist, arguments):
    """Copy a netlist with every cell named by its R twin."""
    # The kit models only the R flavour, and each L and SL cell has the function of its R twin.
    with open(netlist) as handle:
        text = handle.read()
    text, count = FLAVOUR.subn(r"\1R ", text)
    copy = os.path.join(arguments.out, os.path.basename(netlist)[:-len(".v")] + "_models.v")
    with open(copy, "w") as handle:
        handle.write(text)
    say(f"{os.path.basename(netlist)}: {count} L and SL cells named by their R twins in {copy}")
    return copy


def simulate(name, sources, top, plusargs, arguments, models, verdict):
    """Compile and run one testbench, and hold it to its exit code and verdict line."""
    command = ["poppy", "sim", "--threads", str(arguments.threads), "--build-threads", str(arguments.threads),
               "--seed", str(arguments.seed), "--timescale", "1ns/1ps"]

    # Turn off the specify blocks, so that every cell is a zero-delay gate. Poppy settles a
    # zero-delay clock path (30 inverters were tried) before the flops behind it sample, so a clock
    # tree does not race the chains. Another simulator may need a delay on the flop outputs.
    command += ["-nospecify"]
    for model in models:
        command += ["-v", model]
    command += MACRO_MODELS + sources + ["--top", top] + plusargs
    code, output, seconds = run(name, command, os.path.join(arguments.out, f"{name}.log"), timeout=arguments.timeout)
    passed = code == 0 and re.search(rf"^{verdict}: PASS", output, re.M) is not None
    return passed, seconds


def rtl_files(design):
    if not os.path.isfile(design):
        raise Failure(f"no design description {design}")
    with open(design) as handle:
        return json.load(handle)["files"]


def main():
    arguments = parse_arguments()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    say(f"{arguments.level}: {arguments.check} in {arguments.out}, {arguments.threads} threads, seed {arguments.seed}")
    models = cell_models()

    # Write the netlists and their simulation copies, the level's own first
    netlists = [level_netlist(level, arguments) for level in [arguments.level] + arguments.block]
    copies = [model_copy(netlist, arguments) for netlist in netlists]

    results = []
    if arguments.check == "scan":
        # Trace the chains and shift a pattern through all of them
        table = os.path.join(arguments.out, "scan_chains.txt")
        if os.path.exists(table):
            os.remove(table)
        command = [sys.executable, "tb/scan_chains.py", "--top", arguments.level, "--chains", str(arguments.chains),
                   "--table", table] + netlists
        code, _, _ = run("trace", command, os.path.join(arguments.out, "trace.log"))
        if code != 0 or not os.path.isfile(table):
            raise Failure("the scan chains do not trace")
        results.append(("scan shift", *simulate("scan_shift", copies + ["tb/scan_shift_tb.sv"],
                                                f"scan_shift_{arguments.harness}_tb",
                                                [f"+chains={table}", f"+seed={arguments.seed}"],
                                                arguments, models, "scan-shift")))
    else:
        # Run the RTL and then the netlist from an unknown start
        results.append(("RTL from X", *simulate("four_state_rtl", rtl_files(arguments.design) + ["tb/four_state_tb.sv"],
                                                f"four_state_{arguments.harness}_tb", [], arguments, models, "four-state")))
        results.append(("netlist from X", *simulate("four_state_netlist", copies + ["tb/four_state_tb.sv"],
                                                    f"four_state_{arguments.harness}_tb", [], arguments, models, "four-state")))

    total = time.time() - start
    for name, passed, seconds in results:
        say(f"{arguments.level}: {name}: {'pass' if passed else 'FAIL'} in {seconds:.1f} s")
    if all(passed for _, passed, _ in results):
        say(f"PASS {arguments.level} {arguments.check} in {total:.0f} s")
        return 0
    say(f"FAIL {arguments.level} {arguments.check} in {total:.0f} s")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
