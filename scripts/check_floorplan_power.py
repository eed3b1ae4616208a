#!/usr/bin/env python3
"""Release 4.0 floorplan check."""
import argparse
import os
import sys
import time
from collections import namedtuple

LANE_ROWS = 56
ROW_HEIGHT_UM = 0.27
CHANNEL_LIMIT_UM = 12.0
SRAM_MASTER = "fakeram7_256x256"
LANE_MASTER = "rxbuf_lane"
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 5

# DEF sections passed over to their END, and statements taken as read
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS",
                    "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "STYLES", "SLOTS")
SINGLE_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID",
                     "HISTORY", "COMPONENTMASKSHIFT")
COMPONENT_EXTRAS = ("SOURCE", "WEIGHT", "EEQMASTER", "HALO", "ROUTEHALO", "REGION", "PROPERTY", "MASKSHIFT")
PIN_EXTRAS = ("NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

Row = namedtuple("Row", "name x y orient count step")
Component = namedtuple("Component", "name master status x y orient")
Blockage = namedtuple("Blockage", "kind hard rects")
Pin = namedtuple("Pin", "name use shapes placed")


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []


def where(path, number):
    return f"{path} line {number}"


def point(tokens, start, place):
    if len(tokens) < start + 4 or tokens[start] != "(" or tokens[start + 3] != ")":
        raise DefError(f"{place}: expected a point ( x y )")
    try:
        return int(tokens[start + 1]), int(tokens[start + 2])
    except ValueError:
        raise DefError(f"{place}: point ( {tokens[start + 1]} {tokens[start + 2]} ) is not in database units")


def split_options(tokens, place):
    options = []
    for token in tokens:
        if token == "+":
            options.append([])
        elif not options:
            raise DefError(f"{place}: '{token}' stands before the first '+'")
        else:
            options[-1].append(token)
    for option in options:
        if not option:
            raise DefError(f"{place}: empty '+' option")
    return options


# Rotate or mirror a shape about its pin's placement point
def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def parse_placement(option, place):
    point_x, point_y = point(option, 1, place)
    if len(option) != 6 or option[5] not in ORIENTS:
        raise DefError(f"{place}: expected + {option[0]} ( x y ) orientation")
    return option[0], point_x, point_y, option[5]


def parse_component(tokens, place):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"{place}: a component must start with '- name master'")
    status, x, y, orient = "UNPLACED", None, None, None
    for option in split_options(tokens[3:], place):
        if option[0] in ("PLACED", "FIXED", "COVER"):
            status, x, y, orient = parse_placement(option, place)
        elif option[0] == "UNPLACED" and len(option) == 1:
            status = "UNPLACED"
        elif option[0] not in COMPONENT_EXTRAS:
            raise DefError(f"{place}: component option + {option[0]} is not read by this check")
    return Component(tokens[1], tokens[2], status, x, y, orient)


def parse_pin(tokens, place):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{place}: a pin must start with '- name'")
    use = "SIGNAL"
    ports = []
    for option in split_options(tokens[2:], place):
        key = option[0]
        if key == "USE" and len(option) == 2:
            use = option[1]
        elif key in PIN_EXTRAS or key.startswith("ANTENNA"):
            continue
        elif key == "PORT" and len(option) == 1:
            ports.append({"shapes": [], "place": None})
        elif key == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            corner = 2
            while corner < len(option) and option[corner] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                corner += 2
            if len(option) != corner + 8:
                raise DefError(f"{place}: expected + LAYER name ( x y ) ( x y )")
            ports[-1]["shapes"].append((option[1], point(option, corner, place), point(option, corner + 4, place)))
        elif key in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            ports[-1]["place"] = parse_placement(option, place)
        else:
            raise DefError(f"{place}: pin option + {key} is not read by this check")

    # Place each shape in the die's coordinates
    shapes = set()
    placed = bool(ports)
    for port in ports:
        if port["place"] is None or not port["shapes"]:
            placed = False
            continue
        _, origin_x, origin_y, orient = port["place"]
        for layer, low, high in port["shapes"]:
            corners = [transform(x, y, orient) for x, y in (low, high)]
            xs = sorted(origin_x + x for x, _ in corners)
            ys = sorted(origin_y + y for _, y in corners)
            shapes.add((layer, xs[0], ys[0], xs[1], ys[1]))
    return Pin(tokens[1], use, frozenset(shapes), placed)


def parse_blockage(tokens, place):
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in ("PLACEMENT", "LAYER"):
        raise DefError(f"{place}: a blockage must start with '- PLACEMENT' or '- LAYER'")
    kind = tokens[1]
    index = 3 if kind == "LAYER" else 2
    hard = True
    rects = []
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT":
            low = point(tokens, index + 1, place)
            high = point(tokens, index + 5, place)
            rects.append((min(low[0], high[0]), min(low[1], high[1]), max(low[0], high[0]), max(low[1], high[1])))
            index += 9
        elif token == "+" and index + 1 < len(tokens):
            option = tokens[index + 1]
            if option in ("SOFT", "PARTIAL"):
                hard = False
            if option in ("PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                index += 3
            elif option in ("SOFT", "PUSHDOWN", "SLOTS", "FILLS", "EXCEPTPGNET"):
                index += 2
            else:
                raise DefError(f"{place}: blockage option + {option} is not read by this check")
        else:
            raise DefError(f"{place}: blockage token '{token}' is not read by this check")
    if not rects:
        raise DefError(f"{place}: blockage without a RECT")
    return Blockage(kind, hard, rects)


def read_statements(lines, header, path, number):
    if len(header) != 3 or header[2] != ";" or not header[1].isdigit():
        raise DefError(f"{where(path, number)}: expected '{header[0]} count ;'")
    section = header[0]
    statements = []
    tokens = []
    start = number
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if tokens:
                raise DefError(f"{where(path, start)}: statement not ended by ';' before END {section}")
            if len(statements) != int(header[1]):
                raise DefError(f"{path}: {section} declares {header[1]} statements and holds {len(statements)}")
            return statements
        for word in words:
            if not tokens:
                start = number
            if word == ";":
                statements.append((where(path, start), tokens))
                tokens = []
            else:
                tokens.append(word)
    raise DefError(f"{path}: {section} has no END {section}")


def skip_section(lines, section, path):
    end = f"END {section}"
    for _, line in lines:
        stripped = line.lstrip()
        if stripped.startswith(end) and stripped.split()[:2] == ["END", section]:
            return
    raise DefError(f"{path}: {section} has no END {section}")


def read_def(path):
    layout = Layout(path)
    ended = False
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            place = where(path, number)
            if keyword in SKIPPED_SECTIONS:
                skip_section(lines, keyword, path)
            elif keyword == "COMPONENTS":
                for statement_place, tokens in read_statements(lines, words, path, number):
                    component = parse_component(tokens, statement_place)
                    if component.master in (SRAM_MASTER, LANE_MASTER):
                        layout.components[component.name] = component
            elif keyword == "PINS":
                for statement_place, tokens in read_statements(lines, words, path, number):
                    pin = parse_pin(tokens, statement_place)
                    layout.pins[pin.name] = pin
            elif keyword == "BLOCKAGES":
                for statement_place, tokens in read_statements(lines, words, path, number):
                    layout.blockages.append(parse_blockage(tokens, statement_place))
            elif keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
                    raise DefError(f"{place}: expected 'UNITS DISTANCE MICRONS n ;'")
                layout.dbu = int(words[3])
            elif keyword == "DIEAREA":
                if len(words) != 10 or words[-1] != ";":
                    raise DefError(f"{place}: DIEAREA is not a rectangle ( x y ) ( x y )")
                low = point(words, 1, place)
                high = point(words, 5, place)
                layout.die = (low[0], low[1], high[0], high[1])
            elif keyword == "ROW":
                if len(words) < 7 or words[-1] != ";" or words[5] not in ORIENTS:
                    raise DefError(f"{place}: expected 'ROW name site x y orientation ...'")
                count, step = 1, 0
                if words[6] == "DO":
                    if len(words) < 11 or words[8] != "BY":
                        raise DefError(f"{place}: expected 'DO n BY m' in the ROW")
                    count = int(words[7])
                    if words[10] == "STEP":
                        step = int(words[11])
                layout.rows.append(Row(words[1], int(words[3]), int(words[4]), words[5], count, step))
            elif keyword in SINGLE_STATEMENTS:
                continue
            elif words == ["END", "DESIGN"]:
                ended = True
                break
            else:
                raise DefError(f"{place}: cannot parse '{line.strip()[:80]}'")
    if not ended:
        raise DefError(f"{path}: no END DESIGN, so the file is cut short")
    for name, value in (("UNITS", layout.dbu), ("DIEAREA", layout.die)):
        if value is None:
            raise DefError(f"{path}: no {name} statement")
    if not layout.pins:
        raise DefError(f"{path}: no PINS section")
    return layout


def read_macro_size(path, macro):
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", macro]:
                break
    raise DefError(f"{path}: no SIZE for macro {macro}")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, scope, good, message, details=()):
        print(f"{'PASS' if good else 'FAIL'} {scope}: {message}", flush=True)
        if good:
            self.passed += 1
            return
        self.failed += 1
        for line in list(details)[:SHOWN]:
            print(f"     {line}")
        if len(details) > SHOWN:
            print(f"     and {len(details) - SHOWN} more")

    def error(self, scope, message):
        self.item(scope, False, message)


class Loader:
    def __init__(self, report):
        self.report = report
        self.layouts = {}

    def get(self, path, scope):
        if path in self.layouts:
            if self.layouts[path] is None:
                self.report.error(scope, f"{path} could not be read")
            return self.layouts[path]
        layout = None
        if not os.path.isfile(path):
            self.report.error(scope, f"{path} is missing")
        else:
            started = time.monotonic()
            print(f"Reading {path}", flush=True)
            try:
                layout = read_def(path)
                print(f"  {len(layout.pins)} pins, {len(layout.rows)} rows, {len(layout.blockages)} blockages,"
                      f" {time.monotonic() - started:.1f} s", flush=True)
            except (DefError, OSError, ValueError, IndexError, UnicodeDecodeError) as error:
                self.report.error(scope, f"cannot read the DEF: {error}")
        self.layouts[path] = layout
        return layout


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def um(value, dbu):
    return f"{value / dbu:.3f}"


def box_of(shapes):
    return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
            max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))


def side_of(pin, die):
    if not pin.placed:
        return "unplaced"
    x_low, y_low, x_high, y_high = box_of(pin.shapes)
    if y_low == die[1]:
        return "S"
    if y_high == die[3]:
        return "N"
    if x_low == die[0]:
        return "W"
    if x_high == die[2]:
        return "E"
    return "inside"


def centre(pin, dbu):
    if not pin.placed:
        return "unplaced"
    x_low, y_low, x_high, y_high = box_of(pin.shapes)
    return f"({um((x_low + x_high) / 2, dbu)}, {um((y_low + y_high) / 2, dbu)})"


def layers_of(pin):
    return sorted({shape[0] for shape in pin.shapes})


def check_units(report, scope, layout, reference, label):
    if layout.dbu != reference.dbu:
        report.error(scope, f"{layout.dbu} database units a micron, {label} has {reference.dbu}")
        return False
    return True


def check_names(report, scope, kind, layout, reference, label):
    missing = sorted(set(reference.pins) - set(layout.pins))
    extra = sorted(set(layout.pins) - set(reference.pins))
    details = [f"{name} is missing" for name in missing] + [f"{name} is not in {label}" for name in extra]
    if details:
        report.item(scope, False, f"{kind} names differ from {label}: {len(missing)} missing, {len(extra)} extra",
                    details)
    else:
        report.item(scope, True, f"{len(layout.pins)} {kind}s, the names of {label}")
    return sorted(set(reference.pins) & set(layout.pins))


def check_layers(report, scope, kind, names, layout, reference, label):
    details = []
    for name in names:
        if layers_of(layout.pins[name]) != layers_of(reference.pins[name]):
            details.append(f"{name} on {' '.join(layers_of(layout.pins[name])) or 'no layer'},"
                           f" {label} on {' '.join(layers_of(reference.pins[name]))}")
    if details:
        report.item(scope, False, f"{plural(len(details), kind)} on another layer than in {label}", details)
    else:
        report.item(scope, True, f"every {kind} on its {label} layer")


def pin_sides(layout, names):
    return {name: side_of(layout.pins[name], layout.die) for name in names}


def check_sides(report, scope, kind, names, sides, reference_sides, label):
    details = [f"{name} on {sides[name]}, {label} on {reference_sides[name]}"
               for name in names if sides[name] != reference_sides[name]]
    counts = ", ".join(f"{side} {list(sides.values()).count(side)}" for side in "SNWE")
    if details:
        report.item(scope, False, f"{plural(len(details), kind)} on another side than in {label}", details)
    else:
        report.item(scope, True, f"every signal {kind} on its {label} side ({counts})")


def check_top(report, scope, top, reference, sram_size):
    label = "2.2"
    dbu = top.dbu
    if not check_units(report, scope, top, reference, label):
        return

    # Outline
    outline = f"{um(top.die[2] - top.die[0], dbu)} x {um(top.die[3] - top.die[1], dbu)} um" \
              f" at ({um(top.die[0], dbu)}, {um(top.die[1], dbu)})"
    if top.die == reference.die:
        report.item(scope, True, f"outline {outline}, as in {label}")
    else:
        reference_outline = f"{um(reference.die[2] - reference.die[0], dbu)} x" \
                            f" {um(reference.die[3] - reference.die[1], dbu)} um" \
                            f" at ({um(reference.die[0], dbu)}, {um(reference.die[1], dbu)})"
        report.item(scope, False, f"outline {outline}, {label} has {reference_outline}")

    # Ports
    names = check_names(report, scope, "port", top, reference, label)
    check_layers(report, scope, "port", names, top, reference, label)
    moved = [f"{name} at {centre(top.pins[name], dbu)}, {label} at {centre(reference.pins[name], dbu)}"
             for name in names if top.pins[name].shapes != reference.pins[name].shapes
             or not top.pins[name].placed]
    if moved:
        report.item(scope, False, f"{plural(len(moved), 'port')} moved from the {label} position", moved)
    else:
        report.item(scope, True, f"every port at its {label} position, shapes included")
    signals = [name for name in names if reference.pins[name].use not in SUPPLY_USES]
    sides = pin_sides(top, signals)
    reference_sides = pin_sides(reference, signals)
    check_sides(report, scope, "port", signals, sides, reference_sides, label)

    # Pin order along each side
    # Ports run west to east on N and S and south to north on W and E. Ports
    # at one coordinate sort by name, so a tie never reads as a change of order.
    def order(layout, side_map, side):
        along = 0 if side in "NS" else 1
        keyed = []
        for name in signals:
            if side_map[name] == side:
                box = box_of(layout.pins[name].shapes)
                keyed.append((box[along] + box[along + 2], name))
        return [name for _, name in sorted(keyed)]

    details = []
    for side in "SNWE":
        ours = order(top, sides, side)
        theirs = order(reference, reference_sides, side)
        if ours != theirs:
            first = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b),
                         min(len(ours), len(theirs)))
            held = ours[first] if first < len(ours) else "nothing"
            expected = theirs[first] if first < len(theirs) else "nothing"
            details.append(f"{side} edge: place {first + 1} holds {held}, {label} holds {expected}"
                           f" ({len(ours)} ports, {label} {len(theirs)})")
    if details:
        report.item(scope, False, f"pin order differs from {label} on {plural(len(details), 'side')}", details)
    else:
        report.item(scope, True, f"pin order along every side as in {label}")

    # Lane origins
    def instances(layout, master):
        return {name: component for name, component in layout.components.items() if component.master == master}

    lanes = instances(top, LANE_MASTER)
    reference_lanes = instances(reference, LANE_MASTER)
    details = []
    for name in sorted(set(lanes) | set(reference_lanes)):
        if name not in lanes:
            details.append(f"{name} is missing")
        elif name not in reference_lanes:
            details.append(f"{name} is not in {label}")
        else:
            lane, old = lanes[name], reference_lanes[name]
            if (lane.x, lane.y, lane.orient) != (old.x, old.y, old.orient) or lane.status == "UNPLACED":
                details.append(f"{name} at ({um(lane.x or 0, dbu)}, {um(lane.y or 0, dbu)}) {lane.orient},"
                               f" {label} at ({um(old.x, dbu)}, {um(old.y, dbu)}) {old.orient}")
    if details or not reference_lanes:
        report.item(scope, False, f"{len(details)} of {len(reference_lanes)} lanes off the {label} origin"
                    " or orientation", details)
    else:
        report.item(scope, True, f"{len(lanes)} lanes at their {label} origins and orientations")

    # SRAM places and orientations
    srams = instances(top, SRAM_MASTER)
    reference_srams = instances(reference, SRAM_MASTER)
    moved = []
    turned = []
    for name in sorted(set(srams) | set(reference_srams)):
        if name not in srams:
            moved.append(f"{name} is missing")
            continue
        if name not in reference_srams:
            moved.append(f"{name} is not in {label}")
            continue
        sram, old = srams[name], reference_srams[name]
        if (sram.x, sram.y) != (old.x, old.y) or sram.status == "UNPLACED":
            moved.append(f"{name} at ({um(sram.x or 0, dbu)}, {um(sram.y or 0, dbu)}),"
                         f" {label} at ({um(old.x, dbu)}, {um(old.y, dbu)})")
        if sram.orient != old.orient:
            turned.append(f"{name} is {sram.orient}, {label} {old.orient}")
    if moved or not reference_srams:
        report.item(scope, False, f"{len(moved)} of {len(reference_srams)} SRAMs moved from the {label} place",
                    moved)
    else:
        report.item(scope, True, f"{len(srams)} SRAMs at their {label} places")
    if turned:
        report.item(scope, False, f"{len(turned)} of {len(reference_srams)} SRAMs turned from the {label}"
                    " orientation", turned)
    else:
        report.item(scope, True, f"{len(srams)} SRAMs in their {label} orientations")

    # Plain channels
    width = round(sram_size[0] * dbu)
    height = round(sram_size[1] * dbu)
    channels = plain_channels(srams, width, height)
    reference_channels = plain_channels(reference_srams, width, height)
    if len(channels) != len(reference_channels) or not channels:
        report.item(scope, False, f"{len(channels)} plain channels, {label} has {len(reference_channels)}")
    else:
        report.item(scope, True, f"{len(channels)} plain channels, as in {label}")
    limit = round(CHANNEL_LIMIT_UM * dbu)
    wide = [f"channel at x {um(low, dbu)} to {um(high, dbu)} is {um(high - low, dbu)} um"
            for low, high, _, _ in channels if high - low > limit]
    widest = max((high - low for low, high, _, _ in channels), default=0)
    if wide:
        report.item(scope, False, f"{len(wide)} of {len(channels)} plain channels over {CHANNEL_LIMIT_UM} um", wide)
    elif channels:
        report.item(scope, True, f"plain channels at most {CHANNEL_LIMIT_UM} um, widest {um(widest, dbu)} um")
    open_channels = []
    for low, high, bottom, top_edge in channels:
        covered = any(blockage.kind == "PLACEMENT" and blockage.hard and rect[0] <= low and rect[2] >= high
                      and rect[1] <= bottom and rect[3] >= top_edge
                      for blockage in top.blockages for rect in blockage.rects)
        if not covered:
            open_channels.append(f"channel at x {um(low, dbu)} to {um(high, dbu)} has no placement blockage")
    if open_channels:
        report.item(scope, False, f"{len(open_channels)} of {len(channels)} plain channels without a placement"
                    " blockage", open_channels)
    elif channels:
        report.item(scope, True, "every plain channel under a placement blockage")


# Find the gaps between an R0 macro's back edge and the next MY macro's back edge in each macro row
def plain_channels(srams, width, height):
    rows = {}
    for sram in srams.values():
        if sram.status != "UNPLACED":
            rows.setdefault(sram.y, []).append(sram)
    channels = []
    for bottom, members in sorted(rows.items()):
        members.sort(key=lambda sram: sram.x)
        for west, east in zip(members, members[1:]):
            if west.orient == "N" and east.orient == "FN":
                channels.append((west.x + width, east.x, bottom, bottom + height))
    return channels


def check_lane(report, scope, lane, reference):
    label = "2.1"
    dbu = lane.dbu
    if not check_units(report, scope, lane, reference, label):
        return

    # Outline and rows
    width = lane.die[2] - lane.die[0]
    height = lane.die[3] - lane.die[1]
    reference_width = reference.die[2] - reference.die[0]
    outline = f"outline {um(width, dbu)} x {um(height, dbu)} um at ({um(lane.die[0], dbu)}, {um(lane.die[1], dbu)})"
    if width == reference_width and lane.die[:2] == reference.die[:2]:
        report.item(scope, True, f"{outline}, width and origin as in {label}")
    else:
        report.item(scope, False, f"{outline}, {label} is {um(reference_width, dbu)} um wide at"
                    f" ({um(reference.die[0], dbu)}, {um(reference.die[1], dbu)})")
    pitch = round(ROW_HEIGHT_UM * dbu)
    ys = sorted(row.y for row in lane.rows)
    problems = []
    if len(lane.rows) != LANE_ROWS:
        problems.append(f"{len(lane.rows)} rows, planned {LANE_ROWS}")
    if height != LANE_ROWS * pitch:
        problems.append(f"outline {um(height, dbu)} um high, planned {um(LANE_ROWS * pitch, dbu)} um")
    if ys != [lane.die[1] + index * pitch for index in range(len(ys))]:
        problems.append(f"rows not stacked at {ROW_HEIGHT_UM} um from the south edge")
    short = [row.name for row in lane.rows if row.x != lane.die[0] or row.x + row.count * row.step != lane.die[2]]
    if short:
        problems.append(f"{len(short)} rows not spanning the outline ({', '.join(short[:SHOWN])})")
    if problems:
        report.item(scope, False, "; ".join(problems))
    else:
        report.item(scope, True, f"{LANE_ROWS} rows of {ROW_HEIGHT_UM} um, {um(height, dbu)} um, spanning the outline")

    # Pins
    names = check_names(report, scope, "pin", lane, reference, label)
    check_layers(report, scope, "pin", names, lane, reference, label)
    signals = [name for name in names if reference.pins[name].use not in SUPPLY_USES]
    unplaced = [f"{name} is not placed" for name in signals if not lane.pins[name].placed] + \
               [f"{name} is not placed in {label}" for name in signals if not reference.pins[name].placed]
    if unplaced:
        report.item(scope, False, f"{plural(len(unplaced), 'pin')} not placed", unplaced)
    signals = [name for name in signals if lane.pins[name].placed and reference.pins[name].placed]
    details = []
    for name in signals:
        ours = box_of(lane.pins[name].shapes)
        theirs = box_of(reference.pins[name].shapes)
        if (ours[0], ours[2]) != (theirs[0], theirs[2]):
            details.append(f"{name} at x {um((ours[0] + ours[2]) / 2, dbu)}, {label} at"
                           f" x {um((theirs[0] + theirs[2]) / 2, dbu)}")
    if details:
        report.item(scope, False, f"{plural(len(details), 'pin')} moved in x from {label}", details)
    else:
        report.item(scope, True, f"every signal pin at its {label} x")
    sides = pin_sides(lane, signals)
    reference_sides = pin_sides(reference, signals)
    check_sides(report, scope, "pin", signals, sides, reference_sides, label)

    # A north pin keeps its distance from the lane's own north edge
    details = []
    for name in signals:
        ours = box_of(lane.pins[name].shapes)
        theirs = box_of(reference.pins[name].shapes)
        if sides[name] == "N":
            offsets = (lane.die[3] - ours[1], reference.die[3] - theirs[1])
        else:
            offsets = (ours[1] - lane.die[1], theirs[1] - reference.die[1])
        if offsets[0] != offsets[1]:
            details.append(f"{name} on {sides[name]} at y {um(ours[1], dbu)}, {label} at y {um(theirs[1], dbu)}")
    if details:
        report.item(scope, False, f"{plural(len(details), 'pin')} at another y than in {label}", details)
    else:
        report.item(scope, True, f"every signal pin at its {label} y, north pins on the lane's own north edge")


def main():
    parser = argparse.ArgumentParser(description="Release 4.0 floorplan check against releases 2.2 and 2.1")
    build = os.environ.get("BUILD", "build")
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--top", default=f"{build}/rxbuf_power/placed.def")
    parser.add_argument("--lane", default=f"{build}/rxbuf_lane_power/placed.def")
    parser.add_argument("--final", action="store_true", help="check the final DEFs as well")
    parser.add_argument("--level", choices=("top", "lane", "both"), default="both")
    parser.add_argument("--top-final", default=f"{build}/rxbuf_power_spare/final.def")
    parser.add_argument("--lane-final", default=f"{build}/rxbuf_lane_power_spare/final.def")
    parser.add_argument("--top-reference", default=f"{build}/rxbuf_metal/final.def")
    parser.add_argument("--lane-reference", default=f"{build}/rxbuf_lane_spare/final.def")
    parser.add_argument("--sram-lef", default=f"{platform}/lef/{SRAM_MASTER}.lef")
    arguments = parser.parse_args()

    report = Report()
    loader = Loader(report)
    checks = [("top placed", arguments.top, "top"), ("lane placed", arguments.lane, "lane")]
    if arguments.final:
        checks += [("top final", arguments.top_final, "top"), ("lane final", arguments.lane_final, "lane")]
    checks = [check for check in checks if arguments.level in (check[2], "both")]

    # Read the SRAM size for the channels
    sram_size = None
    if arguments.level != "lane":
        try:
            sram_size = read_macro_size(arguments.sram_lef, SRAM_MASTER)
        except (DefError, OSError) as error:
            report.error("top", f"cannot read the SRAM size: {error}")

    for scope, path, level in checks:
        print(f"Checking {scope}: {path}", flush=True)
        if level == "top":
            reference = loader.get(arguments.top_reference, scope)
            layout = loader.get(path, scope)
            if reference and layout and sram_size:
                check_top(report, scope, layout, reference, sram_size)
        else:
            reference = loader.get(arguments.lane_reference, scope)
            layout = loader.get(path, scope)
            if reference and layout:
                check_lane(report, scope, layout, reference)

    print(f"Release 4.0 floorplan check: {report.passed} passed, {report.failed} failed")
    if report.failed:
        print("Floorplan check failed")
        sys.exit(1)
    print("Floorplan check passed")


if __name__ == "__main__":
    main()
