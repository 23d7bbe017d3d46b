#!/usr/bin/env python3
# Layout equivalence run

import argparse
import glob
import json
import os
import re
import shutil
import signal
import string
import subprocess
import sys
import time

TOOLS_DIR = os.path.dirname(os.path.abspath(__file__))
JOB_TEMPLATE = os.path.join(TOOLS_DIR, "equiv_job.yaml.in")

# Findings of the reference that change what a pass means
NOTABLE_FINDINGS = ("x", "z", "undriven", "latch", "async", "full_case", "parallel_case", "init")


class Failure(Exception):
    pass


def say(message):
    print(f"equiv: {message}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove a level's latest layout netlist equal to its RTL.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", help="top RTL file; its folder is the unit library")
    parser.add_argument("--sources", help="whole RTL source list, separated by spaces, in place of --rtl")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan-out", action="append", default=[], help="output that the RTL ties low")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--results", help="stage folder of the level (build/DESIGN)")
    parser.add_argument("--out", help="run folder (build/equiv/DESIGN)")
    parser.add_argument("--netlist", help="prove this netlist in place of one written from the database")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=300, help="wall-clock budget of the proof in seconds")
    arguments = parser.parse_args()
    if bool(arguments.rtl) == bool(arguments.sources):
        parser.error("give either --rtl or --sources")
    arguments.results = arguments.results or os.path.join("build", arguments.design)
    arguments.out = arguments.out or os.path.join("build", "equiv", arguments.design)
    return arguments


def library_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    names = []
    for flavour in ("RVT", "LVT", "SLVT"):
        names.append(f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
        names.append(f"asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz")
        for group in ("AO", "OA", "SIMPLE"):
            names.append(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_211120.lib.gz")
    names += ["fakeram_256x128.lib", "fakeram7_64x256.lib"]

    # Resolve every path, because the checker refuses one through a symbolic link
    paths = [os.path.realpath(os.path.join(lib_dir, name)) for name in names]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing libraries: {' '.join(missing)}")
    return paths


def run(step, command, cwd=None, timeout=None, output=None):
    say(f"{step}: {' '.join(command)}")
    start = time.time()
    handle = open(output, "w") if output else None
    process = subprocess.Popen(command, cwd=cwd, stdout=handle or None, stderr=subprocess.STDOUT,
                               start_new_session=True)
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise Failure(f"{step}: no end after {timeout} s")
    finally:
        if handle:
            handle.close()
    seconds = time.time() - start
    say(f"{step}: exit {code} in {seconds:.1f} s")
    return code, seconds


def latest_stage(results):
    databases = sorted(glob.glob(os.path.join(results, "[0-9]_*.odb")))
    if not databases:
        raise Failure(f"no stage database in {results}")
    return databases[-1]


def write_netlist(database, netlist, run_dir, threads):
    # Leave out masters without signal pins (taps, fill, decaps), which no library models
    script = os.path.join(run_dir, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"""# Stage netlist for equivalence

read_db {database}

# Find the physical-only masters
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}

# Count the instances that are left out
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] getName] in $physical}} {{
    incr left_out
  }}
}}
puts "netlist: $left_out physical-only instances left out"

# Write the netlist
if {{[llength $physical] > 0}} {{
  write_verilog -remove_cells $physical {netlist}
}} else {{
  write_verilog {netlist}
}}
""")
    if os.path.exists(netlist):
        os.remove(netlist)
    code, seconds = run("netlist", ["laypnr", "-threads", str(threads), "-no_splash", "-exit", script])
    if code != 0 or not os.path.isfile(netlist):
        raise Failure(f"the netlist of {database} was not written")
    return seconds


def remove_scan_outputs(source, target, design, ports):
    with open(source) as handle:
        text = handle.read()

    # Take the ports off the module header
    header = re.search(r"^module\s+" + re.escape(design) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise Failure(f"{source} has no module {design}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise Failure(f"{source} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Keep each port as a wire, so that the chain ends stay driven and nothing dangles
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r";",
                              r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
        if count != 1:
            raise Failure(f"{source} declares no output {port}")
    with open(target, "w") as handle:
        handle.write(text)


def check_findings(findings, ports):
    if not os.path.isfile(findings):
        raise Failure(f"no findings file {findings}")
    kinds = {}
    removed = set()
    with open(findings) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kinds[words[0]] = kinds.get(words[0], 0) + 1
            match = re.match(r"warning the output (\S+) is left out", line)
            if match:
                removed.add(match.group(1))
            if words[0] == "stop":
                raise Failure(f"the reference was stopped: {line.strip()}")
    for port in ports:
        if port not in removed:
            raise Failure(f"the reference kept the port {port}")
    notable = {kind: kinds[kind] for kind in NOTABLE_FINDINGS if kind in kinds}
    say(f"reference findings: {notable or 'none that the proof depends on'}")


def copy_stages(stages, target, boxes):
    if not os.path.isdir(stages):
        raise Failure(f"no synthesis stages in {stages}")
    shutil.copytree(stages, target)

    # Declare the black boxes in every stage copy
    # The stages instantiate the boxes without declaring them, and the checker then reads none of them.
    with open(boxes) as handle:
        declarations = handle.read()
    if "module" not in declarations:
        return
    for stage in glob.glob(os.path.join(target, "*.v")):
        with open(stage, "a") as handle:
            handle.write("\n" + declarations)


def write_job(path, design, libraries, clocks, budget, threads):
    with open(JOB_TEMPLATE) as handle:
        template = string.Template(handle.read())
    job = template.substitute(
        design=design,
        libraries=", ".join(f"'{library}'" for library in libraries),
        clocks=", ".join(f"'{clock}'" for clock in clocks),
        control_rule="on" if len(clocks) == 1 else "off",
        budget=budget,
        threads=threads,
    )
    with open(path, "w") as handle:
        handle.write(job)


def main():
    arguments = parse_arguments()
    start = time.time()
    design = arguments.design
    run_dir = os.path.realpath(arguments.out)
    inputs = os.path.join(run_dir, "in")
    os.makedirs(run_dir, exist_ok=True)
    for stale in ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out"):
        if os.path.exists(os.path.join(run_dir, stale)):
            os.remove(os.path.join(run_dir, stale))
    if os.path.isdir(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)
    say(f"{design}: run folder {run_dir}")
    libraries = library_files()

    # Write the netlist of the latest stage
    if arguments.netlist:
        netlist = os.path.realpath(arguments.netlist)
        if not os.path.isfile(netlist):
            raise Failure(f"no netlist {netlist}")
        say(f"netlist: given {netlist}")
    else:
        database = latest_stage(arguments.results)
        stage = os.path.basename(database)[:-len(".odb")]
        netlist = os.path.join(run_dir, f"{stage}.v")
        say(f"netlist: latest stage {database}")
        write_netlist(os.path.realpath(database), netlist, run_dir, arguments.threads)
    remove_scan_outputs(netlist, os.path.join(inputs, "net.v"), design, arguments.scan_out)

    # Build the reference from the RTL
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "ref.findings")
    command = ["gatesyn", "ref", "--top", design, "--threads", str(arguments.threads)]
    for library in libraries:
        command += ["--lib", library]
    if arguments.rtl:
        command += ["-y", os.path.dirname(arguments.rtl) or "."]
        sources = [arguments.rtl]
    else:
        sources = arguments.sources.split()
        missing = [source for source in sources if not os.path.isfile(source)]
        if missing:
            raise Failure(f"missing sources: {' '.join(missing)}")
    for box in arguments.blackbox:
        command += ["--blackbox", box]
    for port in arguments.scan_out:
        command += ["--remove-port", port]
    command += ["--findings", findings, "-o", reference] + sources
    code, _ = run("reference", command)
    if code != 0 or not os.path.isfile(reference) or not os.path.isfile(reference + ".boxes"):
        raise Failure("the reference was not written")
    check_findings(findings, arguments.scan_out)

    # Take the hints from the synthesis stages
    copy_stages(os.path.join(arguments.results, "1_synth_stages"), os.path.join(inputs, "stages"),
                reference + ".boxes")

    # Prove the netlist
    # The checker runs in the real folder, because it refuses paths through links, and its
    # budget ends the search first. The hard limit here only catches a hang.
    job = os.path.join(run_dir, "job.yaml")
    write_job(job, design, libraries, arguments.clock, arguments.budget, arguments.threads)
    code, seconds = run("proof", ["eqcheck", "--config", "job.yaml"], cwd=run_dir,
                        timeout=arguments.budget + 60, output=os.path.join(run_dir, "eqcheck.out"))
    with open(os.path.join(run_dir, "eqcheck.out")) as handle:
        verdicts = [line.strip() for line in handle if "Verdict:" in line or line.startswith("eqcheck:")]
    for line in verdicts[-4:]:
        say(line)

    # Read the report
    report_path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(report_path):
        raise Failure(f"no report from the proof (exit {code})")
    with open(report_path) as handle:
        report = json.load(handle)
    counted = report.get("counted", {})
    say(f"compared {counted.get('outputs_compared')} outputs and {counted.get('box_pins_compared')} box pins, "
        f"registers {counted.get('stores')}")
    say(f"hints: {str(report.get('hints'))[:160]}")
    verdict = report.get("verdict")
    total = time.time() - start
    if report.get("why"):
        say(f"why: {report['why']}")
    if code != 0 or verdict != "EQUIVALENT" or report.get("exit_code") != 0:
        say(f"{design}: FAIL, verdict {verdict}, exit {code}, proof {seconds:.0f} s, total {total:.0f} s")
        return code or 1
    say(f"{design}: pass, proof {seconds:.0f} s, total {total:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"FAIL: {failure}")
        sys.exit(1)
