#!/usr/bin/env python3
# Scan chain tracer

import argparse
import glob
import json
import os
import re
import sys
import time

BALANCE_LIMIT = 1.02
FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class NetlistError(Exception):
    pass


def log(text):
    print(text, flush=True)


# Netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise NetlistError(f"unreadable constant {text}")
    size = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else "x" * size
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * width
            else:
                bits += format(int(digit, 16), f"0{width}b")
    bits = bits[-size:].rjust(size, "0")
    return [f"1'b{bit}" for bit in bits]


def split_top_level(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, text):
        """Net names of an expression, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise NetlistError(f"unreadable concatenation {text[:60]}")
            inner = text[1:-1].strip()
            repeat = re.fullmatch(r"(\d+)\s*(\{.*\})", inner, flags=re.S)
            if repeat:
                return self.bits(repeat.group(2)) * int(repeat.group(1))
            result = []
            for part in split_top_level(inner):
                result.extend(self.bits(part))
            return result
        if "'" in text:
            return constant_bits(text)
        match = re.fullmatch(r"(" + IDENTIFIER + r")\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", text)
        if not match:
            raise NetlistError(f"unreadable net {text[:60]}")
        base, high, low = match.group(1), match.group(2), match.group(3)
        if base.startswith("\\"):
            base = base.rstrip()
        if high is None:
            if base in self.ranges:
                msb, lsb = self.ranges[base]
                step = -1 if msb >= lsb else 1
                return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]
            return [base]
        if low is None:
            return [f"{base}[{high}]"]
        step = -1 if int(high) >= int(low) else 1
        return [f"{base}[{index}]" for index in range(int(high), int(low) + step, step)]


DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1)\b\s*(?:(?:wire|reg|logic)\s+)?"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*(" + IDENTIFIER + r")\s*\(\s*([^()]*?)\s*\)", re.S)


def read_netlist(path, modules):
    log(f"reading {path}")
    with open(path) as source:
        text = strip_comments(source.read())
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("`"):
            statement = re.sub(r"^(`\w+[^\n]*\n\s*)+", "", statement + "\n").strip()
            if not statement:
                continue
        if statement.startswith("module"):
            match = re.match(r"module\s+(" + IDENTIFIER + r")", statement)
            if not match:
                raise NetlistError(f"{path}: unreadable module header")
            module = Module(match.group(1))
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} defined twice")
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError(f"{path}: text outside a module: {statement[:60]}")
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in split_top_level(names):
                if not name:
                    continue
                if msb is not None:
                    module.ranges[name] = (int(msb), int(lsb))
                if kind in ("input", "output", "inout"):
                    module.ports[name] = kind
            continue
        if statement.startswith("assign"):
            for pair in split_top_level(statement[len("assign"):]):
                left, _, right = pair.partition("=")
                left_bits, right_bits = module.bits(left), module.bits(right)
                if len(left_bits) != len(right_bits) or not left_bits:
                    raise NetlistError(f"{path}: unreadable assign {pair[:60]}")
                module.assigns.extend(zip(left_bits, right_bits))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: unreadable statement {statement[:80]}")
        master, name, body = match.group(1), match.group(2).rstrip(), match.group(3)
        connections = {}
        for pin in CONNECTION.finditer(body):
            connections[pin.group(1)] = module.bits(pin.group(2))
        rest = CONNECTION.sub("", body).replace(",", "").strip()
        if rest:
            raise NetlistError(f"{path}: unreadable connections of {name}: {rest[:60]}")
        module.instances[name.lstrip("\\")] = (master, connections)
    return modules


# Connectivity

class Graph:
    """Bit-level connectivity of one module."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        for name, (master, connections) in module.instances.items():
            child = modules.get(master)
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1 and not (child and pin in child.ranges):
                    pins[pin] = self.find(bits[0])
                    continue
                if child and pin in child.ranges:
                    msb, lsb = child.ranges[pin]
                    step = -1 if msb >= lsb else 1
                    indices = list(range(msb, lsb + step, step))
                    if len(indices) != len(bits):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits for {len(indices)}")
                else:
                    indices = list(range(len(bits) - 1, -1, -1))
                for index, bit in zip(indices, bits):
                    pins[f"{pin}[{index}]"] = self.find(bit)
            self.pins[name] = (master, pins)
            for pin, net in pins.items():
                if child:
                    output = child.ports.get(pin.split("[")[0]) == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "output":
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.parent[left] = right

    def net(self, name):
        return self.find(name)

    def pin(self, instance, pin):
        return self.pins[instance][1].get(pin)


def next_stage(graph, net, modules):
    """Chain inputs reached from a net through buffers and inverters."""
    found = []
    inversions = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop()
        for port in graph.outputs.get(current, []):
            if SCAN_OUT.match(port):
                found.append(("port", port, None, inversions[current]))
        for name, pin in graph.loads.get(current, []):
            master = graph.pins[name][0]
            if master in modules:
                if SCAN_IN.match(pin):
                    found.append(("partition", name, pin, inversions[current]))
            elif FLOP.match(master):
                if pin == "SI":
                    found.append(("flop", name, master, inversions[current]))
            elif LATCH.match(master):
                if pin == "D":
                    found.append(("latch", name, master, inversions[current]))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = graph.pin(name, "Y")
                if output is None or output in inversions:
                    continue
                inversions[output] = inversions[current] ^ (1 if INVERTER.match(master) else 0)
                queue.append(output)
    return found


def clock_root(graph, net):
    """The net where a clock leaves its buffers, inverters and clock gates."""
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            return net
        name, pin = drivers[0]
        master = graph.pins[name][0]
        if pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)):
            net = graph.pin(name, "A")
        elif pin == "GCLK" and CLOCK_GATE.match(master):
            net = graph.pin(name, "CLK")
        else:
            return net
        if net is None:
            return None
    return net


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.graphs = {}
        self.visited = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules)
        return self.graphs[name]

    def segment(self, module_name, start_port, prefix, chain):
        """Follow one module's part of a chain from a scan input port to a scan output port."""
        graph = self.graph(module_name)
        net = graph.net(start_port)
        elements = []
        crossings = []
        parity = 0
        while True:
            stages = next_stage(graph, net, self.modules)
            last = elements[-1]["name"] if elements else prefix + start_port
            if not stages:
                raise NetlistError(f"chain {chain} is broken after {last}: it reaches no scan input, "
                                   f"lockup latch or scan output")
            if len(stages) > 1:
                names = ", ".join(f"{stage[0]} {stage[1]}" for stage in stages[:4])
                raise NetlistError(f"chain {chain} forks after {last} into {len(stages)} chain inputs ({names})")
            kind, name, detail, inversions = stages[0]
            parity ^= inversions
            if kind == "port":
                return elements, crossings, parity, name
            path = prefix + name
            key = f"{path}/{detail}" if kind == "partition" else path
            owner = self.visited.get(key)
            if owner is not None:
                raise NetlistError(f"chain {chain} reaches {key}, which chain {owner} already holds")
            self.visited[key] = chain
            if kind == "partition":
                child = graph.pins[name][0]
                index = SCAN_IN.match(detail).group(1)
                inner, inner_crossings, inner_parity, exit_port = self.segment(
                    child, detail, path + "/", chain)
                if exit_port != f"scan_out[{index}]":
                    raise NetlistError(f"chain {chain} enters {path} at {detail} and leaves at {exit_port}")
                offset = len(elements)
                crossings.append({"instance": path, "enter": detail, "leave": exit_port,
                                  "first": offset, "last": offset + len(inner) - 1})
                for crossing in inner_crossings:
                    crossing["first"] += offset
                    crossing["last"] += offset
                elements.extend(inner)
                crossings.extend(inner_crossings)
                parity ^= inner_parity
                net = graph.pin(name, exit_port)
                if net is None:
                    raise NetlistError(f"chain {chain}: {path} {exit_port} is not connected")
                continue
            output = "QN" if kind == "flop" else "Q"
            clock = graph.pin(name, "CLK")
            root = clock_root(graph, clock) if clock else None
            elements.append({"name": path, "cell": detail, "kind": kind,
                             "clock": prefix + root if root else None})
            if kind == "flop":
                parity ^= 1
            net = graph.pin(name, output)
            if net is None:
                raise NetlistError(f"chain {chain}: {output} of {path} is not connected")

    def scan_flops(self, module_name, prefix=""):
        names = []
        for name, (master, _) in self.modules[module_name].instances.items():
            if master in self.modules:
                names.extend(self.scan_flops(master, prefix + name + "/"))
            elif FLOP.match(master):
                names.append(prefix + name)
        return names


# Layout reading

def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


class Layout:
    """Placed components and pins of a DEF."""

    def __init__(self, path):
        log(f"reading {path}")
        self.path = path
        self.dbu = None
        self.die = None
        self.components = {}
        self.pins = {}
        section = None
        entry = []
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = tuple(numbers[:4])
                    elif words[0] in ("COMPONENTS", "PINS"):
                        section = words[0]
                    elif words[0] == "NETS":
                        break
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                entry.extend(words)
                if words[-1] == ";":
                    self.take(section, " ".join(entry))
                    entry = []
        if self.dbu is None or self.die is None:
            raise NetlistError(f"{path}: no UNITS or DIEAREA")

    def take(self, section, text):
        words = text.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            origin = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
            self.components[def_name(words[1])] = (words[2], origin)
        elif section == "PINS":
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            shape = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if not place:
                return
            x, y = int(place.group(1)), int(place.group(2))
            if shape:
                offset = ((int(shape.group(1)) + int(shape.group(3))) / 2,
                          (int(shape.group(2)) + int(shape.group(4))) / 2)
                dx, dy = rotate(offset, place.group(3))
                x, y = x + dx, y + dy
            self.pins[def_name(words[1])] = (x, y)

    def size(self):
        return self.die[2] - self.die[0], self.die[3] - self.die[1]


def rotate(point, orient):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def place_point(point, origin, orient, width, height):
    """A point of a cell or block, given in its own frame, in its parent's frame."""
    px, py = point
    offsets = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
               "FS": (px, height - py), "W": (height - py, px), "E": (py, width - px),
               "FW": (py, px), "FE": (height - py, width - px)}
    dx, dy = offsets[orient]
    return origin[0] + dx, origin[1] + dy


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def centre(layout, name, sizes):
    if name not in layout.components:
        raise NetlistError(f"{name} is not in {layout.path}")
    master, origin = layout.components[name]
    if origin is None:
        raise NetlistError(f"{name} is not placed in {layout.path}")
    if master not in sizes:
        raise NetlistError(f"no LEF size for {master}")
    width, height = (round(value * layout.dbu) for value in sizes[master])
    return place_point((width / 2, height / 2), origin[:2], origin[2], width, height)


def distance(first, second, dbu):
    return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / dbu


# Checks

def check_chains(chains, failures):
    lengths = [chain["length"] for chain in chains]
    if min(lengths) == 0:
        failures.append("a chain holds no flop")
        return None
    balance = max(lengths) / min(lengths)
    if balance > BALANCE_LIMIT:
        failures.append(f"chains unbalanced: longest {max(lengths)} over shortest {min(lengths)} "
                        f"is {balance:.4f}, more than {BALANCE_LIMIT}")
    return balance


def check_lockups(chains, failures):
    for chain in chains:
        elements = chain["elements"]
        lane, segment = divmod(chain["index"], 8)
        route = [(crossing["instance"], crossing["enter"]) for crossing in chain["crossings"]]
        if route != [(f"u_lane{lane}", f"scan_in[{segment}]")]:
            failures.append(f"chain {chain['index']} must pass through u_lane{lane} scan_in[{segment}] "
                            f"alone, and passes through {route or 'no lane'}")
        for crossing in chain["crossings"]:
            before = elements[crossing["first"] - 1] if crossing["first"] > 0 else None
            after = elements[crossing["last"] + 1] if crossing["last"] + 1 < len(elements) else None
            crossing["latch_in"] = before["name"] if before and before["kind"] == "latch" else None
            crossing["latch_out"] = after["name"] if after and after["kind"] == "latch" else None
            for side, latch in (("into", crossing["latch_in"]), ("out of", crossing["latch_out"])):
                if latch is None:
                    failures.append(f"chain {chain['index']}: no lockup latch {side} {crossing['instance']}")


def owner(element):
    return element["name"].rsplit("/", 1)[0] if "/" in element["name"] else ""


def check_clocks(chains, failures):
    """A chain that passes between clock trees must pass through a latch."""
    for chain in chains:
        previous = None
        for element in chain["elements"]:
            if element["clock"] is None:
                failures.append(f"chain {chain['index']}: {element['name']} has no clock")
            if element["kind"] == "latch":
                previous = None
                continue
            if previous and previous["clock"] != element["clock"] and owner(previous) == owner(element):
                failures.append(f"chain {chain['index']}: {previous['name']} ({previous['clock']}) feeds "
                                f"{element['name']} ({element['clock']}) with no lockup latch between")
            previous = element


def measure_lockups(chains, top, lane, sizes, failures):
    width, height = lane.size()
    worst = 0.0
    for chain in chains:
        for crossing in chain["crossings"]:
            instance = crossing["instance"]
            if instance not in top.components:
                failures.append(f"{instance} is not in {top.path}")
                continue
            origin = top.components[instance][1]
            if origin is None:
                failures.append(f"{instance} is not placed in {top.path}")
                continue
            for key, port in (("latch_in", crossing["enter"]), ("latch_out", crossing["leave"])):
                if port not in lane.pins:
                    failures.append(f"{port} is not a pin of {lane.path}")
                    continue
                local = (lane.pins[port][0] - lane.die[0], lane.pins[port][1] - lane.die[1])
                pin = place_point(local, origin[:2], origin[2], width, height)
                if crossing.get(key) is None:
                    continue
                spacing = distance(centre(top, crossing[key], sizes), pin, top.dbu)
                crossing[key + "_um"] = round(spacing, 3)
                worst = max(worst, spacing)
    return worst


def measure_segments(chains, lane, sizes):
    """Scan pin to first flop and last flop to scan pin of each lane segment."""
    rows = []
    for chain in chains:
        elements = chain["elements"]
        first = centre(lane, elements[0]["name"], sizes)
        last = centre(lane, elements[-1]["name"], sizes)
        rows.append((chain["index"], distance(lane.pins[chain["scan_in"]], first, lane.dbu),
                     distance(last, lane.pins[chain["scan_out"]], lane.dbu)))
        for element in elements:
            if element["name"] not in lane.components:
                raise NetlistError(f"{element['name']} is not in {lane.path}")
    return rows


# Report

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("--lane-netlist", required=True, help="netlist of cpr_lane")
    parser.add_argument("--top-netlist", help="netlist of cpr_top, which places cpr_lane four times")
    parser.add_argument("--lane-def", help="layout of cpr_lane")
    parser.add_argument("--top-def", help="layout of cpr_top")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cells' sizes "
                        "(default: the ASAP7 cell LEFs under PLATFORM_DIR)")
    parser.add_argument("--json", required=True, help="traced chains for the shift simulation")
    args = parser.parse_args()

    started = time.time()
    failures = []
    result = {"design": None, "netlists": [], "chains": [], "passed": False, "failures": failures}
    try:
        modules = {}
        read_netlist(args.lane_netlist, modules)
        result["netlists"].append(args.lane_netlist)
        if "cpr_lane" not in modules:
            raise NetlistError(f"{args.lane_netlist} holds no module cpr_lane")
        design = "cpr_lane"
        if args.top_netlist:
            if not (args.top_def and args.lane_def):
                raise NetlistError("the top needs both DEFs, to measure the lockup latches")
            read_netlist(args.top_netlist, modules)
            result["netlists"].append(args.top_netlist)
            design = "cpr_top"
            if design not in modules:
                raise NetlistError(f"{args.top_netlist} holds no module cpr_top")
        result["design"] = design
        log(f"tracing {design}, {len(modules[design].instances)} instances in its own netlist")

        tracer = Tracer(modules)
        inputs = sorted((int(SCAN_IN.match(bit).group(1)), bit) for bit in modules[design].bits("scan_in")
                        if SCAN_IN.match(bit))
        if not inputs:
            raise NetlistError(f"{design} has no scan_in port")
        chains = []
        for index, port in inputs:
            try:
                elements, crossings, parity, exit_port = tracer.segment(design, port, "", index)
            except NetlistError as error:
                failures.append(str(error))
                continue
            if exit_port != f"scan_out[{index}]":
                failures.append(f"chain {index} enters at {port} and leaves at {exit_port}")
                continue
            flops = sum(1 for element in elements if element["kind"] == "flop")
            latches = len(elements) - flops
            chains.append({"index": index, "scan_in": port, "scan_out": exit_port, "length": flops,
                           "flops": flops, "latches": latches, "parity": parity,
                           "crossings": crossings, "elements": elements})
            log(f"chain {index:2d}: {flops} flops, {latches} latches, parity {parity}")
        result["chains"] = chains
        missing = len(inputs) - len(chains)

        all_flops = tracer.scan_flops(design)
        idle = [name for name in all_flops if name not in tracer.visited]
        log(f"scan flops: {len(all_flops)} in the design, {len(all_flops) - len(idle)} on chains")
        if idle:
            failures.append(f"{len(idle)} scan flops are on no chain, such as {idle[0]}")

        if chains and not missing:
            balance = check_chains(chains, failures)
            result["balance"] = balance
            lengths = [chain["length"] for chain in chains]
            log(f"balance: longest {max(lengths)}, shortest {min(lengths)}, ratio {balance:.4f} "
                f"(at most {BALANCE_LIMIT})")
        if design == "cpr_top":
            check_lockups(chains, failures)
        check_clocks(chains, failures)

        if args.lane_def or args.top_def:
            platform = os.environ.get("PLATFORM_DIR",
                                      os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms", "asap7"))
            lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
            if not lefs:
                raise NetlistError(f"no cell LEF found under {platform}")
            sizes = read_sizes(lefs)
            lane = Layout(args.lane_def) if args.lane_def else None
            if design == "cpr_top":
                top = Layout(args.top_def)
                worst = measure_lockups(chains, top, lane, sizes, failures)
                log("lockup latches, distance to the lane pin they serve (um):")
                for chain in chains:
                    for crossing in chain["crossings"]:
                        log(f"  chain {chain['index']:2d} {crossing['instance']}: "
                            f"in {crossing.get('latch_in_um', '-')}, out {crossing.get('latch_out_um', '-')}")
                log(f"lockup latches: farthest {worst:.3f} um from its lane pin")
                result["latch_distance_max_um"] = round(worst, 3)
            elif lane and chains:
                log("lane segments, scan pin to its end flop (um):")
                for index, into, out in measure_segments(chains, lane, sizes):
                    log(f"  segment {index}: scan_in to first flop {into:.1f}, last flop to scan_out {out:.1f}")
        elif design == "cpr_lane":
            log("lane layout: not given, segment ends not measured")
    except (NetlistError, OSError) as error:
        failures.append(str(error))

    result["passed"] = not failures and bool(result["chains"])
    with open(args.json, "w") as output:
        json.dump(result, output, indent=1)
    log(f"wrote {args.json}")
    for failure in failures:
        log(f"FAIL {failure}")
    log(f"scan chains: {'PASS' if result['passed'] else 'FAIL'} "
        f"({len(result['chains'])} chains traced, {len(failures)} failures, {time.time() - started:.1f} s)")
    return 0 if result["passed"] else 1


if __name__ == "__main__":
    sys.exit(main())
