#!/usr/bin/env python3
# Scan chain trace of a gate netlist

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
LONGEST_PATH = 100000

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE_START = re.compile(r"^\s*module\s+(" + IDENTIFIER + r")")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;")
INSTANCE_START = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)$")
PIN = re.compile(r"\.(" + IDENTIFIER + r")\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r"(?:\[\d+\])?)\s*=\s*(" + IDENTIFIER + r"(?:\[\d+\])?)\s*;")
CONSTANT_ASSIGN = re.compile(r"^\s*assign\s+\S+\s*=\s*\d+'[bhd][0-9a-fA-FxXzZ]+\s*;")
ALIAS = "assign"


class TraceError(Exception):
    pass


def say(message):
    print(f"scan-trace: {message}", flush=True)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    """Nets of a pin connection, most significant first."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [clean(part.strip()) for part in text[1:-1].split(",") if part.strip()]
    return [clean(text)] if text else []


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}

    def add_instance(self, master, name, body):
        pins = {}
        position = 0
        while True:
            match = PIN.search(body, position)
            if not match:
                break
            depth = 0
            start = match.end()
            index = start
            while index < len(body):
                if body[index] == "(":
                    depth += 1
                elif body[index] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            pins[clean(match.group(1))] = split_bits(body[start:index])
            position = index + 1
        self.instances[name] = (master, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        statement = None
        with open(path) as handle:
            for line in handle:
                if statement is not None:
                    statement[2] += line
                    if line.rstrip().endswith(";"):
                        module.add_instance(*statement)
                        statement = None
                    continue
                match = MODULE_START.match(line)
                if match:
                    module = Module(clean(match.group(1)))
                    modules[module.name] = module
                    continue
                # Keep a plain assignment as a buffer from its right side to its left side
                if module is not None and line.strip().startswith("assign"):
                    if CONSTANT_ASSIGN.match(line):
                        continue
                    match = ASSIGN.match(line)
                    if not match:
                        raise TraceError(f"{path}: cannot trace {line.strip()}")
                    target, source = (clean(name) for name in match.groups())
                    module.instances[f"assign {target}"] = (ALIAS, {"A": [source], "Y": [target]})
                    continue
                if module is None or line.strip().startswith(("wire", "endmodule", "//")):
                    continue
                match = PORT_DECLARATION.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    name = clean(name)
                    if msb is None:
                        bits = [name]
                    else:
                        step = -1 if int(msb) >= int(lsb) else 1
                        bits = [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]
                    for bit in bits:
                        module.ports[bit] = direction
                    continue
                match = INSTANCE_START.match(line)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "module"):
                    statement = [clean(match.group(1)), clean(match.group(2)), match.group(3)]
                    if line.rstrip().endswith(";"):
                        module.add_instance(*statement)
                        statement = None
    return modules


def index_loads(modules):
    """Map every net to the scan-relevant pins that it feeds."""
    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            if SCAN_FLOP.match(master):
                wanted = {"SI"}
            elif PASS_CELL.match(master) or master == ALIAS:
                wanted = {"A"}
            elif master in modules:
                wanted = {pin for pin in pins if pin == "scan_in"}
            else:
                continue
            for pin in wanted:
                bits = pins.get(pin, [])
                for position, net in enumerate(bits):
                    # Bus connections are listed from the most significant bit
                    bit = len(bits) - 1 - position
                    module.loads.setdefault(net, []).append((name, pin, bit))


def output_net(pins, pin):
    bits = pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.blocks = {}
        self.visited = {name: set() for name in modules}

    def next_stops(self, module, net, inversions, seen_cells):
        """Scan pins reached from a net through buffers and inverters."""
        stops = []
        if module.ports.get(net) == "output" and net.startswith("scan_out["):
            stops.append(("port", net, inversions))
        for name, pin, bit in module.loads.get(net, []):
            master, pins = module.instances[name]
            if SCAN_FLOP.match(master):
                stops.append(("flop", name, inversions))
            elif PASS_CELL.match(master) or master == ALIAS:
                if name in seen_cells:
                    raise TraceError(f"{module.name}: loop through {name}")
                seen_cells.add(name)
                driven = output_net(pins, "Y")
                if driven is not None:
                    step = 1 if INVERTER.match(master) else 0
                    stops.extend(self.next_stops(module, driven, inversions + step, seen_cells))
            else:
                stops.append(("block", (name, bit), inversions))
        return stops

    def block_chain(self, master, bit):
        key = (master, bit)
        if key not in self.blocks:
            self.blocks[key] = self.trace(self.modules[master], f"scan_in[{bit}]", None)
        return self.blocks[key]

    def trace(self, module, start, end):
        """Follow one chain from an input port to an output port of the module."""
        net = start
        flops = 0
        inversions = 0
        path = []
        while True:
            stops = self.next_stops(module, net, 0, set())
            if not stops:
                raise TraceError(f"{module.name}: chain from {start} ends at net {net} after {flops} flops")
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                raise TraceError(f"{module.name}: chain from {start} branches at net {net} after {flops} flops ({names})")
            kind, where, step = stops[0]
            inversions += step
            if kind == "port":
                if end is not None and where != end:
                    raise TraceError(f"{module.name}: chain from {start} reaches {where}, not {end}")
                return {"flops": flops, "inversions": inversions, "end": where, "path": path}
            if kind == "flop":
                if where in self.visited[module.name]:
                    raise TraceError(f"{module.name}: chain from {start} meets {where} a second time")
                self.visited[module.name].add(where)
                master, pins = module.instances[where]
                flops += 1
                inversions += 1
                if not path or path[-1][0] != "flops":
                    path.append(["flops", 0])
                path[-1][1] += 1
                net = output_net(pins, "QN")
                if net is None:
                    raise TraceError(f"{module.name}: {where} has no QN net")
            else:
                name, bit = where
                master, pins = module.instances[name]
                inner = self.block_chain(master, bit)
                flops += inner["flops"]
                inversions += inner["inversions"]
                path.append([name, bit, inner["end"], inner["flops"]])
                out_bits = pins.get("scan_out", [])
                out_bit = int(re.search(r"\[(\d+)\]", inner["end"]).group(1))
                net = out_bits[len(out_bits) - 1 - out_bit]
            if flops > LONGEST_PATH:
                raise TraceError(f"{module.name}: chain from {start} runs past {LONGEST_PATH} flops")


def scan_flops(module):
    return {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}


def describe(path):
    words = []
    for step in path:
        if step[0] == "flops":
            words.append(f"{step[1]} own flops")
        else:
            name, bit, end, flops = step
            words.append(f"{name} scan_in[{bit}] to {end} ({flops} flops)")
    return ", ".join(words) if words else "no flops"


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist from scan_in to scan_out.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--table", required=True, help="chain table that the testbench reads")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise TraceError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        index_loads(modules)
        top = modules[arguments.top]
        for port in (f"scan_in[{arguments.chains - 1}]", f"scan_out[{arguments.chains - 1}]"):
            if port not in top.ports:
                raise TraceError(f"{arguments.top} has no port {port}")
    except (OSError, TraceError) as error:
        say(f"FAIL {error}")
        return 1
    say(f"read {len(modules)} modules, {len(top.instances)} instances in {arguments.top}")

    # Trace each chain on its own, so that every broken chain is named
    tracer = Tracer(modules)
    rows = []
    broken = 0
    for chain in range(arguments.chains):
        try:
            result = tracer.trace(top, f"scan_in[{chain}]", f"scan_out[{chain}]")
        except TraceError as error:
            say(f"chain {chain}: FAIL {error}")
            broken += 1
            continue
        rows.append((chain, result["flops"], result["inversions"] % 2))
        say(f"chain {chain}: {result['flops']} flops, {'inverting' if result['inversions'] % 2 else 'not inverting'}, {describe(result['path'])}")

    # Count scan flops that no chain reaches
    used_blocks = {master for master, _ in tracer.blocks}
    for name in [arguments.top] + sorted(used_blocks):
        module = modules[name]
        missing = scan_flops(module) - tracer.visited[name]
        if missing:
            say(f"{name}: FAIL {len(missing)} of {len(scan_flops(module))} scan flops are on no chain, first {sorted(missing)[0]}")
            broken += 1
        else:
            say(f"{name}: every one of {len(scan_flops(module))} scan flops is on a chain")

    if broken:
        say(f"FAIL {broken} faults in the scan chains of {arguments.top}")
        return 1
    with open(arguments.table, "w") as handle:
        for chain, flops, invert in rows:
            handle.write(f"{chain} {flops} {invert}\n")
    longest = max(flops for _, flops, _ in rows)
    say(f"PASS {len(rows)} chains, longest {longest} flops, table {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
