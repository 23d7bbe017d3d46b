#!/usr/bin/env python3
# Clock arrival across both levels against its limits

import argparse
import sys

# Limits of the specification, in ps, by corner
PORT_WINDOW = {"ss": 30.0, "ff": 30.0}
LEVEL_OFFSET = {"ss": 20.0, "ff": 20.0}
SKEW = {"ss": 150.0, "ff": 100.0}
INSERTION = {"ss": 800.0}
CORNERS = ("ss", "ff")

# Groups that are no partition copy
LEVEL_GROUPS = ("top", "partitions", "all", "srams")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def read_results(paths):
    """Return {corner: {"copies": N, "clocks": {clock: {"groups": {...}, "ports": [...]}}}}."""
    corners = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        corner = None
        with handle:
            for count, line in enumerate(handle, 1):
                where = f"{path}:{count}"
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "corner" and len(words) == 2:
                    if corner is not None:
                        raise Unreadable(f"{where}: corner {words[1]} starts before corner {corner} ends")
                    corner = words[1]
                    if corner in corners:
                        raise Unreadable(f"{where}: corner {corner} given twice")
                    corners[corner] = {"copies": None, "clocks": {}, "ended": False}
                    clock = None
                    continue
                if corner is None:
                    raise Unreadable(f"{where}: '{line.strip()}' stands outside a corner")
                section = corners[corner]
                if key == "copies" and len(words) == 2:
                    section["copies"] = int(number(words[1], where))
                elif key == "clock" and len(words) == 6 and words[2] == "sources" and words[4] == "period_ps":
                    clock = words[1]
                    if clock in section["clocks"]:
                        raise Unreadable(f"{where}: clock {clock} given twice in corner {corner}")
                    section["clocks"][clock] = {"sources": words[3], "period": number(words[5], where),
                                                "groups": {}, "ports": []}
                elif (key == "group" and len(words) == 11 and words[3] == "count" and words[5] == "mean_ps"
                      and words[7] == "min_ps" and words[9] == "max_ps"):
                    if words[1] != clock:
                        raise Unreadable(f"{where}: group of {words[1]} under clock {clock}")
                    figures = {"count": int(number(words[4], where)), "mean": number(words[6], where),
                               "min": number(words[8], where), "max": number(words[10], where)}
                    if figures["count"] < 1 or not figures["min"] <= figures["mean"] <= figures["max"]:
                        raise Unreadable(f"{where}: group {words[2]} has no registers or a mean outside its range")
                    section["clocks"][clock]["groups"][words[2]] = figures
                elif key == "port" and len(words) == 7 and words[3] == "arrival_ps" and words[5] == "offset_ps":
                    if words[1] != clock:
                        raise Unreadable(f"{where}: port register of {words[1]} under clock {clock}")
                    section["clocks"][clock]["ports"].append(
                        (words[2], number(words[4], where), number(words[6], where)))
                elif key == "end" and len(words) == 1:
                    section["ended"] = True
                    corner = None
                else:
                    raise Unreadable(f"{where}: cannot read '{line.strip()}'")
        if corner is not None:
            raise Unreadable(f"{path}: corner {corner} has no end line")
    return corners


def check_sections(corners):
    """Raise Unreadable where a corner lacks a section that the limits need."""
    for corner in CORNERS:
        if corner not in corners:
            raise Unreadable(f"corner {corner} is missing")
    extra = set(corners) - set(CORNERS)
    if extra:
        raise Unreadable(f"corners {sorted(extra)} are not corners of the limits")
    names = {corner: sorted(corners[corner]["clocks"]) for corner in CORNERS}
    if not names[CORNERS[0]]:
        raise Unreadable(f"corner {CORNERS[0]} lists no clock")
    if any(names[corner] != names[CORNERS[0]] for corner in CORNERS):
        raise Unreadable(f"the corners list different clocks: {names}")
    for corner in CORNERS:
        section = corners[corner]
        if section["copies"] is None or section["copies"] < 1:
            raise Unreadable(f"corner {corner} names no partition copy")
        leaves = 0
        ports = 0
        for clock, data in section["clocks"].items():
            groups = data["groups"]
            for group in ("top", "all"):
                if group not in groups:
                    raise Unreadable(f"corner {corner} clock {clock} has no group {group}")
            copies = {name: figures for name, figures in groups.items() if name not in LEVEL_GROUPS}
            if copies and "partitions" not in groups:
                raise Unreadable(f"corner {corner} clock {clock} has copies but no group partitions")
            if len(copies) > section["copies"]:
                raise Unreadable(f"corner {corner} clock {clock} has {len(copies)} copies of {section['copies']}")
            in_copies = sum(figures["count"] for figures in copies.values())
            in_partitions = groups["partitions"]["count"] if "partitions" in groups else 0
            if in_copies != in_partitions or groups["top"]["count"] + in_partitions != groups["all"]["count"]:
                raise Unreadable(f"corner {corner} clock {clock}: the register counts of its groups do not add up")
            leaves += in_partitions
            mean = groups["top"]["mean"]
            for register, arrival, offset in data["ports"]:
                if abs(arrival - mean - offset) > 0.02:
                    raise Unreadable(f"corner {corner} clock {clock}: port register {register} has an offset "
                                     f"{offset:+.2f} ps that its arrival does not give")
            ports += len(data["ports"])
        if not leaves:
            raise Unreadable(f"corner {corner} has no partition registers")
        if not ports:
            raise Unreadable(f"corner {corner} has no port registers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+")
    arguments = parser.parse_args()

    try:
        corners = read_results(arguments.results)
        check_sections(corners)
    except (Unreadable, ValueError) as error:
        print(f"clock levels: FAIL, {error}")
        return 1

    failures = 0

    def verdict(ok, name, text):
        nonlocal failures
        print(f"  {'pass' if ok else 'FAIL'}  {name}: {text}")
        if not ok:
            failures += 1

    for corner in CORNERS:
        section = corners[corner]
        clocks = section["clocks"]
        leaf_count = 0
        leaf_total = 0.0
        for data in clocks.values():
            if "partitions" in data["groups"]:
                leaf_count += data["groups"]["partitions"]["count"]
                leaf_total += data["groups"]["partitions"]["count"] * data["groups"]["partitions"]["mean"]
        leaf_mean = leaf_total / leaf_count

        print(f"corner {corner}, partition leaves' mean {leaf_mean:.1f} ps")
        print(f"  {'clock':8} {'group':14} {'count':>6} {'mean':>8} {'min':>8} {'max':>8} {'max-min':>8}")
        for clock, data in clocks.items():
            for group, figures in data["groups"].items():
                print(f"  {clock:8} {group:14} {figures['count']:6d} {figures['mean']:8.1f} {figures['min']:8.1f} "
                      f"{figures['max']:8.1f} {figures['max'] - figures['min']:8.1f}")

        for clock, data in clocks.items():
            groups = data["groups"]
            offset = groups["top"]["mean"] - leaf_mean
            verdict(abs(offset) <= LEVEL_OFFSET[corner], f"{clock} {corner} levels",
                    f"top registers' mean {groups['top']['mean']:.1f} ps, {offset:+.1f} ps from the partition "
                    f"leaves' mean (at most {LEVEL_OFFSET[corner]:.0f})")
            if data["ports"]:
                worst = max(data["ports"], key=lambda port: abs(port[2]))
                low = min(port[2] for port in data["ports"])
                high = max(port[2] for port in data["ports"])
                verdict(abs(worst[2]) <= PORT_WINDOW[corner], f"{clock} {corner} port registers",
                        f"{len(data['ports'])} from {low:+.1f} to {high:+.1f} ps of the top's mean, worst {worst[0]} "
                        f"(at most {PORT_WINDOW[corner]:.0f})")
            skew = groups["all"]["max"] - groups["all"]["min"]
            verdict(skew <= SKEW[corner], f"{clock} {corner} skew",
                    f"{skew:.1f} ps over {groups['all']['count']} registers of both levels, "
                    f"{groups['all']['min']:.1f} to {groups['all']['max']:.1f} ps (at most {SKEW[corner]:.0f})")
            latest = max(figures["max"] for name, figures in groups.items() if name in ("all", "srams"))
            if corner in INSERTION:
                verdict(latest <= INSERTION[corner], f"{clock} {corner} insertion",
                        f"latest register or SRAM clock pin at {latest:.1f} ps (at most {INSERTION[corner]:.0f})")
            else:
                print(f"  info  {clock} {corner} insertion: latest register or SRAM clock pin at {latest:.1f} ps")

    print(f"clock levels: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
