#!/usr/bin/env python3
"""Spare group check of a routed level.

Finds the spare groups of release 2.1 in a level's DEF by their instance
names and checks their cells, span, tie nets, open outputs, flop clocks and
reach over the level's registers (architecture plan, "Release 2.1: spare
cells for metal-only changes"). A metal-only change names the spare cells
that it uses (--used); they are listed apart, and every other spare input
must still be tied and every other output open. The plant command writes a
copy of a DEF with one fault, for the probes.
"""
import argparse
import math
import re
import sys
from collections import defaultdict, namedtuple
from pathlib import Path

# One group, by cell and count
GROUP_CELLS = {"INVx2": 2, "NAND2xp5": 2, "NOR2xp33": 2, "AOI21xp5": 1, "OAI21xp5": 1, "AOI22xp5": 1,
               "XOR2xp5": 1, "BUFx4": 1, "SDFHx1": 1, "TIELOx1": 1, "TIEHIx1": 1}
FLAVOR = "_ASAP7_75t_R"
FLOP = "SDFHx1"
TIE_LOW = "TIELOx1"
SPARE_NAME = re.compile(r"spare_(\d+)_([A-Za-z0-9]+)_(\d+)")
TIE_NET = re.compile(r"spare_(\d+)_tie_lo")
# Flops and latches of the cell library. Clock gates have a CLK pin too.
REGISTER_MASTER = re.compile(r"(ASYNC_DFF|DFF|SDF|DLL|DHL)")
CLOCK_GATE_MASTER = re.compile(r"ICG")
FAULTS = ("missing_group", "untied_input", "signal_input")

Macro = namedtuple("Macro", "kind width height pins")
Pin = namedtuple("Pin", "direction use point")
Component = namedtuple("Component", "master x y orient")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def is_spare(name):
    return name.startswith("spare_")


# LEF macros: class, size and pins

def read_lefs(paths):
    macros = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"LEF {path} not found")
        text = path.read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise InputError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                rects = re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)",
                                   pin.group(2))
                point = None
                if rects:
                    point = (sum(float(r[0]) + float(r[2]) for r in rects) / (2 * len(rects)),
                             sum(float(r[1]) + float(r[3]) for r in rects) / (2 * len(rects)))
                pins[pin.group(1)] = Pin(direction.group(1) if direction else None,
                                         use.group(1) if use else "SIGNAL", point)
            macros[match.group(1)] = Macro(kind.group(1), float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        raise InputError("the LEFs hold no macro")
    return macros


# DEF components and nets

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.duplicates = []
        self.fill = 0
        self.nets = {}
        self.pin_net = {}


def read_def(path, with_nets=True):
    if not path.is_file():
        raise InputError(f"DEF {path} not found")
    layout = Layout()
    declared = {}
    parsed = defaultdict(int)
    section = None
    net = None
    in_connections = False
    pending = []
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    layout.design = words[1]
                elif words[0] == "UNITS":
                    layout.units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) < 4:
                        raise InputError(f"{path}:{number}: unparsed DIEAREA")
                    layout.die = values[:4]
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    if layout.units is None:
                        raise InputError(f"{path}:{number}: {words[0]} before UNITS")
                    if words[0] == "NETS" and not with_nets:
                        break
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if stripped == f"END {section}":
                if parsed[section] != declared[section]:
                    raise InputError(f"{path}: {section} declares {declared[section]} but holds {parsed[section]}")
                finished = section
                section = None
                if finished == "COMPONENTS" and not with_nets:
                    break
                continue
            if section == "COMPONENTS":
                if not stripped:
                    continue
                match = re.match(r"-\s+(\S+)\s+(\S+)\s.*;$", stripped)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed component: {stripped[:120]}")
                parsed[section] += 1
                name, master = match.groups()
                if master.startswith(("FILLER", "TAPCELL")):
                    layout.fill += 1
                    continue
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", stripped)
                if place:
                    x, y = int(place.group(1)) / layout.units, int(place.group(2)) / layout.units
                    component = Component(master, x, y, place.group(3))
                else:
                    component = Component(master, None, None, None)
                if name in layout.components:
                    layout.duplicates.append(name)
                layout.components[name] = component
                continue
            # A net lists its connections before its options and wires
            if stripped.startswith("- "):
                if net is not None:
                    raise InputError(f"{path}:{number}: net {net} has no closing ';'")
                words = stripped.split()
                net = words[1]
                parsed[section] += 1
                layout.nets[net] = ["SIGNAL", []]
                in_connections = True
                pending = []
                words = words[2:]
            elif net is None:
                if stripped:
                    raise InputError(f"{path}:{number}: unparsed line in NETS: {stripped[:120]}")
                continue
            else:
                words = stripped.split()
            if in_connections:
                for word in words:
                    if word in ("+", ";") and not pending:
                        in_connections = False
                        break
                    pending.append(word)
                    if word == ")":
                        if len(pending) != 4 or pending[0] != "(":
                            raise InputError(f"{path}:{number}: unparsed connection {' '.join(pending)} of net {net}")
                        connection = (pending[1], pending[2])
                        layout.nets[net][1].append(connection)
                        if connection[0] != "PIN":
                            if connection in layout.pin_net:
                                raise InputError(f"{path}:{number}: pin {' '.join(connection)} on nets "
                                                 f"{layout.pin_net[connection]} and {net}")
                            layout.pin_net[connection] = net
                        pending = []
            if "+ USE " in line:
                layout.nets[net][0] = line.split("+ USE ")[1].split()[0]
            if stripped.endswith(";"):
                if pending:
                    raise InputError(f"{path}:{number}: net {net} ends inside a connection")
                net = None
    for required, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise InputError(f"{path} has no {required}")
    for required in ("COMPONENTS", "NETS") if with_nets else ("COMPONENTS",):
        if required not in declared:
            raise InputError(f"{path} has no {required} section")
        if section == required:
            raise InputError(f"{path}: {required} has no END")
    return layout


# Placement geometry, in um

def swapped(orient):
    return orient in ("E", "W", "FE", "FW")


def box_of(component, macro):
    width, height = (macro.height, macro.width) if swapped(component.orient) else (macro.width, macro.height)
    return component.x, component.y, component.x + width, component.y + height


def centre_of(component, macro):
    x0, y0, x1, y1 = box_of(component, macro)
    return (x0 + x1) / 2, (y0 + y1) / 2


def pin_point(component, macro, pin):
    """Place of a pin's shapes after the orientation."""
    if pin not in macro.pins or macro.pins[pin].point is None:
        raise InputError(f"pin {pin} of {component.master} has no shape in the LEFs")
    x, y = macro.pins[pin].point
    w, h = macro.width, macro.height
    placed = {"N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
              "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x)}
    if component.orient not in placed:
        raise InputError(f"unknown orientation {component.orient} of a {component.master}")
    local = placed[component.orient]
    return component.x + local[0], component.y + local[1]


def region_of(name):
    match = re.match(r"([^./]+)[./]", name)
    return match.group(1) if match else "top"


# The check

class Report:
    def __init__(self):
        self.lines = []
        self.results = []

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def result(self, check, passed, text, details=()):
        for detail in details:
            self.lines.append(f"  {detail}")
        self.say(f"{'PASS' if passed else 'FAIL'} {check}: {text}")
        self.results.append((check, passed))


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def listed(items, limit=4):
    items = list(items)
    shown = ", ".join(items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


def check_groups(layout, macros, arguments, report):
    groups = defaultdict(dict)
    problems = []
    for name, component in layout.components.items():
        if not is_spare(name):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            problems.append(f"{name} breaks the naming pattern")
            continue
        number, cell, index = match.group(1), match.group(2), match.group(3)
        if str(int(number)) != number or str(int(index)) != index:
            problems.append(f"{name} has a padded number")
            continue
        if cell not in GROUP_CELLS:
            problems.append(f"{name} is no cell of a group")
            continue
        if int(index) >= GROUP_CELLS[cell]:
            problems.append(f"{name} is one {cell} too many")
        if component.master != cell + FLAVOR:
            problems.append(f"{name} is a {component.master}")
        if component.x is None:
            problems.append(f"{name} is not placed")
            continue
        if component.master not in macros:
            raise InputError(f"master {component.master} of {name} is in no LEF")
        groups[int(number)][(cell, int(index))] = name
    for name in layout.duplicates:
        if is_spare(name):
            problems.append(f"{name} is named twice")

    # Whole groups, numbered from 0 without a gap
    wanted = {(cell, index) for cell, count in GROUP_CELLS.items() for index in range(count)}
    for number in sorted(groups):
        missing = sorted(f"{cell}_{index}" for cell, index in wanted - set(groups[number]))
        if missing:
            problems.append(f"group {number} lacks {listed(missing)}")
    if groups:
        for number in sorted(set(range(max(groups) + 1)) - set(groups)):
            problems.append(f"group {number} missing from groups 0 to {max(groups)}")
    else:
        problems.append("no spare_* cells in the DEF")
    if not arguments.groups_min <= len(groups) <= arguments.groups_max:
        problems.append(f"{len(groups)} groups outside {arguments.groups_min} to {arguments.groups_max}")

    rows = set()
    for cells in groups.values():
        length = sum(macros[layout.components[name].master].width for name in cells.values())
        area = sum(macros[layout.components[name].master].width * macros[layout.components[name].master].height
                   for name in cells.values())
        rows.add((round(length, 3), round(area, 2)))
    sizes = "; ".join(f"{length:.2f} um of row and {area:.2f} um2" for length, area in sorted(rows))
    cells = sum(len(members) for members in groups.values())
    if problems:
        report.result("groups", False, f"{len(groups)} groups, {listed(problems)}", problems)
    else:
        report.result("groups", True, f"{len(groups)} groups of {len(wanted)} cells ({cells} cells), "
                      f"{arguments.groups_min} to {arguments.groups_max} wanted, each {sizes}")
    return groups


def check_span(layout, macros, groups, arguments, report):
    if not groups:
        report.result("span", False, "no groups to measure")
        return
    largest = (0.0, None, None)
    problems = []
    for number, cells in sorted(groups.items()):
        centres = {name: centre_of(layout.components[name], macros[layout.components[name].master])
                   for name in cells.values()}
        names = sorted(centres)
        worst = (0.0, None)
        for first in range(len(names)):
            for second in range(first + 1, len(names)):
                distance = math.dist(centres[names[first]], centres[names[second]])
                if distance > worst[0]:
                    worst = (distance, f"{names[first]} to {names[second]}")
        if worst[0] > arguments.span:
            problems.append(f"group {number} spans {worst[0]:.2f} um ({worst[1]})")
        if worst[0] >= largest[0]:
            largest = (worst[0], number, worst[1])
    figures = f"largest {largest[0]:.2f} um in group {largest[1]}, limit {arguments.span:.1f} um"
    if problems:
        report.result("span", False, f"{counted(len(problems), 'group')} too wide ({listed(problems)}), {figures}",
                      problems)
    else:
        report.result("span", True, f"every group within {arguments.span:.1f} um, {figures} ({largest[2]})")


def check_tied(layout, macros, groups, used, report):
    if not groups:
        report.result("tied", False, "no groups to check")
        return
    problems = []
    inputs = 0
    for number, cells in sorted(groups.items()):
        tie = f"spare_{number}_tie_lo"
        for (cell, index), name in sorted(cells.items()):
            if name in used:
                continue
            macro = macros[layout.components[name].master]
            for pin, shape in sorted(macro.pins.items()):
                if shape.direction != "INPUT" or shape.use in ("POWER", "GROUND") or (cell == FLOP and pin == "CLK"):
                    continue
                inputs += 1
                net = layout.pin_net.get((name, pin))
                if net == tie:
                    continue
                if net is None:
                    problems.append(f"{name} {pin} unconnected")
                elif TIE_NET.fullmatch(net):
                    problems.append(f"{name} {pin} on the tie net {net} of another group")
                else:
                    problems.append(f"{name} {pin} on {layout.nets[net][0].lower()} net {plain(net)}")

        # The tie net: driven by the group's own tie cell, holding nothing else
        if tie not in layout.nets:
            problems.append(f"group {number} has no net {tie}")
            continue
        driver = cells.get((TIE_LOW, 0))
        if driver is None or layout.pin_net.get((driver, "L")) != tie:
            problems.append(f"{tie} is not driven by spare_{number}_{TIE_LOW}_0 L")
        strangers = [f"{plain(inst)} {pin}" for inst, pin in layout.nets[tie][1]
                     if not inst.startswith(f"spare_{number}_") or not SPARE_NAME.fullmatch(inst)]
        if strangers:
            problems.append(f"{tie} also holds {listed(strangers)}")
    for net in layout.nets:
        match = TIE_NET.fullmatch(net)
        if match and int(match.group(1)) not in groups:
            problems.append(f"tie net {net} has no group")
    figures = f"{inputs} inputs of {len(groups)} groups" + (f" ({len(used)} used cells apart)" if used else "")
    if problems:
        report.result("tied", False, f"{counted(len(problems), 'fault')} in {figures}: {listed(problems)}", problems)
    else:
        report.result("tied", True, f"{figures} each on its group's tie net, which its TIELOx1 drives "
                      f"and which holds no other pin")


def check_open(layout, macros, groups, used, report):
    if not groups:
        report.result("open", False, "no groups to check")
        return
    problems = []
    unconnected = 0
    alone = 0
    for number, cells in sorted(groups.items()):
        for (cell, index), name in sorted(cells.items()):
            if name in used:
                continue
            macro = macros[layout.components[name].master]
            for pin, shape in sorted(macro.pins.items()):
                if shape.direction != "OUTPUT" or (cell == TIE_LOW and pin == "L"):
                    continue
                net = layout.pin_net.get((name, pin))
                if net is None:
                    unconnected += 1
                elif len(layout.nets[net][1]) == 1:
                    alone += 1
                else:
                    others = [f"{plain(inst)} {other}" for inst, other in layout.nets[net][1] if inst != name]
                    problems.append(f"{name} {pin} drives {plain(net)} to {listed(others, 2)}")
    figures = f"{unconnected + alone + len(problems)} outputs, {unconnected} unconnected, {alone} on nets of their own"
    if problems:
        report.result("open", False, f"{counted(len(problems), 'output')} connected ({listed(problems)}), {figures}",
                      problems)
    else:
        report.result("open", True, figures)


def check_used(layout, macros, used, report):
    """List the used spare cells with their connections; each must be used."""
    problems = []
    rows = []
    for name in sorted(used):
        component = layout.components.get(name)
        if component is None or not SPARE_NAME.fullmatch(name):
            problems.append(f"{name} is no spare cell of the layout")
            continue
        number = SPARE_NAME.fullmatch(name).group(1)
        tie = f"spare_{number}_tie_lo"
        macro = macros[component.master]
        connections = []
        tied = 0
        inputs = 0
        driving = False
        for pin, shape in sorted(macro.pins.items()):
            if shape.use in ("POWER", "GROUND"):
                continue
            net = layout.pin_net.get((name, pin))
            connections.append(f"{pin}={plain(net) if net else 'open'}")
            if shape.direction == "INPUT":
                inputs += 1
                tied += net == tie
            elif shape.direction == "OUTPUT" and net is not None and len(layout.nets[net][1]) > 1:
                driving = True
        rows.append(f"{name} {' '.join(connections)}")
        if inputs and tied == inputs and not driving:
            problems.append(f"{name} is listed as used but lies tied and open")
    if problems:
        report.result("used", False, f"{counted(len(problems), 'fault')} in {len(used)} used cells: "
                      f"{listed(problems)}", problems + rows)
    else:
        report.result("used", True, f"{len(used)} used cells, each connected: {listed(rows, 8)}", rows)


def is_register(name, component, macros):
    if is_spare(name) or component.x is None:
        return False
    macro = macros.get(component.master)
    if macro is None:
        raise InputError(f"master {component.master} of {plain(name)} is in no LEF")
    if macro.kind != "CORE" or "CLK" not in macro.pins or CLOCK_GATE_MASTER.match(component.master):
        return False
    if not REGISTER_MASTER.match(component.master):
        raise InputError(f"clocked master {component.master} of {plain(name)} is neither a register "
                         f"nor a clock gate")
    return True


def check_clock(layout, macros, groups, registers, report):
    if not groups:
        report.result("clock", False, "no groups to check")
        return
    problems = []
    details = []
    farthest = 0.0
    for number, cells in sorted(groups.items()):
        flop = cells.get((FLOP, 0))
        if flop is None:
            problems.append(f"group {number} has no {FLOP}")
            continue
        net = layout.pin_net.get((flop, "CLK"))
        if net is None:
            problems.append(f"{flop} CLK unconnected")
            continue
        sinks = [inst for inst, pin in layout.nets[net][1] if pin == "CLK" and inst in registers]
        if not sinks:
            problems.append(f"{flop} CLK on {plain(net)}, which reaches no register")
            continue
        component = layout.components[flop]
        start = pin_point(component, macros[component.master], "CLK")
        distance = min(math.dist(start, pin_point(layout.components[sink], macros[layout.components[sink].master],
                                                  "CLK")) for sink in sinks)
        farthest = max(farthest, distance)
        details.append(f"group {number}: {flop} CLK on {plain(net)} ({layout.nets[net][0].lower()}), "
                       f"{counted(len(sinks), 'register sink')}, nearest {distance:.2f} um")
    for detail in details:
        report.say(f"  {detail}")
    if problems:
        report.result("clock", False, f"{counted(len(problems), 'flop')} off the clock trees: {listed(problems)}",
                      problems)
    else:
        report.result("clock", True, f"{len(details)} flops on leaf nets that reach registers, "
                      f"the nearest register clock pin at most {farthest:.2f} um away")


def group_centres(layout, macros, groups):
    centres = {}
    for number, cells in groups.items():
        boxes = [box_of(layout.components[name], macros[layout.components[name].master]) for name in cells.values()]
        centres[number] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                           (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return centres


def check_reach(layout, macros, groups, registers, arguments, report):
    if not groups:
        report.result("reach", False, "no groups to reach the registers")
        return {}
    if not registers:
        report.result("reach", False, "no registers found")
        return {}
    centres = group_centres(layout, macros, groups)
    served = {number: 0 for number in centres}
    nearest_register = {number: (math.inf, None) for number in centres}
    regions = defaultdict(lambda: [0, 0.0, None])
    beyond = []
    for name, point in registers.items():
        distances = {number: math.dist(point, centre) for number, centre in centres.items()}
        for number, distance in distances.items():
            if distance <= arguments.reach:
                served[number] += 1
            if distance < nearest_register[number][0]:
                nearest_register[number] = (distance, name)
        nearest = min(distances.values())
        region = regions[region_of(name)]
        region[0] += 1
        if nearest >= region[1]:
            region[1], region[2] = nearest, name
        if nearest > arguments.reach:
            beyond.append((nearest, name))

    # Regions
    report.say(f"  {'region':<20} {'registers':>9} {'farthest_um':>11}  farthest register")
    for region in sorted(regions):
        count, distance, name = regions[region]
        report.say(f"  {region:<20} {count:>9} {distance:>11.2f}  {plain(name)}")
    worst = max((values[1], values[2]) for values in regions.values())
    empty = sorted(number for number, count in served.items() if count == 0)
    fewest = min(served, key=lambda number: (served[number], number))
    problems = [f"{plain(name)} {distance:.2f} um from the nearest group"
                for distance, name in sorted(beyond, reverse=True)]
    problems += [f"group {number} has no register within reach" for number in empty]
    figures = (f"{len(registers)} registers in {len(regions)} regions, the farthest {worst[0]:.2f} um "
               f"({plain(worst[1])}), reach {arguments.reach:.1f} um, fewest in a group's reach {served[fewest]} "
               f"(group {fewest})")
    if problems:
        report.result("reach", False, f"{counted(len(beyond), 'register')} beyond reach, "
                      f"{counted(len(empty), 'group')} without a register ({listed(problems, 3)}), {figures}",
                      problems)
    else:
        report.result("reach", True, figures)
    return {number: (centres[number], region_of(nearest_register[number][1]), served[number]) for number in centres}


def run_check(arguments):
    report = Report()
    label = arguments.def_path
    try:
        report.say(f"spare check: reading {arguments.def_path}")
        layout = read_def(arguments.def_path)
        label = layout.design
        report.say(f"spare check: {layout.design}, {len(layout.components) + layout.fill} components "
                   f"({layout.fill} fill and taps), {len(layout.nets)} nets, die "
                   f"{(layout.die[2] - layout.die[0]) / layout.units:.2f} x "
                   f"{(layout.die[3] - layout.die[1]) / layout.units:.2f} um")
        report.say(f"spare check: reading {len(arguments.lef)} LEFs")
        macros = read_lefs(arguments.lef)
        registers = {}
        for name, component in layout.components.items():
            if is_register(name, component, macros):
                registers[name] = centre_of(component, macros[component.master])
        report.say(f"spare check: {len(registers)} registers, "
                   f"{sum(is_spare(name) for name in layout.components)} spare cells")

        used = set(arguments.used or [])
        report.say("spare check: groups by name")
        groups = check_groups(layout, macros, arguments, report)
        report.say("spare check: span of each group")
        check_span(layout, macros, groups, arguments, report)
        report.say("spare check: tied inputs")
        check_tied(layout, macros, groups, used, report)
        report.say("spare check: open outputs")
        check_open(layout, macros, groups, used, report)
        if used:
            report.say("spare check: used cells")
            check_used(layout, macros, used, report)
        report.say("spare check: flop clocks")
        check_clock(layout, macros, groups, registers, report)
        report.say("spare check: reach over the registers")
        table = check_reach(layout, macros, groups, registers, arguments, report)
    except InputError as error:
        report.result("input", False, str(error))
        table = None

    # Group table
    if arguments.out_groups and table is None:
        arguments.out_groups.unlink(missing_ok=True)
    elif arguments.out_groups:
        arguments.out_groups.parent.mkdir(parents=True, exist_ok=True)
        rows = ["group\tx_um\ty_um\tregion\tcells\tclock_net\tregisters_in_reach"]
        for number in sorted(table):
            (x, y), region, served = table[number]
            flop = groups[number].get((FLOP, 0))
            clock = layout.pin_net.get((flop, "CLK")) if flop else None
            rows.append(f"{number}\t{x:.3f}\t{y:.3f}\t{region}\t{len(groups[number])}\t"
                        f"{plain(clock) if clock else '-'}\t{served}")
        arguments.out_groups.write_text("\n".join(rows) + "\n")
        report.say(f"spare check: wrote {arguments.out_groups}")

    failed = [check for check, passed in report.results if not passed]
    if failed:
        report.say(f"spare check: FAIL {label}, {', '.join(failed)}")
    else:
        report.say(f"spare check: PASS {label}, {len(report.results)} checks")
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join(report.lines) + "\n")
    return 1 if failed else 0


# Faults for the probes

def run_plant(arguments):
    if not arguments.def_path.is_file():
        sys.exit(f"spare plant: DEF {arguments.def_path} not found")
    print(f"spare plant: reading {arguments.def_path}", flush=True)
    lines = arguments.def_path.read_text().splitlines(keepends=True)
    headers = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
            headers[words[0]] = index
        elif line.strip() in ("END COMPONENTS", "END NETS"):
            headers[line.strip()] = index
    if len(headers) != 4:
        sys.exit(f"spare plant: {arguments.def_path} lacks a COMPONENTS or NETS section")
    components = range(headers["COMPONENTS"] + 1, headers["END COMPONENTS"])
    nets = range(headers["NETS"] + 1, headers["END NETS"])

    spare_cell = re.compile(r"\s*-\s+spare_(\d+)_[A-Za-z]")
    numbers = set()
    for index in components:
        match = spare_cell.match(lines[index])
        if match:
            numbers.add(int(match.group(1)))
    if not numbers:
        sys.exit("spare plant: the DEF holds no spare group")
    numbers = sorted(numbers)

    # Spoil a middle group by default: its loss leaves a gap in the numbers
    # even where the count of groups stays within its limits.
    group = arguments.group if arguments.group is not None else numbers[len(numbers) // 2]
    if group not in numbers:
        sys.exit(f"spare plant: the DEF has no group {group}")
    prefix = f"spare_{group}_"
    tie = f"spare_{group}_tie_lo"

    # Statements of the NETS section, by net name
    starts = {}
    for index in nets:
        if lines[index].lstrip().startswith("- "):
            starts[lines[index].split()[1]] = index
    if tie not in starts:
        sys.exit(f"spare plant: the DEF has no net {tie}")

    def statement(name):
        first = starts[name]
        last = first
        while not lines[last].rstrip().endswith(";"):
            last += 1
        return range(first, last + 1)

    drop = set()
    if arguments.fault == "missing_group":
        cell = re.compile(rf"\s*-\s+{prefix}[A-Za-z]")
        gone = [index for index in components if cell.match(lines[index])]
        drop.update(gone)
        drop.update(statement(tie))
        connection = re.compile(rf"\(\s*{prefix}[A-Za-z]\w*\s+\S+\s*\)\s?")
        removed = 0
        for index in nets:
            if index not in drop and prefix in lines[index]:
                lines[index], count = connection.subn("", lines[index])
                removed += count
        described = (f"removed group {group}: {len(gone)} cells, its net {tie} and {counted(removed, 'pin')} "
                     f"on other nets")
    else:
        instance = arguments.instance or f"{prefix}NAND2xp5_0"
        pin = arguments.pin
        connection = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s?")
        removed = 0
        for index in statement(tie):
            lines[index], count = connection.subn("", lines[index])
            removed += count
        if removed != 1:
            sys.exit(f"spare plant: {instance} {pin} is not on {tie}")
        described = f"took {instance} {pin} off {tie}"
        if arguments.fault == "signal_input":
            target = arguments.net
            if target is None:
                for name, index in starts.items():
                    header = lines[index]
                    pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", header.split(" + ")[0])
                    if (not is_spare(name) and "+ USE SIGNAL" in header and len(pins) >= 2
                            and not any(inst == "PIN" or is_spare(inst) for inst in pins)):
                        target = name
                        break
            if target not in starts:
                sys.exit(f"spare plant: no signal net {target} to move {instance} {pin} onto")
            index = starts[target]
            lines[index] = lines[index].replace(f"- {target} ", f"- {target} ( {instance} {pin} ) ", 1)
            described += f" and put it on the signal net {plain(target)}"

    # Counts of the sections after the removals
    kept_components = sum(1 for index in components if index not in drop and lines[index].lstrip().startswith("- "))
    kept_nets = sum(1 for name, index in starts.items() if index not in drop)
    lines[headers["COMPONENTS"]] = f"COMPONENTS {kept_components} ;\n"
    lines[headers["NETS"]] = f"NETS {kept_nets} ;\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.out.open("w") as handle:
        handle.writelines(line for index, line in enumerate(lines) if index not in drop)
    print(f"spare plant: {arguments.fault}: {described}, written to {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="check the spare groups of one level")
    check.add_argument("--def", dest="def_path", required=True, type=Path)
    check.add_argument("--lef", nargs="+", required=True, type=Path, help="kit, SRAM and block LEFs")
    check.add_argument("--groups-min", type=int, required=True)
    check.add_argument("--groups-max", type=int, required=True)
    check.add_argument("--span", type=float, default=5.0, help="largest distance between a group's cell centres (um)")
    check.add_argument("--reach", type=float, required=True, help="largest distance of a register from a group (um)")
    check.add_argument("--out", type=Path, help="the report")
    check.add_argument("--out-groups", type=Path, help="the group table (TSV)")
    check.add_argument("--used", nargs="*", help="spare cells that a metal-only change uses")
    plant = commands.add_parser("plant", help="write a copy of a DEF with one fault")
    plant.add_argument("--fault", required=True, choices=FAULTS)
    plant.add_argument("--def", dest="def_path", required=True, type=Path)
    plant.add_argument("--out", required=True, type=Path)
    plant.add_argument("--group", type=int, help="the group to spoil, by default the middle one")
    plant.add_argument("--instance", help="the spare cell whose input moves, by default the group's NAND2xp5_0")
    plant.add_argument("--pin", default="A")
    plant.add_argument("--net", help="the signal net that receives the input, by default the first one")
    arguments = parser.parse_args()
    if arguments.command == "check":
        return run_check(arguments)
    return run_plant(arguments)


if __name__ == "__main__":
    sys.exit(main())
