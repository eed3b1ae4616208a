#!/usr/bin/env python3
# Faulty netlist copies for the gate-level checks

import argparse
import pathlib
import re
import sys

# Keep the checkout free of compiled files
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_chains  # noqa: E402


def load(arguments):
    cells, kinds = scan_chains.read_cells(arguments.cells)
    modules = scan_chains.Reader(arguments.netlist).modules()
    if arguments.module not in modules:
        sys.exit(f"probe: {arguments.netlist} has no module {arguments.module}")
    module = modules[arguments.module]
    submodules = {name: other for name, other in modules.items() if name != arguments.module}
    for path in arguments.submodules:
        submodules.update(scan_chains.Reader(path).modules())
    return scan_chains.Graph(module, cells, kinds, submodules)


def instance_span(text, cell, name):
    match = re.search(r"(?m)^\s*" + re.escape(cell) + r"\s+" + re.escape(name) + r"(\s+|\s*\()", text)
    if not match:
        sys.exit(f"probe: instance {name} not found in the text")
    end = text.index(";", match.end())
    return match.start(), end + 1


def set_pin(text, graph, instance, pin, net):
    cell = graph.instances[instance][0]
    start, end = instance_span(text, cell, instance)
    block = text[start:end]
    block, count = re.subn(r"\." + pin + r"\(\s*[^)]*\)", f".{pin}({net})", block)
    if count != 1:
        sys.exit(f"probe: {instance} has {count} {pin} connections")
    return text[:start] + block + text[end:]


def add_wire(text, module, name):
    match = re.search(r"(?s)\bmodule\s+" + re.escape(module) + r"\b.*?;", text)
    return text[:match.end()] + f"\n wire {name};" + text[match.end():]


def net_text(name):
    return name + " " if name.startswith("\\") else name


def chain_links(graph):
    """Pairs of scan flops where the first drives the second's scan input directly."""
    links = []
    flops = [name for name in graph.instances if scan_chains.is_scan_flop(graph, name)]
    driver_of = {}
    for name in flops:
        out_net, _ = scan_chains.flop_output(graph, name)
        if out_net is not None:
            driver_of[out_net] = name
    for name in flops:
        si_net = graph.pin_net(name, "SI")
        if si_net in driver_of and driver_of[si_net] != name:
            links.append((driver_of[si_net], name))
    return links


def original_net(graph, instance, pin):
    return graph.instances[instance][1][pin]


def cut(arguments):
    graph = load(arguments)
    links = chain_links(graph)
    if not links:
        sys.exit("probe: no flop drives another flop's scan input directly")
    _, victim = links[len(links) // 2]
    text = arguments.netlist.read_text()
    text = set_pin(text, graph, victim, "SI", "scan_probe_open")
    text = add_wire(text, arguments.module, "scan_probe_open")
    arguments.out.write_text(text)
    print(f"probe: scan input of {victim} cut")


def bypass(arguments):
    graph = load(arguments)
    links = chain_links(graph)
    heads = {second: first for first, second in links}
    for first, second in links[len(links) // 2:]:
        if first in heads:
            break
    else:
        sys.exit("probe: no three flops in a row")
    skipped = first
    text = arguments.netlist.read_text()
    text = set_pin(text, graph, second, "SI", net_text(original_net(graph, skipped, "SI")))
    text = set_pin(text, graph, skipped, "SI", net_text(original_net(graph, skipped, "QN")))
    arguments.out.write_text(text)
    print(f"probe: {skipped} left out of its chain, {second} takes its scan input")


def unreset(arguments):
    graph = load(arguments)
    start = graph.find(f"{arguments.port}")
    seen = {start}
    frontier = [start]
    target = None
    while frontier and target is None:
        following = []
        for net in frontier:
            for instance, _ in graph.drivers.get(net, []):
                if scan_chains.is_scan_flop(graph, instance):
                    target = instance
                    break
                connections, directions = graph.instances[instance][1:]
                for formal_bit, driven in connections.items():
                    if directions.get(formal_bit.split("[")[0]) == "input":
                        root = graph.find(driven)
                        if root not in seen:
                            seen.add(root)
                            following.append(root)
            if target:
                break
        frontier = following
    if target is None:
        sys.exit(f"probe: no flop drives {arguments.port}")
    text = arguments.netlist.read_text()
    text = set_pin(text, graph, target, "D", net_text(original_net(graph, target, "QN")))
    arguments.out.write_text(text)
    print(f"probe: {target}, which drives {arguments.port}, now only feeds back on itself")


def lockup(arguments):
    graph = load(arguments)
    for latch, (cell, connections, directions) in graph.instances.items():
        if scan_chains.pass_cell(graph, cell)[0] != "lockup" or "Q" not in connections or "D" not in connections:
            continue
        followers = [name for name, pin in graph.sinks.get(graph.find(connections["Q"]), [])
                     if pin == "SI" and scan_chains.is_scan_flop(graph, name)]
        if followers:
            break
    else:
        sys.exit("probe: no lockup latch drives a scan input")
    text = arguments.netlist.read_text()
    for follower in followers:
        text = set_pin(text, graph, follower, "SI", net_text(connections["D"]))
    arguments.out.write_text(text)
    print(f"probe: lockup latch {latch} bypassed, {' '.join(followers)} take its input")


def unreadable(arguments):
    text = arguments.netlist.read_text()
    text = add_wire(text, arguments.module, "scan_probe_and")
    text = text.replace(" wire scan_probe_and;", " wire scan_probe_and;\n assign scan_probe_and = scan_en & test_mode;", 1)
    arguments.out.write_text(text)
    print("probe: a gate written as an assign statement added")


def plusarg(arguments):
    text = arguments.file.read_text()
    pattern = re.compile(rf"^\+{re.escape(arguments.name)}=(-?\d+)$", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"probe: no +{arguments.name} in {arguments.file}")
    value = int(match.group(1)) + arguments.add
    arguments.out.write_text(pattern.sub(f"+{arguments.name}={value}", text))
    print(f"probe: +{arguments.name} changed from {match.group(1)} to {value}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("cut", cut), ("bypass", bypass), ("lockup", lockup), ("unreset", unreset),
                           ("unreadable", unreadable)):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True, type=pathlib.Path)
        command.add_argument("--module", required=True)
        command.add_argument("--cells", required=True, nargs="+", type=pathlib.Path)
        command.add_argument("--submodules", nargs="*", default=[], type=pathlib.Path)
        command.add_argument("--out", required=True, type=pathlib.Path)
        if name == "unreset":
            command.add_argument("--port", required=True)
        command.set_defaults(function=function)
    command = commands.add_parser("plusarg")
    command.add_argument("--file", required=True, type=pathlib.Path)
    command.add_argument("--name", required=True)
    command.add_argument("--add", type=int, required=True)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(function=plusarg)
    arguments = parser.parse_args()
    try:
        arguments.function(arguments)
    except scan_chains.NetlistError as error:
        sys.exit(f"probe: {error}")


if __name__ == "__main__":
    main()
