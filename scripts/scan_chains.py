#!/usr/bin/env python3
# Scan chain tracing and shift results

import argparse
import json
import pathlib
import re
import sys


class NetlistError(Exception):
    pass


# Structural Verilog reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.X)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def tokenize(path):
    text = strip_comments(path.read_text())
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.index]
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        self.index += 1
        return value

    def integer(self):
        kind, value, _ = self.tokens[self.index]
        if kind != "number":
            self.fail(f"expected a number, found {value!r}")
        self.index += 1
        return int(value)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail(f"expected module, found {self.peek()!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.identifier())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif word is None:
                self.fail("module without endmodule")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.identifier()
            if kind != "wire":
                module.directions[name] = kind
            if bits is not None:
                module.ranges[name] = bits
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {cell} are not read")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind, value, _ = self.tokens[self.index]
        if kind == "constant":
            self.index += 1
            return ("constant", value)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                return ("slice", name, high, low)
            self.take("]")
            return ("bit", name, high)
        return ("net", name)


def bit_list(module, expression):
    """Bits of an expression, most significant first, as net names or None for a constant."""
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bit_list(module, part)]
    if kind == "constant":
        match = re.match(r"(\d*)'[sS]?[bB]([01xXzZ_]+)$", expression[1])
        if not match:
            raise NetlistError(f"{module.name}: constant {expression[1]} is not read")
        digits = match.group(2).replace("_", "")
        width = int(match.group(1)) if match.group(1) else len(digits)
        return [None] * width
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = expression[1]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]
    return [port]


# Cell pins and functions from the cell models

def read_cells(paths):
    """Pin directions of every cell, and which cells pass one input on as buffer, inverter or latch."""
    directions = {}
    kinds = {}
    for path in paths:
        text = strip_comments(path.read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*(\(.*?\))?\s*;(.*?)^\s*endmodule",
                                 text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:reg\s+|wire\s+)?(\[[^\]]*\]\s*)?([^;]*);",
                                           body):
                for pin in declaration.group(3).split(","):
                    pin = pin.strip()
                    if re.match(r"^\w+$", pin):
                        pins[pin] = (declaration.group(1), declaration.group(2) is not None)
            directions[name] = pins
            inputs = [pin for pin, (kind, _) in pins.items() if kind == "input"]
            outputs = [pin for pin, (kind, _) in pins.items() if kind == "output"]
            function = body.split("specify")[0]
            gates = re.findall(r"^\s*(\w+)\s*(?:#\s*\([^)]*\)\s*)?\(([^)]*)\)\s*;", function, re.M)
            gates = [(gate, [word.strip() for word in wires.split(",")]) for gate, wires in gates]
            if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 \
                    and gates[0][0] in ("buf", "not") and gates[0][1] == [outputs[0], inputs[0]]:
                kinds[name] = ("buffer" if gates[0][0] == "buf" else "inverter", inputs[0], outputs[0])
            elif sorted(inputs) == ["CLK", "D"] and outputs == ["Q"] and "altos_latch" in function:
                kinds[name] = ("lockup", "D", "Q")
    return directions, kinds


# Connectivity of one module

class Graph:
    def __init__(self, module, cells, kinds, submodules):
        self.module = module
        self.kinds = kinds
        self.parent = {}
        self.sinks = {}
        self.drivers = {}
        self.instances = {}
        for left, right in module.assigns:
            left_bits = bit_list(module, left)
            right_bits = bit_list(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            for a, b in zip(left_bits, right_bits):
                if a is not None and b is not None:
                    self.union(a, b)
        for cell, name, pins in module.instances:
            if cell in submodules:
                directions = submodules[cell].directions
                buses = set()
            elif cell in cells:
                directions = {pin: kind for pin, (kind, _) in cells[cell].items()}
                buses = {pin for pin, (_, bus) in cells[cell].items() if bus}
            else:
                raise NetlistError(f"{module.name}: no model of cell {cell} ({name})")
            connections = {}
            for pin, expression in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{module.name}: {cell} {name} has no pin {pin}")
                bits = [] if expression is None else bit_list(module, expression)
                if cell in submodules:
                    formal = port_bits(submodules[cell], pin)
                    if bits and len(bits) != len(formal):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, "
                                           f"the port {len(formal)}")
                elif pin in buses:
                    formal = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    formal = [pin]
                    if len(bits) > 1:
                        raise NetlistError(f"{module.name}: {name}.{pin} is wider than the pin")
                for formal_bit, net in zip(formal, bits):
                    if net is None:
                        continue
                    connections[formal_bit] = net
            self.instances[name] = (cell, connections, directions)
        for name, (cell, connections, directions) in self.instances.items():
            for formal_bit, net in connections.items():
                root = self.find(net)
                pin = formal_bit.split("[")[0]
                if directions[pin] == "output":
                    self.drivers.setdefault(root, []).append((name, formal_bit))
                else:
                    self.sinks.setdefault(root, []).append((name, formal_bit))

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb

    def pin_net(self, instance, formal_bit):
        net = self.instances[instance][1].get(formal_bit)
        return None if net is None else self.find(net)


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def is_scan_flop(graph, instance):
    directions = graph.instances[instance][2]
    return "SI" in directions and ("QN" in directions or "Q" in directions)


def untied_pins(graph, instance):
    """Data and scan pins of a flop that are not on a net driven by a TIELO cell alone."""
    loose = []
    for pin in ("D", "SE", "SI"):
        net = graph.pin_net(instance, pin)
        drivers = graph.drivers.get(net, []) if net is not None else []
        if len(drivers) != 1 or not base_cell(graph.instances[drivers[0][0]][0]).startswith("TIELO"):
            loose.append(pin)
    return loose


def is_spare_name(instance):
    return instance.startswith("spare_")


def natural_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def flop_output(graph, instance):
    directions = graph.instances[instance][2]
    pin = "QN" if "QN" in directions else "Q"
    return graph.pin_net(instance, pin), pin == "QN"


def pass_cell(graph, cell):
    """Kind, input and output of a cell that carries the chain: buffer, inverter or lockup latch."""
    return graph.kinds.get(cell, (None, None, None))


def scan_sinks(graph, net, is_scan_port, boundary):
    """Scan inputs that a net reaches through buffers, inverters and lockup latches.

    Each sink is (kind, instance, pin, inversions, lockup latches, cells on the way).
    """
    found = []
    seen = set()
    stack = [(net, 0, (), 0)]
    while stack:
        current, inversions, lockups, cells = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if is_scan_port(current):
            found.append(("port", None, current, inversions, lockups, cells))
        for instance, formal_bit in graph.sinks.get(current, []):
            cell, connections, directions = graph.instances[instance]
            if instance in boundary:
                if formal_bit.startswith("scan_in["):
                    found.append(("boundary", instance, formal_bit, inversions, lockups, cells))
                continue
            if formal_bit == "SI" and is_scan_flop(graph, instance):
                found.append(("flop", instance, "SI", inversions, lockups, cells))
                continue
            kind, in_pin, out_pin = pass_cell(graph, cell)
            if kind is None or formal_bit != in_pin:
                continue
            out_net = graph.pin_net(instance, out_pin)
            if out_net is None:
                continue
            stack.append((out_net,
                          inversions + (kind == "inverter"),
                          lockups + ((instance,) if kind == "lockup" else ()),
                          cells + 1))
    return found


def clock_roots(graph, clocks):
    """Functional clock ports behind each clock pin, through buffers, inverters, gates and muxes."""
    ports = {graph.find(port): port for port in clocks}
    memo = {}

    def roots_of(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = set()
        found = {ports[net]} if net in ports else set()
        if depth < 64:
            for instance, formal_bit in graph.drivers.get(net, []):
                cell, connections, directions = graph.instances[instance]
                base = base_cell(cell)
                kind, in_pin, _ = pass_cell(graph, cell)
                if kind in ("buffer", "inverter"):
                    pins = [in_pin]
                elif re.match(r"^ICG", base):
                    pins = ["CLK"]
                elif re.match(r"^AO22", base):
                    pins = ["A1", "A2", "B1", "B2"]
                else:
                    continue
                for pin in pins:
                    source = graph.pin_net(instance, pin)
                    if source is not None:
                        found |= roots_of(source, depth + 1)
        memo[net] = found
        return found

    def root(instance):
        net = graph.pin_net(instance, "CLK")
        found = set() if net is None else roots_of(net)
        if len(found) != 1:
            return "unknown" if not found else "+".join(sorted(found))
        return next(iter(found))

    return root


def check_lockups(domains):
    """Problems with the clock order of a chain: each change of clock needs a lockup latch."""
    problems = []
    previous = None
    latches = []
    for kind, name, root in domains:
        if root == "unknown" or "+" in root:
            problems.append(f"{name} has clock {root}")
        if kind == "lockup":
            latches.append((name, root))
            continue
        if previous is not None and root != previous[1]:
            if not latches:
                problems.append(f"no lockup latch between {previous[0]} ({previous[1]}) and {name} ({root})")
            elif latches[-1][1] != previous[1]:
                problems.append(f"lockup latch {latches[-1][0]} is clocked by {latches[-1][1]}, "
                                f"not by {previous[1]}")
        previous = (name, root)
        latches = []
    return problems


def domain_summary(domains):
    runs = []
    for kind, name, root in domains:
        label = "lockup" if kind == "lockup" else root
        if runs and runs[-1][0] == label:
            runs[-1][1] += 1
        else:
            runs.append([label, 1])
    return ", ".join(f"{label} {count}" for label, count in runs)


def trace_module(graph, start_port, end_prefix, boundary, boundary_result, sync_pattern, clock_root):
    """Follow one chain from a scan input port to a scan output port."""
    result = {"length": 0, "inversions": 0, "inverters": 0, "lockups": 0, "pass_cells": 0,
              "segments": [], "flops": [], "errors": [], "end": None, "domains": []}
    module_ports = {graph.find(bit): bit for port in graph.module.ports
                    for bit in port_bits(graph.module, port)
                    if graph.module.directions.get(port) == "output"}

    def is_scan_port(net):
        return net in module_ports and module_ports[net].startswith(end_prefix + "[")

    net = graph.find(start_port)
    visited = set()
    while True:
        sinks = scan_sinks(graph, net, is_scan_port, boundary)
        if not sinks:
            result["errors"].append(f"the chain stops after {result['length']} flops: "
                                    f"net {net} reaches no scan input")
            return result
        if len(sinks) > 1:
            names = ", ".join(f"{sink[1] or ''}.{sink[2]}" for sink in sinks[:4])
            result["errors"].append(f"net {net} after {result['length']} flops reaches "
                                    f"{len(sinks)} scan inputs ({names})")
            return result
        kind, instance, pin, inversions, lockups, cells = sinks[0]
        result["inversions"] += inversions
        result["inverters"] += inversions
        result["lockups"] += len(lockups)
        result["pass_cells"] += cells
        for latch in lockups:
            result["domains"].append(("lockup", latch, clock_root(latch)))
        if kind == "port":
            result["end"] = module_ports[pin]
            return result
        if kind == "boundary":
            lane = boundary_result(instance, pin)
            if lane.get("errors"):
                result["errors"].append(f"{instance}: " + "; ".join(lane["errors"]))
                return result
            result["segments"].append({"instance": instance, "enter": pin, "leave": lane["end"],
                                       "length": lane["length"]})
            result["length"] += lane["length"]
            result["inversions"] += lane["inversions"]
            result["inverters"] += lane["inverters"]
            result["lockups"] += lane["lockups"]
            result["pass_cells"] += lane["pass_cells"]
            result["domains"] += [(kind, f"{instance}/{name}", root) for kind, name, root in lane["domains"]]
            net = graph.pin_net(instance, lane["end"])
            if net is None:
                result["errors"].append(f"{instance}.{lane['end']} is not connected")
                return result
            continue
        if instance in visited:
            result["errors"].append(f"the chain loops back to {instance}")
            return result
        visited.add(instance)
        if re.search(sync_pattern, instance):
            result["errors"].append(f"synchronizer first stage {instance} is in the chain")
        out_net, inverting = flop_output(graph, instance)
        result["flops"].append(instance)
        result["domains"].append(("flop", instance, clock_root(instance)))
        result["length"] += 1
        result["inversions"] += int(inverting)
        if out_net is None:
            result["errors"].append(f"{instance} has no output connected")
            return result
        net = out_net


def flow_lengths(path):
    """Chain lengths that the layout flow reported in its placement log."""
    if not path.is_file():
        return None
    lengths = {}
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"^Scan chain (\d+): (\d+) flops$", line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def trace(arguments):
    cells, kinds = read_cells(arguments.cells)
    if not cells:
        raise NetlistError("no cell models read")
    for path in (arguments.top, arguments.lane):
        if not path.is_file():
            raise NetlistError(f"netlist {path} not found")
    print(f"scan trace: reading {arguments.lane}")
    lane_modules = Reader(arguments.lane).modules()
    if arguments.lane_module not in lane_modules:
        raise NetlistError(f"{arguments.lane} has no module {arguments.lane_module}")
    lane_module = lane_modules[arguments.lane_module]
    print(f"scan trace: reading {arguments.top}")
    top_modules = Reader(arguments.top).modules()
    if arguments.top_module not in top_modules:
        raise NetlistError(f"{arguments.top} has no module {arguments.top_module}")
    if arguments.lane_module in top_modules and top_modules[arguments.lane_module].instances:
        raise NetlistError(f"{arguments.top} holds the content of {arguments.lane_module} itself")
    top_module = top_modules[arguments.top_module]

    lane_graph = Graph(lane_module, cells, kinds, {})
    top_graph = Graph(top_module, cells, kinds, {arguments.lane_module: lane_module})
    lanes = sorted(name for name, (cell, _, _) in top_graph.instances.items()
                   if cell == arguments.lane_module)
    print(f"scan trace: {len(lane_graph.instances)} lane instances, "
          f"{len(top_graph.instances)} top instances, lanes {' '.join(lanes)}")

    # Trace the lane's chains once
    lane_clock = clock_roots(lane_graph, arguments.clocks)
    lane_chains = {}
    for bit in port_bits(lane_module, "scan_in"):
        lane_chains[bit] = trace_module(lane_graph, bit, "scan_out", set(), None, arguments.sync_pattern,
                                        lane_clock)
        chain = lane_chains[bit]
        print(f"scan trace: lane {bit} -> {chain['end']}: {chain['length']} flops, "
              f"{chain['lockups']} lockups, {chain['inverters']} inverters, "
              f"clocks in order: {domain_summary(chain['domains'])}"
              + (f", {'; '.join(chain['errors'])}" if chain["errors"] else ""))

    def lane_result(instance, pin):
        return lane_chains[pin]

    # Trace the top's chains through the lanes
    top_clock = clock_roots(top_graph, arguments.clocks)
    top_chains = {}
    for bit in port_bits(top_module, "scan_in"):
        top_chains[bit] = trace_module(top_graph, bit, "scan_out", set(lanes), lane_result,
                                       arguments.sync_pattern, top_clock)

    # Leave no scan flop outside a chain
    # Spare flops, named spare_* with D, SE and SI tied low, are the only scan
    # flops that may stay off every chain. They are listed apart.
    def orphans(graph, chains):
        in_chains = {}
        for chain in chains.values():
            for flop in chain["flops"]:
                in_chains[flop] = in_chains.get(flop, 0) + 1
        flops = [name for name in graph.instances if is_scan_flop(graph, name)]
        outside = [name for name in flops if name not in in_chains]
        spares = sorted((name for name in outside if is_spare_name(name) and not untied_pins(graph, name)),
                        key=natural_order)
        missing = [name for name in outside if name not in spares]
        repeated = [name for name, count in in_chains.items() if count > 1]
        return len(flops), missing, repeated, spares

    lane_flops, lane_missing, lane_repeated, lane_spares = orphans(lane_graph, lane_chains)
    top_flops, top_missing, top_repeated, top_spares = orphans(top_graph, top_chains)
    general_errors = []

    # List the spare flops apart
    def list_names(label, names):
        for first in range(0, len(names), 6):
            print(f"scan trace: {label} {' '.join(names[first:first + 6])}")

    if lane_spares:
        print(f"scan trace: {len(lane_spares) * len(lanes)} lane spare flops on no chain, tied low, "
              f"{len(lane_spares)} in each of {len(lanes)} lanes")
        for lane in lanes:
            list_names(f"spare flops of {lane}:", [f"{lane}/{name}" for name in lane_spares])
    if top_spares:
        print(f"scan trace: {len(top_spares)} top spare flops on no chain, tied low")
        list_names("spare flops of the top:", top_spares)
    for where, graph, missing in (("lane", lane_graph, lane_missing), ("top", top_graph, top_missing)):
        for name in missing:
            if is_spare_name(name):
                general_errors.append(f"{where} spare flop {name} is in no chain and has "
                                      f"{', '.join(untied_pins(graph, name))} not tied low")

    # Leave only synchronizer stages without scan
    for where, graph in (("lane", lane_graph), ("top", top_graph)):
        plain = [name for name, (cell, _, directions) in graph.instances.items()
                 if re.match(r"^(DFF|ASYNC_DFF)", base_cell(cell)) and "SI" not in directions]
        unsynchronized = [name for name in plain if not re.search(arguments.stage_pattern, name)]
        print(f"scan trace: {len(plain)} {where} flops without scan, "
              f"{len(plain) - len(unsynchronized)} of them synchronizer stages")
        if unsynchronized:
            general_errors.append(f"{len(unsynchronized)} {where} flops are neither scan flops nor "
                                  f"synchronizer stages (first {unsynchronized[0]})")
    for where, missing, repeated in (("lane", lane_missing, lane_repeated),
                                     ("top", top_missing, top_repeated)):
        if missing:
            general_errors.append(f"{len(missing)} {where} scan flops are in no chain "
                                  f"(first {missing[0]})")
        if repeated:
            general_errors.append(f"{len(repeated)} {where} scan flops are in two chains")
    print(f"scan trace: {lane_flops} scan flops in the lane, {top_flops} in the top")

    lane_log = flow_lengths(arguments.lane_log)
    top_log = flow_lengths(arguments.top_log)
    if lane_log is None:
        general_errors.append(f"placement log {arguments.lane_log} not found")
    if top_log is None:
        general_errors.append(f"placement log {arguments.top_log} not found")

    # Compare each chain with the plan and the flow's report
    chains = []
    for index in range(arguments.chains):
        bit = f"scan_in[{index}]"
        chain = top_chains.get(bit)
        errors = list(chain["errors"]) if chain else [f"the top has no port {bit}"]
        if index < 2 * len(lanes):
            lane = f"u_lane{index // 2}"
            lane_chain = index % 2
            log = lane_log
            log_index = lane_chain
            expected_segments = [(lane, f"scan_in[{lane_chain}]", f"scan_out[{lane_chain}]")]
        else:
            lane = "top"
            log = top_log
            log_index = index
            expected_segments = []
        if chain and not chain["errors"]:
            if chain["end"] != f"scan_out[{index}]":
                errors.append(f"the chain ends on {chain['end']}")
            segments = [(segment["instance"], segment["enter"], segment["leave"])
                        for segment in chain["segments"]]
            if segments != expected_segments:
                errors.append(f"the chain passes {segments or 'no lane'}")
        if chain and not chain["errors"]:
            problems = check_lockups(chain["domains"])
            errors += problems[:3]
            if len(problems) > 3:
                errors.append(f"{len(problems) - 3} more clock order problems")
        flow_length = None if log is None else log.get(log_index)
        length = chain["length"] if chain and not chain["errors"] else None
        if log is not None and flow_length is None:
            errors.append(f"the placement log gives no length for chain {log_index}")
        if length is not None and flow_length is not None and length != flow_length:
            errors.append(f"traced {length} flops, the placement log reports {flow_length}")
        chains.append({
            "index": index,
            "where": lane,
            "length": length,
            "flow_length": flow_length,
            "inverted": None if length is None else chain["inversions"] % 2,
            "lockups": chain["lockups"] if chain else None,
            "inverters": chain["inverters"] if chain else None,
            "clocks": domain_summary(chain["domains"]) if chain else "",
            "pass_cells": chain["pass_cells"] if chain else None,
            "errors": errors,
        })

    lengths = [value for chain in chains for value in (chain["length"], chain["flow_length"])
               if value is not None]
    longest = max(lengths) if lengths else arguments.default_length
    shift_cycles = longest + arguments.margin
    record = {
        "top": str(arguments.top),
        "lane": str(arguments.lane),
        "lane_flops": lane_flops,
        "top_flops": top_flops,
        "errors": general_errors,
        "chains": chains,
        "shift_cycles": shift_cycles,
    }
    if lane_spares or top_spares:
        record["spare_flops"] = {"lane": lane_spares, "lanes": lanes, "top": top_spares}
    arguments.out.write_text(json.dumps(record, indent=2) + "\n")

    # Tell the testbench what to expect
    words = [f"+chains={arguments.chains}", f"+shift_cycles={shift_cycles}",
             f"+flush_cycles={shift_cycles}"]
    for chain in chains:
        words.append(f"+length{chain['index']}={-1 if chain['length'] is None else chain['length']}")
        words.append(f"+inverted{chain['index']}={0 if chain['inverted'] is None else chain['inverted']}")
    arguments.plusargs.write_text("\n".join(words) + "\n")

    for chain in chains:
        status = "; ".join(chain["errors"]) if chain["errors"] else "traced"
        print(f"scan trace: chain {chain['index']} ({chain['where']}): {chain['length']} flops, "
              f"flow {chain['flow_length']}, {chain['inverters']} inverters, "
              f"{'inverting' if chain['inverted'] else 'non-inverting'}, clocks {chain['clocks']}: {status}")
    for error in general_errors:
        print(f"scan trace: {error}")
    return 0


# Shift results against the trace

def report(arguments):
    if not arguments.trace.is_file():
        print(f"scan report: trace {arguments.trace} not found")
        return 1
    record = json.loads(arguments.trace.read_text())
    if not arguments.log.is_file():
        print(f"scan report: simulation log {arguments.log} not found")
        return 1
    measured = {}
    closing = None
    for line in arguments.log.read_text(errors="replace").splitlines():
        match = re.match(r"^scan shift: chain (\d+) traced -?\d+ \S+ measured (-?\d+) "
                         r"(inverting|non-inverting|unknown) shift (pass|fail) ones (pass|fail) "
                         r"zeros (pass|fail)$", line.strip())
        if match:
            measured[int(match.group(1))] = {
                "length": int(match.group(2)),
                "inversion": match.group(3),
                "shift": match.group(4),
                "ones": match.group(5),
                "zeros": match.group(6),
            }
        match = re.match(r"^scan_shift: (\d+) passed, (\d+) failed$", line.strip())
        if match:
            closing = (int(match.group(1)), int(match.group(2)))

    rows = []
    failed = 0
    for chain in record["chains"]:
        sim = measured.get(chain["index"])
        reasons = list(chain["errors"])
        if sim is None:
            reasons.append("no shift result")
        else:
            if chain["length"] is not None and sim["length"] != chain["length"]:
                reasons.append(f"measured {sim['length']}")
            expected_inversion = None if chain["inverted"] is None else \
                ("inverting" if chain["inverted"] else "non-inverting")
            if expected_inversion and sim["inversion"] != expected_inversion:
                reasons.append(f"output {sim['inversion']}")
            for phase in ("shift", "ones", "zeros"):
                if sim[phase] != "pass":
                    reasons.append(f"{phase} failed")
        if reasons:
            failed += 1
        rows.append((chain["index"], chain["where"],
                     "-" if chain["length"] is None else chain["length"],
                     "-" if chain["flow_length"] is None else chain["flow_length"],
                     "-" if sim is None or sim["length"] < 0 else sim["length"],
                     "-" if chain["inverted"] is None else ("yes" if chain["inverted"] else "no"),
                     "-" if chain["lockups"] is None else chain["lockups"],
                     "fail" if reasons else "pass",
                     "; ".join(reasons)))

    print("scan report: chain  where    traced  flow  measured  inverts  lockups  result")
    for row in rows:
        print(f"scan report: {row[0]:>5}  {row[1]:<7}  {row[2]:>6}  {row[3]:>4}  {row[4]:>8}  "
              f"{row[5]:>7}  {row[6]:>7}  {row[7]}" + (f"  ({row[8]})" if row[8] else ""))
    spares = record.get("spare_flops")
    if spares:
        print(f"scan report: {len(spares['lane']) * len(spares['lanes'])} lane spare flops "
              f"({len(spares['lane'])} in each of {len(spares['lanes'])} lanes) and {len(spares['top'])} top spare "
              f"flops are on no chain, tied low, as the trace lists them")
    for error in record["errors"]:
        print(f"scan report: {error}")
    if closing is None:
        print("scan report: the simulation log has no closing line")
        failed = max(failed, 1)
    elif closing[1] != 0 or closing[0] != len(record["chains"]):
        print(f"scan report: the testbench reports {closing[0]} passed, {closing[1]} failed")
        failed = max(failed, 1)
    passed = len(rows) - failed if not record["errors"] else 0
    if record["errors"]:
        failed = len(rows)
    print(f"scan_chains: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--top", required=True, type=pathlib.Path)
    trace_parser.add_argument("--lane", required=True, type=pathlib.Path)
    trace_parser.add_argument("--top-module", default="rxbuf")
    trace_parser.add_argument("--lane-module", default="rxbuf_lane")
    trace_parser.add_argument("--top-log", required=True, type=pathlib.Path)
    trace_parser.add_argument("--lane-log", required=True, type=pathlib.Path)
    trace_parser.add_argument("--cells", required=True, nargs="+", type=pathlib.Path)
    trace_parser.add_argument("--chains", type=int, default=10)
    trace_parser.add_argument("--sync-pattern", default=r"sync\..*first_stage")
    trace_parser.add_argument("--stage-pattern", default=r"sync\..*_stage")
    trace_parser.add_argument("--clocks", nargs="+", default=["core_clk", "fe_clk", "ring_clk"])
    trace_parser.add_argument("--margin", type=int, default=256)
    trace_parser.add_argument("--default-length", type=int, default=4096)
    trace_parser.add_argument("--out", required=True, type=pathlib.Path)
    trace_parser.add_argument("--plusargs", required=True, type=pathlib.Path)

    report_parser = commands.add_parser("report")
    report_parser.add_argument("--trace", required=True, type=pathlib.Path)
    report_parser.add_argument("--log", required=True, type=pathlib.Path)

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace(arguments)
        return report(arguments)
    except NetlistError as error:
        print(f"scan {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
