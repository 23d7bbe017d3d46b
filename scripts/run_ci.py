#!/usr/bin/env python3
# Continuous integration steps

import os
import subprocess
import sys
import threading
import time

# Each step is a name, a shell command run from the repository root, and the steps whose results
# it reads. A step starts once all of those have passed, and at most CI_JOBS steps run at once,
# the longest chain first. A step that fails does not stop the steps that do not read it, because
# their verdicts are still worth reading, but the run as a whole then fails, and a step whose
# inputs failed fails too without running. Each level runs its flow at full size through detailed
# routing to GDS. The early sign-off reads the placed layout, and the checks of netlists read each
# level's last stage. The top's function checks follow its flow, because its sign-off
# configuration names the layout files and partition views that the flow writes. The A1 RTL is
# written once before the steps that read it, so that no two steps write it at the same time.
# B0's top is built on the views of B0's partition, so it follows that flow, and its function
# checks follow its own flow for the same reason as A0's. B0's partition is placed in a step of its
# own, so that its early sign-off does not wait for routing.
STEPS = [
    ("partition flow", "make partition partition-gds", []),
    ("B0 partition placement", "make b0-partition-def", []),
    ("B0 partition flow", "make b0-partition-gds", ["B0 partition placement"]),
    ("top flow", "make top top-gds top-handoff", ["partition flow"]),
    ("B0 top flow", "make b0-top-views b0-top-check b0-top-gds", ["B0 partition flow"]),
    ("top function", "signoff run signoff/awg_top.toml --only lock,design,bench,mutants,coverage --out build/ci/awg_top_function", ["top flow"]),
    ("partition function", "signoff run signoff/awg_partition.toml --only lock,design,bench,mutants,coverage --out build/ci/awg_partition_function", []),
    ("B0 top function", "signoff run signoff/awg_top_b0.toml --only lock,design,bench --out build/ci/awg_top_b0_function", ["B0 top flow"]),
    ("B0 partition function", "signoff run signoff/awg_partition_b0.toml --only lock,design,bench --out build/ci/awg_partition_b0_function", []),
    ("A1 RTL", "make a1-rtl", []),
    ("DR-5 assertion", "make dr5-bad dr5-bench", []),
    ("A1 benches", "make a1-bench a1-bad", ["A1 RTL"]),
    ("partition early sign-off", "make partition-early", ["partition flow"]),
    ("partition equivalence", "make partition-equiv", ["partition flow"]),
    ("partition scan shift", "make partition-scan-sim", ["partition flow"]),
    ("partition four-state", "make partition-xcheck", ["partition flow"]),
    ("top early sign-off", "make top-early", ["top flow"]),
    ("top equivalence", "make top-equiv", ["top flow"]),
    ("top scan shift", "make top-scan-sim", ["top flow"]),
    ("top four-state", "make top-xcheck", ["top flow"]),
    ("flat timing", "make flat-timing", ["top flow"]),
    ("clock across levels", "make clock-levels", ["top flow"]),
    ("spare coverage", "make spare-coverage", ["top flow"]),
    ("A1 trial", "make a1-trial", ["top flow"]),
    ("A1 stages", "make partition-a1 top-a1 partition-a1-equiv top-a1-equiv xor-a1 a1-spare-coverage", ["A1 trial", "A1 RTL"]),
    ("flow results", "make flow-results", ["top flow"]),
    ("B0 partition early sign-off", "make b0-partition-early", ["B0 partition placement"]),
    ("B0 top early sign-off", "make b0-top-early", ["B0 top flow"]),
    ("B0 flow results", "make b0-flow-results", ["B0 top flow"]),
    ("bump plan", "make bump-plan-check", ["top flow"]),
    ("B0 bump plan", "make b0-bump-plan-check", ["B0 top flow"]),
    ("hand-off constraints", "make handoff-sdc-check", ["A1 stages"]),
    ("B0 partition equivalence", "make b0-partition-equiv", ["B0 partition flow"]),
    ("B0 partition scan shift", "make b0-partition-scan-sim", ["B0 partition flow"]),
    ("B0 partition four-state", "make b0-partition-xcheck", ["B0 partition flow"]),
    ("B0 top equivalence", "make b0-top-equiv", ["B0 top flow"]),
    ("B0 top scan shift", "make b0-top-scan-sim", ["B0 top flow"]),
    ("B0 top four-state", "make b0-top-xcheck", ["B0 top flow"]),
    ("B0 flat timing", "make b0-flat-timing", ["B0 top flow"]),
    ("B0 clock across levels", "make b0-clock-levels", ["B0 top flow"]),
    ("B0 spare coverage", "make b0-spare-coverage", ["B0 top flow"]),
    ("B0 hand-off constraints", "make b0-handoff-sdc-check", ["B0 top flow"]),
    ("B0 benches", "make b0-bench", []),
]
JOBS = int(os.environ.get("CI_JOBS", "4"))


def run_step(name, command, results, lock):
    log = os.path.join("build/ci", name.replace(" ", "_") + ".log")
    with lock:
        print(f"ci: {name}: {command}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log) as handle:
        tail = handle.read().splitlines()[-12:]
    verdict = "pass" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
    with lock:
        for line in tail:
            print(f"    {line}")
        print(f"ci: {name}: {verdict} in {seconds:.0f} s, log {log}", flush=True)
        results[name] = result.returncode == 0


def main():
    names = [name for name, _, _ in STEPS]
    needs = {name: deps for name, _, deps in STEPS}
    for name, deps in needs.items():
        for dep in deps:
            if dep not in needs or names.index(dep) > names.index(name):
                print(f"ci: step {name} reads {dep}, which is not an earlier step")
                return 2
    only = set(sys.argv[1:])
    unknown = only - set(names)
    if unknown:
        print(f"ci: unknown step {sorted(unknown)}")
        return 2
    if JOBS < 1:
        print(f"ci: CI_JOBS must be at least 1, not {JOBS}")
        return 2
    os.makedirs("build/ci", exist_ok=True)
    # With steps named, those run alone and their inputs are taken as built.
    waiting = [step for step in STEPS if not only or step[0] in only]
    selected = {step[0] for step in waiting}
    results, running, lock = {}, {}, threading.Lock()
    begin = time.time()
    while waiting or running:
        for name in [name for name, thread in running.items() if not thread.is_alive()]:
            running.pop(name).join()
        for step in list(waiting):
            name, command, deps = step
            deps = [dep for dep in deps if dep in selected]
            if any(dep in results and not results[dep] for dep in deps):
                waiting.remove(step)
                with lock:
                    print(f"ci: {name}: FAIL, not run because a step that it reads failed", flush=True)
                    results[name] = False
                continue
            if len(running) >= JOBS or not all(results.get(dep) for dep in deps):
                continue
            waiting.remove(step)
            thread = threading.Thread(target=run_step, args=(name, command, results, lock))
            running[name] = thread
            thread.start()
        time.sleep(1)
    passed = [name for name in names if results.get(name)]
    failed = [name for name in names if name in results and not results[name]]
    for name in failed:
        print(f"ci: failed: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed in {time.time() - begin:.0f} s")
    return 0 if not failed and len(passed) == len(selected) else 1


if __name__ == "__main__":
    sys.exit(main())
