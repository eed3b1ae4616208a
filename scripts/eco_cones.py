#!/usr/bin/env python3
# Functional ECO cones

import argparse
import fnmatch
import gzip
import hashlib
import pathlib
import random
import re
import sys

from scan_chains import NetlistError, Reader, bit_list, port_bits

parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True, type=pathlib.Path,
                    help="netlist of the routed database, written by the layout tool")
parser.add_argument("--patched", required=True, type=pathlib.Path,
                    help="synthesized netlist of the patched RTL")
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", nargs="+", required=True, type=pathlib.Path)
parser.add_argument("--hold-low", nargs="*", default=[],
                    help="input ports held at 0, as in functional mode")
parser.add_argument("--inserted-ports", nargs="*", default=[],
                    help="output ports that the layout rewired (scan), not compared")
parser.add_argument("--patterns", type=int, default=16384)
parser.add_argument("--max-cells", type=int, default=100)
parser.add_argument("--plan", required=True, type=pathlib.Path,
                    help="Tcl data file for the ECO stage")
parser.add_argument("--report", required=True, type=pathlib.Path)
arguments = parser.parse_args()

report_lines = []


def say(text):
    print(f"eco cones: {text}")
    report_lines.append(text)


# Read cell functions from Liberty
# Each output of a combinational cell gets its function. Flops, latches, clock
# gates and anything without a function are state: their outputs are free.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0].split("internal_power")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 4000])
                pins.setdefault(bus.group(1), (direction.group(1) if direction else "input", None))
            # A macro's outputs have no function, so they are state as well.
            if not any(direction == "output" and function for direction, function in pins.values()):
                sequential = True
            cells[name] = (sequential, pins)
    return cells


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return compile(expression.strip(), function, "eval")


# Read a flat netlist into drivers, sinks and instances
class Netlist:
    def __init__(self, path, top, cells):
        modules = Reader(path).modules()
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        module = modules[top]
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(bit_list(module, left), bit_list(module, right)):
                if a is not None and b is not None:
                    self.union(a, b)
        self.inputs = set()
        self.outputs = set()
        for port in module.ports:
            for bit in port_bits(module, port):
                if module.directions.get(port) == "input":
                    self.inputs.add(self.find(bit))
                else:
                    self.outputs.add(bit)
        self.instances = {}
        self.driver = {}
        self.sinks = {}
        for cell, name, pins in module.instances:
            name = name.lstrip("\\")
            if cell in cells:
                _, cell_pins = cells[cell]
                directions = {pin: kind for pin, (kind, _) in cell_pins.items()}
            elif cell in modules:
                directions = dict(modules[cell].directions)
            else:
                directions = None
            connections = {}
            for pin, expression in pins.items():
                if expression is None:
                    continue
                bits = bit_list(module, expression)
                if len(bits) != 1:
                    formal = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    formal = [pin]
                for formal_bit, net in zip(formal, bits):
                    if net is not None:
                        connections[formal_bit] = self.find(net.lstrip("\\"))
            self.instances[name] = (cell, connections, directions)
            for formal_bit, net in connections.items():
                base = formal_bit.split("[")[0]
                if directions is None:
                    kind = "output" if base in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") else "input"
                else:
                    kind = directions.get(base, "input")
                if kind == "output":
                    if net in self.driver:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, formal_bit)
                else:
                    self.sinks.setdefault(net, []).append((name, formal_bit))

    def find(self, net):
        net = net.lstrip("\\")
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


cells = read_liberty(arguments.liberty)
say(f"{len(cells)} cells read from {len(arguments.liberty)} libraries")
compiled = {}
for cell, (sequential, pins) in cells.items():
    if sequential:
        continue
    for pin, (direction, function) in pins.items():
        if direction == "output" and function is not None:
            compiled[(cell, pin)] = python_expression(function)

routed = Netlist(arguments.routed, arguments.top, cells)
patched = Netlist(arguments.patched, arguments.top, cells)
say(f"routed netlist: {len(routed.instances)} instances; patched netlist: {len(patched.instances)} instances")

# Simulate both netlists on the same random values
# Every port and every state element's output gets one random word, seeded by
# its name, so a net of either netlist that computes the same function of them
# carries the same word.
WIDTH = arguments.patterns
MASK = (1 << WIDTH) - 1
held_low = set(arguments.hold_low)


def free_word(key):
    if key in held_low:
        return 0
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


def simulate(netlist):
    words = {}

    def value(net):
        if net in words:
            return words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in words:
                stack.pop()
                continue
            if current in netlist.inputs:
                words[current] = free_word(current)
                stack.pop()
                continue
            if current not in netlist.driver:
                raise NetlistError(f"net {current} has no driver")
            instance, pin = netlist.driver[current]
            cell, connections, _ = netlist.instances[instance]
            key = (cell, pin)
            if key not in compiled:
                words[current] = free_word(f"{instance}/{pin}")
                stack.pop()
                continue
            inputs = {formal: net for formal, net in connections.items()
                      if cells[cell][1].get(formal, ("output",))[0] == "input"}
            missing = [net for net in inputs.values() if net not in words]
            if missing:
                stack.extend(missing)
                continue
            scope = {"ZERO": 0, "ONE": MASK}
            for formal, net in inputs.items():
                scope[formal] = words[net]
            for input_pin, (direction, _) in cells[cell][1].items():
                if direction == "input" and input_pin not in scope:
                    raise NetlistError(f"{instance} ({cell}) has pin {input_pin} unconnected")
            words[current] = eval(compiled[key], scope) & MASK
            stack.pop()
        return words[net]

    for net in list(netlist.driver) + list(netlist.inputs):
        value(net)
    return words


routed_words = simulate(routed)
patched_words = simulate(patched)


# Compare every state input and output port
def is_clock_pin(pin):
    return pin in ("CLK", "clk") or pin.endswith("clk") or pin.endswith("CLK")


def state_sinks(netlist):
    sinks = {}
    for name, (cell, connections, _) in netlist.instances.items():
        if cell in cells and not cells[cell][0]:
            continue
        for formal, net in connections.items():
            base = formal.split("[")[0]
            direction = cells[cell][1].get(base, ("input",))[0] if cell in cells else "input"
            if cell not in cells:
                direction = "output" if netlist.driver.get(net) == (name, formal) else "input"
            if direction != "input" or is_clock_pin(base):
                continue
            sinks[f"{name}/{formal}"] = net
    for port in netlist.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted_ports):
            continue
        sinks[f"port {port}"] = netlist.find(port)
    return sinks


routed_sinks = state_sinks(routed)
patched_sinks = state_sinks(patched)
changed = []
compared = 0
for key, net in sorted(patched_sinks.items()):
    if key not in routed_sinks:
        if key.startswith("port "):
            raise NetlistError(f"{key} is not in the routed netlist")
        continue
    compared += 1
    if patched_words[net] != routed_words[routed_sinks[key]]:
        changed.append(key)
missing = [key for key in patched_sinks if key not in routed_sinks]
say(f"{compared} state inputs and output ports compared, {len(changed)} changed, "
    f"{len(missing)} of the patched netlist not in the routed one")
for key in missing:
    say(f"  not in the routed netlist: {key}")
for key in changed:
    say(f"  changed: {key}")
if missing:
    sys.exit("eco cones: the patched netlist has state that the routed one lacks; no flop may be added")
if not changed:
    sys.exit("eco cones: nothing changed, so there is no ECO to make")
if any(key.startswith("port ") for key in changed):
    sys.exit("eco cones: an output port changed function without a register; not supported")

# Index the routed nets by their word
# Port nets and nets that a state element drives are left as they are found;
# a new gate may read any net whose word it needs.
by_word = {}
for net, word in routed_words.items():
    by_word.setdefault(word, []).append(net)


def candidate_rank(net):
    driver = routed.driver.get(net)
    port = net in routed.inputs or net in routed.outputs
    return (port, driver is None, len(routed.sinks.get(net, [])), net)


# Copy each changed cone, stopping at nets that the routed netlist has
new_cells = []
new_nets = []
reused = {}
made = {}


def need(net):
    if net in made:
        return made[net]
    word = patched_words[net]
    if word in by_word:
        choice = min(by_word[word], key=candidate_rank)
        reused[choice] = reused.get(choice, 0) + 1
        made[net] = ("old", choice)
        return made[net]
    if net not in patched.driver:
        raise NetlistError(f"patched net {net} has no driver and no match")
    instance, pin = patched.driver[net]
    cell, connections, _ = patched.instances[instance]
    if (cell, pin) not in compiled:
        raise NetlistError(f"patched net {net} comes from state {instance} with no match in the routed netlist")
    new_net = f"eco_net_{len(new_nets)}"
    new_nets.append(new_net)
    made[net] = ("new", new_net)
    pins = {}
    for formal, input_net in connections.items():
        if cells[cell][1].get(formal, ("output",))[0] != "input":
            continue
        pins[formal] = need(input_net)
    pins[pin] = ("new", new_net)
    new_cells.append((f"eco_cell_{len(new_cells)}", cell, instance, pins))
    return made[net]


# Find the pin to rewire for each changed state input
# Buffers and delay cells that the layout added in front of the pin stay in
# place: the new cone drives the first of them.
def is_buffer(cell):
    if cell not in cells or cells[cell][0]:
        return False
    pins = cells[cell][1]
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
    return len(inputs) == 1 and len(outputs) == 1 and outputs[0][1] is not None \
        and outputs[0][1].strip("() ") == inputs[0]


rewires = []
for key in changed:
    instance, formal = key.split("/", 1)
    root = need(patched_sinks[key])
    if root[0] != "new":
        raise NetlistError(f"{key}: the new function is already a net of the routed netlist ({root[1]})")
    load = (instance, formal)
    net = routed.instances[instance][1][formal]
    while net in routed.driver and len(routed.sinks.get(net, [])) == 1:
        driver, driver_pin = routed.driver[net]
        driver_cell, driver_connections, _ = routed.instances[driver]
        if not is_buffer(driver_cell):
            break
        input_pin = [pin for pin in driver_connections if pin != driver_pin][0]
        load = (driver, input_pin)
        net = driver_connections[input_pin]
    rewires.append((load[0], load[1], root[1], key))
    say(f"  rewire {load[0]}/{load[1]} (was {net}) for {key}")

say(f"{len(new_cells)} cells to add, {len(reused)} routed nets read by them")
for name, cell, origin, pins in new_cells:
    connections = ", ".join(f"{pin}={kind[0]}:{net}" for pin, (kind, net) in sorted(pins.items()))
    say(f"  {name} {cell} (from {origin}): {connections}")
if len(new_cells) > arguments.max_cells:
    sys.exit(f"eco cones: {len(new_cells)} cells exceed the limit of {arguments.max_cells}")


# Write the plan as Tcl data
def braced(text):
    if "{" in text or "}" in text or "\\" in text:
        raise NetlistError(f"name {text} can't be written as Tcl data")
    return "{" + text + "}"


lines = ["# ECO plan, written by scripts/eco_cones.py; do not edit",
         f"# routed {arguments.routed.name}, patched {arguments.patched.name}"]
lines.append("set eco_nets {" + " ".join(braced(net) for net in new_nets) + "}")
lines.append("set eco_cells {")
for name, cell, origin, pins in new_cells:
    pin_list = " ".join(f"{braced(pin)} {braced(net)}" for pin, (kind, net) in sorted(pins.items()))
    lines.append(f"  {{{braced(name)} {braced(cell)} {{{pin_list}}}}}")
lines.append("}")
lines.append("set eco_rewires {")
for instance, pin, net, key in rewires:
    lines.append(f"  {{{braced(instance)} {braced(pin)} {braced(net)}}}")
lines.append("}")
arguments.plan.write_text("\n".join(lines) + "\n")
arguments.report.write_text("\n".join(report_lines) + "\n")
say(f"wrote {arguments.plan}")
