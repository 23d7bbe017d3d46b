#!/usr/bin/env python3
# Hand-off constraints against the project's

import argparse
import fnmatch
import math
import os
import re
import sys


class Unreadable(Exception):
    pass


def read_slack(path):
    """Return the header, {port: (direction, setup, hold)} and {(from, to): (setup, hold)} of one slack file."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    header = None
    ports = {}
    pairs = {}
    ended = False
    with handle:
        for count, line in enumerate(handle, 1):
            where = f"{path}:{count}"
            words = line.split()
            if ended:
                raise Unreadable(f"{where}: text after the end line")
            if count == 1:
                if not line.startswith("# "):
                    raise Unreadable(f"{where}: no header line")
                header = line[2:].strip()
                continue
            if line.startswith("#"):
                continue
            if words and words[0] == "end":
                if len(words) != 3 or not all(word.isdigit() for word in words[1:]) \
                        or (int(words[1]), int(words[2])) != (len(ports), len(pairs)):
                    raise Unreadable(f"{where}: end line does not count the {len(ports)} ports "
                                     f"and {len(pairs)} clock pairs")
                ended = True
                continue
            if len(words) == 5 and words[0] == "clocks":
                key, values = (words[1], words[2]), words[3:]
                table = pairs
            elif len(words) == 4 and words[0] in ("input", "output"):
                key, values = words[1], words[2:]
                table = ports
            else:
                raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
            try:
                setup, hold = float(values[0]), float(values[1])
            except ValueError:
                raise Unreadable(f"{where}: slack is not a number")
            if math.isnan(setup) or math.isnan(hold):
                raise Unreadable(f"{where}: slack is not a number")
            if key in table:
                raise Unreadable(f"{where}: {' '.join(words[:-2])} listed twice")
            table[key] = (setup, hold) if table is pairs else (words[0], setup, hold)
    if header is None:
        raise Unreadable(f"{path}: empty")
    if not ended:
        raise Unreadable(f"{path}: has no end line")
    if not ports:
        raise Unreadable(f"{path}: lists no port")
    if not pairs:
        raise Unreadable(f"{path}: lists no clock pair")
    return header, ports, pairs


# SDC words: a bracketed command, a braced list or a plain word
WORD = re.compile(r"\[[^\[\]]*(?:\{[^{}]*\}[^\[\]]*)*\]|\{[^{}]*\}|\S+")
OBJECTS = re.compile(r"^\[get_(\w+)\s+(?:\{([^{}]*)\}|([^\s\]]+))\s*\]$")
EDGES = ("rise", "fall")


def objects(word, where):
    """Return the names that a word stands for, from [get_KIND {names}], {names} or a plain name."""
    match = OBJECTS.match(word)
    if match:
        return (match.group(2) if match.group(2) is not None else match.group(3)).split()
    if word.startswith("["):
        raise Unreadable(f"{where}: cannot read the objects of '{word}'")
    return word.strip("{}").split()


def number(word, where):
    try:
        value = float(word)
    except ValueError:
        raise Unreadable(f"{where}: '{word}' is not a number")
    if math.isnan(value):
        raise Unreadable(f"{where}: '{word}' is not a number")
    return value


def options(words, valued, where):
    """Split words into {option: value or True} and the remaining positional words."""
    found = {}
    rest = []
    index = 0
    while index < len(words):
        word = words[index]
        if word.startswith("-") and not re.match(r"^-[0-9.]", word):
            if word in valued:
                if index + 1 >= len(words):
                    raise Unreadable(f"{where}: {word} has no value")
                found[word] = words[index + 1]
                index += 2
                continue
            found[word] = True
        else:
            rest.append(word)
        index += 1
    return found, rest


def read_sdc(path):
    """Return the clocks, uncertainty, derates, port delays and other lines of a written SDC file."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    clocks = []
    own = {}
    between = {}
    derates = {}
    delays = {}
    other = []
    with handle:
        text = handle.read()
    lines = text.replace("\\\n", " ").splitlines()
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = WORD.findall(line)
        if re.sub(r"\s+", "", "".join(words)) != re.sub(r"\s+", "", line):
            raise Unreadable(f"{where}: cannot split '{line}'")
        command = words[0]
        if command == "create_clock":
            found, _ = options(words[1:], ("-name", "-period", "-waveform"), where)
            if "-name" not in found:
                raise Unreadable(f"{where}: clock without a name")
            clocks.append(found["-name"])
            other.append(line)
        elif command == "set_clock_uncertainty":
            edge_options = ("-from", "-rise_from", "-fall_from", "-to", "-rise_to", "-fall_to")
            found, rest = options(words[1:], edge_options, where)
            unknown = set(found) - set(edge_options) - {"-setup", "-hold"}
            if unknown:
                raise Unreadable(f"{where}: cannot read {sorted(unknown)[0]} in '{line}'")
            checks = [check for check in ("setup", "hold") if f"-{check}" in found] or ["setup", "hold"]
            if not any(option in found for option in edge_options):
                if len(rest) != 2:
                    raise Unreadable(f"{where}: cannot read the uncertainty of '{line}'")
                for name in objects(rest[1], where):
                    for check in checks:
                        own[(name, check)] = number(rest[0], where)
                continue
            if len(rest) != 1:
                raise Unreadable(f"{where}: cannot read the uncertainty of '{line}'")
            sources = [(name, edge) for option, edges in (("-from", EDGES), ("-rise_from", ("rise",)),
                                                          ("-fall_from", ("fall",)))
                       if option in found for name in objects(found[option], where) for edge in edges]
            targets = [(name, edge) for option, edges in (("-to", EDGES), ("-rise_to", ("rise",)),
                                                         ("-fall_to", ("fall",)))
                       if option in found for name in objects(found[option], where) for edge in edges]
            if not sources or not targets:
                raise Unreadable(f"{where}: uncertainty between clocks needs both ends")
            for source in sources:
                for target in targets:
                    for check in checks:
                        between[(source, target, check)] = number(rest[0], where)
        elif command == "set_timing_derate":
            found, rest = options(words[1:], (), where)
            if not rest:
                raise Unreadable(f"{where}: derate without a value")
            value = number(rest[0], where)
            names = tuple(name for word in rest[1:] for name in objects(word, where))
            derates[(" ".join(sorted(found)), names)] = value
        elif command in ("set_input_delay", "set_output_delay"):
            found, rest = options(words[1:], ("-clock", "-reference_pin"), where)
            if len(rest) != 2:
                raise Unreadable(f"{where}: cannot read the port delay of '{line}'")
            value = number(rest[0], where)
            flags = " ".join(sorted(option for option in found if option not in ("-clock", "-clock_fall",
                                                                                  "-reference_pin", "-add_delay")))
            clock = " ".join(objects(found["-clock"], where)) if "-clock" in found else "none"
            if "-clock_fall" in found:
                clock += " falling"
            pin = " ".join(objects(found["-reference_pin"], where)) if "-reference_pin" in found else "none"
            for port in objects(rest[1], where):
                delays.setdefault((command[4:-6], port, flags), []).append((clock, pin, value))
        else:
            other.append(line)
    if not clocks:
        raise Unreadable(f"{path}: defines no clock")
    return clocks, own, between, derates, delays, other


def derate_atoms(found, rest, where):
    """Expand one derate into ((edge, transition, path, delay, kind, name), value) pairs as the timer applies it."""
    unknown = set(found) - {"-early", "-late", "-rise", "-fall", "-clock", "-data", "-net_delay", "-cell_delay",
                            "-cell_check"}
    if unknown:
        raise Unreadable(f"{where}: cannot read {sorted(unknown)[0]} of a derate")
    if ("-early" in found) == ("-late" in found):
        raise Unreadable(f"{where}: a derate needs one of -early and -late")
    if len(rest) not in (1, 2):
        raise Unreadable(f"{where}: cannot read the derate")
    value = number(rest[0], where)
    targets = [("design", "")]
    if len(rest) == 2:
        match = OBJECTS.match(rest[1])
        if not match or match.group(1) not in ("lib_cells", "cells"):
            raise Unreadable(f"{where}: cannot read the objects of the derate '{rest[1]}'")
        targets = [(match.group(1), name) for name in objects(rest[1], where)]

    # A derate of cells without -cell_delay or -cell_check derates their delay, and one of the
    # design without a kind derates both cells and nets.
    delays = [delay for delay in ("net_delay", "cell_delay", "cell_check") if f"-{delay}" in found]
    if len(rest) == 2 and not {"-cell_delay", "-cell_check"} & set(found):
        delays = ["cell_delay"]
    elif not delays:
        delays = ["net_delay", "cell_delay"]
    edge = "early" if "-early" in found else "late"
    transitions = [word for word in ("rise", "fall") if f"-{word}" in found] or ["rise", "fall"]
    paths = [word for word in ("clock", "data") if f"-{word}" in found] or ["clock", "data"]
    return [((edge, transition, path, delay, kind, name), value) for transition in transitions for path in paths
            for delay in delays for kind, name in targets]


def read_derates(path):
    """Return the derates of a constraint file in the order given, each as its atoms and value.

    The project's constraints are Tcl, so a derate must stand on a line of its own with no variable."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    atoms = []
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        line = line.strip()
        if line.startswith("#") or "set_timing_derate" not in line:
            continue
        words = WORD.findall(line)
        if words[0] != "set_timing_derate" or "$" in line:
            raise Unreadable(f"{where}: cannot read the derate of '{line}'")
        found, rest = options(words[1:], (), where)
        atoms.extend(derate_atoms(found, rest, where))
    return atoms


def covers(pattern, atom):
    """Tell whether a derate of the project's constraints, with its name pattern, applies to a written one."""
    *head, kind, name = atom
    *pattern_head, pattern_kind, pattern_name = pattern
    if head != pattern_head or kind != pattern_kind:
        return False
    if kind == "lib_cells" and "/" not in pattern_name:
        name = name.split("/")[-1]
    return fnmatch.fnmatchcase(name, pattern_name)


def compare_project_derates(label, project_path, project, candidate):
    """Return the number of derates of the hand-off file that the project's constraints do not give."""
    faults = set()
    written = dict(candidate)
    for atom, value in written.items():
        given = [theirs for pattern, theirs in project if covers(pattern, atom)]
        if not given:
            faults.add((atom, value, "none"))
        elif abs(given[-1] - value) > 1e-9:
            faults.add((atom, value, given[-1]))
    for pattern, value in project:
        if not any(covers(pattern, atom) for atom in written):
            faults.add((pattern, "missing", value))
    if not faults:
        return 0

    # Name each fault once, whatever its transitions and paths
    listed = sorted({f"{edge} {delay} {' '.join(filter(None, (kind, name)))} {theirs} against {ours}"
                     for (edge, _, _, delay, kind, name), theirs, ours in faults})
    print(f"FAIL  {label}: {len(listed)} derates differ from {project_path}: {', '.join(listed)}")
    return len(listed)


def uncertainty(sdc, path):
    """Return {(from, to, check): value} for every ordered pair of clocks.

    The uncertainty of a pair is its own where one is given, else that of the capturing clock, and
    it must be the same for every pair of edges."""
    clocks, own, between, _, _, _ = sdc
    table = {}
    for source in clocks:
        for target in clocks:
            for check in ("setup", "hold"):
                values = set()
                for from_edge in EDGES:
                    for to_edge in EDGES:
                        key = ((source, from_edge), (target, to_edge), check)
                        values.add(between.get(key, own.get((target, check), 0.0)))
                if len(values) != 1:
                    raise Unreadable(f"{path}: {check} uncertainty from {source} to {target} differs by edge")
                table[(source, target, check)] = values.pop()
    return table


def group_of(port, direction):
    bus = re.sub(r"\[\d+\]$", "", port)
    return f"{bus} ({direction})"


def difference(reference, candidate):
    """Return the slack difference, 0 where both are unconstrained and INF where only one is."""
    if math.isinf(reference) and math.isinf(candidate) and reference == candidate:
        return 0.0
    return candidate - reference


def cell(value):
    return "INF" if math.isinf(value) else f"{value:.2f}"


def compare_slack(label, kind, reference, candidate, tolerance):
    """Return the number of checks outside the tolerance and the largest difference with its place."""
    worst = (0.0, None, None)
    outside = 0
    for key, ours in reference.items():
        for check, mine, theirs in (("setup", ours[-2], candidate[key][-2]), ("hold", ours[-1], candidate[key][-1])):
            gap = abs(difference(mine, theirs))
            if gap > tolerance:
                outside += 1
            if gap > worst[0] or worst[1] is None:
                worst = (gap, key if isinstance(key, str) else " to ".join(key), check)
    if outside:
        print(f"FAIL  {label}: {outside} {kind} checks differ by more than {tolerance} ps, "
              f"largest {worst[0]:.3f} ps ({worst[2]} at {worst[1]})")
    return outside, worst


def compare_delays(label, reference, candidate):
    """Return the number of faults between the port delays of the two files."""
    faults = 0
    missing = sorted(set(reference) ^ set(candidate))
    if missing:
        direction, port, flags = missing[0]
        print(f"FAIL  {label}: {len(missing)} port delays in one file only, first the {direction} delay {flags} "
              f"of {port}")
        faults += len(missing)
    shared = sorted(set(reference) & set(candidate))
    for index, kind in ((0, "clock"), (1, "reference pin"), (2, "delay")):
        differing = [key for key in shared
                     if sorted(entry[index] for entry in reference[key]) != sorted(entry[index] for entry in candidate[key])]
        if differing:
            direction, port, flags = differing[0]
            ours = " ".join(str(entry[index]) for entry in reference[differing[0]])
            theirs = " ".join(str(entry[index]) for entry in candidate[differing[0]])
            print(f"FAIL  {label}: {len(differing)} port delays name another {kind}, first the {direction} delay "
                  f"{flags} of {port} ({theirs} against {ours})")
            faults += len(differing)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare a level's timing under the project's and the hand-off constraints")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest slack difference in ps")
    parser.add_argument("--reference-sdc", required=True, help="the project's constraints as the session wrote them")
    parser.add_argument("--candidate-sdc", required=True, help="the hand-off constraint file")
    parser.add_argument("--project-sdc", required=True, help="the project's constraints that the session read")
    parser.add_argument("--revision", default="", help="revision named in the report")
    parser.add_argument("reference", help="slack under the project's constraints")
    parser.add_argument("candidate", help="slack under the hand-off constraints")
    args = parser.parse_args()

    # Read the four files
    try:
        reference_header, reference, reference_pairs = read_slack(args.reference)
        candidate_header, candidate, candidate_pairs = read_slack(args.candidate)
        reference_sdc = read_sdc(args.reference_sdc)
        candidate_sdc = read_sdc(args.candidate_sdc)
        reference_uncertainty = uncertainty(reference_sdc, args.reference_sdc)
        candidate_uncertainty = uncertainty(candidate_sdc, args.candidate_sdc)
        project_derates = read_derates(args.project_sdc)
        candidate_derate_atoms = read_derates(args.candidate_sdc)
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1
    label = f"{args.revision} {reference_header} against {candidate_header.split()[-1]}".strip()
    print(f"handoff sdc: {label}, tolerance {args.tolerance} ps")
    if reference_header.split()[:2] != candidate_header.split()[:2]:
        print(f"FAIL  {label}: the files time different levels or corners")
        return 1
    if os.path.basename(args.project_sdc) != reference_header.split()[-1]:
        print(f"FAIL  {label}: the project's constraints given are {args.project_sdc}, not those of the session")
        return 1
    missing = sorted(set(reference) ^ set(candidate))
    if missing:
        print(f"FAIL  {label}: {len(missing)} ports in one file only, first {missing[0]}")
        return 1
    missing = sorted(set(reference_pairs) ^ set(candidate_pairs))
    if missing:
        print(f"FAIL  {label}: {len(missing)} clock pairs in one file only, first {' to '.join(missing[0])}")
        return 1

    # Worst slack of each port group
    groups = {}
    for port, (direction, setup, hold) in reference.items():
        other = candidate[port]
        if other[0] != direction:
            print(f"FAIL  {label}: {port} is an {direction} in one file and an {other[0]} in the other")
            return 1
        entry = groups.setdefault(group_of(port, direction), [0, math.inf, math.inf, math.inf, math.inf])
        entry[0] += 1
        entry[1] = min(entry[1], setup)
        entry[2] = min(entry[2], other[1])
        entry[3] = min(entry[3], hold)
        entry[4] = min(entry[4], other[2])
    print(f"{'group':34} {'ports':>5} {'setup':>9} {'hand-off':>9} {'diff':>7} {'hold':>9} {'hand-off':>9} {'diff':>7}")
    for name in sorted(groups):
        ports, setup, setup_handoff, hold, hold_handoff = groups[name]
        print(f"{name:34} {ports:5d} {cell(setup):>9} {cell(setup_handoff):>9} "
              f"{cell(difference(setup, setup_handoff)):>7} {cell(hold):>9} {cell(hold_handoff):>9} "
              f"{cell(difference(hold, hold_handoff)):>7}")

    # Worst slack and uncertainty of each pair of clocks
    print(f"{'clocks':34} {'setup':>9} {'hand-off':>9} {'diff':>7} {'hold':>9} {'hand-off':>9} {'diff':>7}"
          f" {'uncertainty':>13} {'hand-off':>13}")
    for pair in sorted(reference_pairs):
        setup, hold = reference_pairs[pair]
        setup_handoff, hold_handoff = candidate_pairs[pair]
        ours = [reference_uncertainty.get((*pair, check), math.nan) for check in ("setup", "hold")]
        theirs = [candidate_uncertainty.get((*pair, check), math.nan) for check in ("setup", "hold")]
        print(f"{' to '.join(pair):34} {cell(setup):>9} {cell(setup_handoff):>9} "
              f"{cell(difference(setup, setup_handoff)):>7} {cell(hold):>9} {cell(hold_handoff):>9} "
              f"{cell(difference(hold, hold_handoff)):>7} {ours[0]:6.1f}/{ours[1]:<6.1f} {theirs[0]:6.1f}/{theirs[1]:<6.1f}")

    # Hold every port and clock pair to the tolerance
    faults, worst = compare_slack(label, "port", reference, candidate, args.tolerance)
    pair_faults, pair_worst = compare_slack(label, "clock pair", reference_pairs, candidate_pairs, args.tolerance)
    faults += pair_faults

    # Hold the written constraints to the project's
    if reference_uncertainty != candidate_uncertainty:
        differing = sorted(key for key in set(reference_uncertainty) | set(candidate_uncertainty)
                           if reference_uncertainty.get(key) != candidate_uncertainty.get(key))
        listed = ", ".join(f"{check} {source} to {target} {candidate_uncertainty.get(key)} against "
                           f"{reference_uncertainty.get(key)} ps" for key in differing for source, target, check in [key])
        print(f"FAIL  {label}: {len(differing)} clock uncertainties differ: {listed}")
        faults += len(differing)
    reference_derates, candidate_derates = reference_sdc[3], candidate_sdc[3]
    if reference_derates != candidate_derates:
        differing = sorted(key for key in set(reference_derates) | set(candidate_derates)
                           if reference_derates.get(key) != candidate_derates.get(key))
        listed = ", ".join(f"{flags} {' '.join(names) or 'design'} {candidate_derates.get(key, 'missing')} against "
                           f"{reference_derates.get(key, 'none')}" for key in differing for flags, names in [key])
        print(f"FAIL  {label}: {len(differing)} derates differ: {listed}")
        faults += len(differing)
    faults += compare_project_derates(label, args.project_sdc, project_derates, candidate_derate_atoms)
    faults += compare_delays(label, reference_sdc[4], candidate_sdc[4])
    reference_other, candidate_other = sorted(reference_sdc[5]), sorted(candidate_sdc[5])
    if reference_other != candidate_other:
        extra = sorted((set(reference_other) ^ set(candidate_other))) or ["a line written twice"]
        print(f"FAIL  {label}: other constraint lines differ, first '{extra[0]}'")
        faults += 1
    if faults:
        return 1
    print(f"PASS  {label}: {len(reference)} ports and {len(reference_pairs)} clock pairs, setup and hold within "
          f"{args.tolerance} ps (largest difference {max(worst[0], pair_worst[0]):.3f} ps); "
          f"{len(reference_sdc[4])} port delays, {len(reference_uncertainty)} uncertainties and "
          f"{len(reference_derates)} derates as the project's and as {args.project_sdc} gives them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
