#!/usr/bin/env python3
"""Local clock gates of a level"""
import argparse
import colorsys
import pathlib
import re
import sys
from collections import namedtuple

import klayout.db as db
import klayout.lay as lay

# Import the check's readers without leaving a bytecode folder in the checkout
sys.dont_write_bytecode = True
import spare_check  # noqa: E402

LANE_MASTER = "rxbuf_lane"
BUFFER_MASTER = re.compile(r"(BUF|HB\d|INV|CKINV)")
LATCH_MASTER = re.compile(r"(DLL|DHL)")
KINDS = ("flops", "latches", "srams", "buffers")
GATE_SUFFIX = ".u_icg"
GREY = "#d6d6d6"
SRAM_EDGE = "#404040"
LANE_EDGE = "#0040a0"

Entry = namedtuple("Entry", "label gates colours")


def hexed(red, green, blue):
    return "#" + "".join(f"{round(255 * min(max(value, 0.0), 1.0)):02x}" for value in (red, green, blue))


def channels(colour):
    return [int(colour[index:index + 2], 16) / 255 for index in (1, 3, 5)]


def darker(colour):
    return hexed(*(0.5 * value for value in channels(colour)))


def lighter(colour, amount):
    return hexed(*(value + (1 - value) * amount for value in channels(colour)))


def family(count, first_hue, last_hue):
    """Colours of a numbered family. Neighbours alternate in lightness so that adjacent groups part."""
    colours = []
    for index in range(count):
        hue = first_hue + (last_hue - first_hue) * index / max(count - 1, 1)
        lightness = 0.36 if index % 2 else 0.56
        colours.append(hexed(*colorsys.hls_to_rgb(hue % 1.0, lightness, 0.8)))
    return colours


def lane_legend():
    prefix = "u_compressor.u_lgate_"
    return [
        [Entry("expander read", ["u_expander.u_lgate_read"], ["#1f5fd0"]),
         Entry("expander data", ["u_expander.u_lgate_data"], ["#ff7f0e"]),
         Entry("expander header", ["u_expander.u_lgate_header"], ["#8c4a1c"])],
        [Entry("compressor round", [prefix + "round"], ["#d62020"]),
         Entry("compressor select", [prefix + "select"], ["#00b4c8"]),
         Entry("compressor sum", [prefix + "sum"], ["#e0b000"]),
         Entry("compressor mantissas", [prefix + "mantissas"], ["#f060b0"]),
         Entry("compressor write", [prefix + "write"], ["#7c7c00"])],
        [Entry("compressor raw 0 to 11", [f"{prefix}raw{index}" for index in range(12)], family(12, 0.20, 0.42))],
        [Entry("FIFO entries 0 to 15 (fe_clk)", [f"u_fifo.u_lgate_entry{index}" for index in range(16)],
               family(16, 0.70, 0.86))],
    ]


def top_legend():
    writes = ["#1f5fd0", "#00a0c0", "#4030b0", "#0070ff"]
    tags = ["#d62020", "#ff7f0e", "#c00080", "#a06000"]
    srams = family(16, 0.15, 0.45)
    rows = []
    for group in range(4):
        prefix = f"u_bank_group{group}.u_lgate_"
        rows.append([Entry(f"bank group {group} write data", [prefix + "write_data"], [writes[group]]),
                     Entry("read tag", [prefix + "read_tag"], [tags[group]]),
                     Entry("SRAMs 0 to 3", [f"{prefix}sram{index}" for index in range(4)],
                           srams[4 * group:4 * group + 4])])
    return rows


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--level", required=True, choices=["lane", "top"])
parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="kit, SRAM and lane LEFs")
parser.add_argument("--strips", type=int, default=1, help="number of strips the die is cut into")
parser.add_argument("--width", type=int, default=3000, help="width of the picture in pixels")
parser.add_argument("--title", help="title line, by default the design and its counts")
parser.add_argument("--out", required=True, type=pathlib.Path)
arguments = parser.parse_args()

# Read the layout with its nets
try:
    print(f"power picture: reading {arguments.def_path}", flush=True)
    layout_in = spare_check.read_def(arguments.def_path)
    print(f"power picture: reading {len(arguments.lef)} LEFs", flush=True)
    macros = spare_check.read_lefs(arguments.lef)
except (spare_check.InputError, OSError, UnicodeDecodeError, ValueError) as error:
    sys.exit(f"power picture: {error}")
unknown = sorted({component.master for component in layout_in.components.values()} - set(macros))
if unknown:
    sys.exit(f"power picture: masters not in the LEFs: {', '.join(unknown[:10])}")
unplaced = [name for name, component in layout_in.components.items() if component.x is None]
if unplaced:
    sys.exit(f"power picture: {len(unplaced)} instances are not placed, first {unplaced[0]}")
by_plain = {spare_check.plain(name): name for name in layout_in.components}
print(f"power picture: {layout_in.design}, {len(layout_in.components)} instances, {len(layout_in.nets)} nets")


def trace(gate):
    """Sinks below a gate's GCLK, through buffers and inverters."""
    found = {kind: [] for kind in KINDS + ("others",)}
    start = layout_in.pin_net.get((gate, "GCLK"))
    drivers = {(gate, "GCLK")}
    pending = [start] if start else []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout_in.nets[net][1]:
            if instance == "PIN" or (instance, pin) in drivers:
                continue
            component = layout_in.components[instance]
            macro = macros[component.master]
            if BUFFER_MASTER.match(component.master) and pin == "A" and (instance, "Y") in layout_in.pin_net:
                found["buffers"].append(instance)
                drivers.add((instance, "Y"))
                pending.append(layout_in.pin_net[instance, "Y"])
            elif pin == "CLK" and spare_check.is_register(instance, component, macros):
                found["latches" if LATCH_MASTER.match(component.master) else "flops"].append(instance)
            elif macro.kind == "BLOCK" and pin.lower() == "clk":
                found["srams"].append(instance)
            else:
                found["others"].append(f"{spare_check.plain(instance)} {pin}")
    return found


def summary(counts):
    singular = {"flops": "flop", "latches": "latch", "srams": "SRAM", "buffers": "buffer"}
    return ", ".join(f"{counts[kind]} {singular[kind] if counts[kind] == 1 else kind.replace('srams', 'SRAMs')}"
                     for kind in KINDS if counts[kind] or kind in ("flops", "buffers"))


# Trace every gate of the level
legend = lane_legend() if arguments.level == "lane" else top_legend()
problems = []
colour_of = {}
buffers = set()
traced = {}
for row in legend:
    for entry in row:
        totals = dict.fromkeys(KINDS, 0)
        for name, colour in zip(entry.gates, entry.colours):
            gate = by_plain.get(name + GATE_SUFFIX)
            if gate is None:
                problems.append(f"{name}{GATE_SUFFIX} is not in the layout")
                continue
            try:
                found = trace(gate)
            except spare_check.InputError as error:
                sys.exit(f"power picture: {error}")
            traced[name] = (gate, found)
            for kind in KINDS:
                totals[kind] += len(found[kind])
            others = ""
            if found["others"]:
                others = (f", {spare_check.counted(len(found['others']), 'other sink')} "
                          f"({', '.join(found['others'][:3])})")
            print(f"power picture: {name}: {summary({kind: len(found[kind]) for kind in KINDS})}{others}")
            if not (found["flops"] or found["latches"] or found["srams"]):
                problems.append(f"{name}{GATE_SUFFIX} clocks no register and no SRAM")
            for instance in found["flops"] + found["latches"] + found["srams"]:
                colour_of[instance] = colour
            for instance in found["buffers"]:
                colour_of[instance] = darker(colour)
                buffers.add(instance)
        if len(entry.gates) > 1:
            span = f"{entry.gates[0]} to {entry.gates[-1].rsplit('.', 1)[-1]}"
            print(f"power picture: {span}: {len(entry.gates)} gates, {summary(totals)}")
named = {name + GATE_SUFFIX for row in legend for entry in row for name in entry.gates}
extra = sorted(name for name in by_plain if ".u_lgate_" in name and name.endswith(GATE_SUFFIX) and name not in named)
if extra:
    print(f"power picture: {len(extra)} local gates outside the legend, drawn grey: {', '.join(extra[:6])}")
overall = {kind: sum(len(found[kind]) for _, found in traced.values()) for kind in KINDS}
print(f"power picture: {len(traced)} gates found, {summary(overall)} below them")
if problems:
    for problem in problems:
        print(f"power picture: {problem}")
    sys.exit(f"power picture: {spare_check.counted(len(problems), 'gate')} missing or clocking nothing")

# Cut the die into strips of about equal width and stack them west first.
# A cut that would split a block moves into the nearest gap between blocks.
die = [value / layout_in.units for value in layout_in.die]
blocks = sorted((box[0], box[2]) for box in (spare_check.box_of(component, macros[component.master])
                                             for component in layout_in.components.values()
                                             if macros[component.master].kind == "BLOCK"))
gaps = []
edge = die[0]
for west, east in blocks:
    if west > edge:
        gaps.append((edge, west))
    edge = max(edge, east)
gaps.append((edge, die[2]))
cuts = [die[0]]
for index in range(1, arguments.strips):
    target = die[0] + index * (die[2] - die[0]) / arguments.strips
    west, east = min(gaps, key=lambda gap: max(gap[0] - target, target - gap[1], 0))
    cuts.append(target if west <= target <= east else (west + east) / 2)
cuts.append(die[2])
strips = list(zip(cuts[:-1], cuts[1:]))
margin_pixels = 20
pixel = max(east - west for west, east in strips) / (arguments.width - 2 * margin_pixels)
label_height = 22 * pixel * max(1.0, arguments.width / 3000)
title_height = 1.4 * label_height
left = die[0] - margin_pixels * pixel
cursor = 0.0
cursor -= 2.2 * title_height
title_y = cursor + 0.6 * title_height
offsets = []
for west, east in strips:
    if arguments.strips > 1:
        cursor -= 2.0 * label_height
    cursor -= die[3] - die[1]
    offsets.append((west - die[0], cursor - die[1]))
    cursor -= 12 * pixel

layout = db.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("local_gates")
text = db.TextGenerator.default_generator()
styles = {}


def shapes_of(depth, fill, frame=None, width=1, filled=True):
    """Shapes of one drawing style. Deeper styles are drawn on top."""
    key = (depth, fill, frame or fill, width, filled)
    if key not in styles:
        number = len(styles) + 1
        styles[key] = (number, layout.layer(number, 0))
    return top_cell.shapes(styles[key][1])


def placed(box):
    """Pieces of a layout box in the picture, one per strip that it touches."""
    pieces = []
    for (west, east), (shift_x, shift_y) in zip(strips, offsets):
        if box[2] <= west or box[0] >= east:
            continue
        pieces.append(db.DBox(max(box[0], west) - shift_x, box[1] + shift_y, min(box[2], east) - shift_x,
                              box[3] + shift_y))
    return pieces


def point(x, y):
    for (west, east), (shift_x, shift_y) in zip(strips, offsets):
        if west <= x < east or (west, east) == strips[-1]:
            return x - shift_x, y + shift_y
    return x, y


def lettering(words, height):
    shapes = text.text(words, layout.dbu, height / text.dheight())
    box = shapes.bbox()
    return shapes.moved(-box.left, -box.bottom)


def write(words, height, x, y, backing=False):
    shapes = lettering(words, height).moved(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    shapes_of(9, "#000000").insert(shapes)
    if backing:
        shapes_of(8, "#ffffff").insert(shapes.bbox().enlarged(int(4 * pixel / layout.dbu)))
    return shapes.bbox().width() * layout.dbu


def diamond(x, y, radius):
    return db.DPolygon([db.DPoint(x, y - radius), db.DPoint(x + radius, y), db.DPoint(x, y + radius),
                        db.DPoint(x - radius, y)])


def draw_marker(x, y, colour, radius):
    shapes_of(6, "#ffffff").insert(diamond(x, y, 1.45 * radius))
    shapes_of(7, colour, "#000000", 2).insert(diamond(x, y, radius))


# Draw the cells, the blocks and the strip outlines
lanes = {}
for name, component in layout_in.components.items():
    macro = macros[component.master]
    box = spare_check.box_of(component, macro)
    if component.master == LANE_MASTER:
        lanes[name] = box
        for piece in placed(box):
            shapes_of(5, LANE_EDGE, width=3, filled=False).insert(piece)
    elif macro.kind == "BLOCK":
        colour = colour_of.get(name)
        for piece in placed(box):
            if colour:
                shapes_of(1, lighter(colour, 0.5)).insert(piece)
            shapes_of(5, SRAM_EDGE, width=3, filled=False).insert(piece)
    else:
        colour = colour_of.get(name)
        for piece in placed(box):
            if colour:
                shapes_of(2 if name in buffers else 1, colour).insert(piece)
            else:
                shapes_of(0, GREY).insert(piece)
for piece in placed(die):
    shapes_of(4, "#202020", filled=False).insert(piece)
for name, box in lanes.items():
    for piece in placed(box):
        write(f"{spare_check.plain(name)} (block)", label_height, piece.left + 8 * pixel,
              piece.top - label_height - 8 * pixel, backing=True)

# Name each SRAM by its hierarchy, one level a line
for name, component in layout_in.components.items():
    if macros[component.master].kind != "BLOCK" or component.master == LANE_MASTER:
        continue
    levels = spare_check.plain(name).split(".")
    box = spare_check.box_of(component, macros[component.master])
    for piece in placed(box):
        y = piece.top - 12 * pixel
        for words in levels[:-1] or levels:
            y -= 1.5 * label_height
            width = lettering(words, label_height).bbox().width() * layout.dbu
            write(words, label_height, piece.center().x - width / 2, y)

# Name each strip by its span when the die is cut
if arguments.strips > 1:
    for (west, east), (shift_x, shift_y) in zip(strips, offsets):
        write(f"x {west:.2f} to {east:.2f} um", label_height, left + 4 * pixel, die[3] + shift_y + 0.6 * label_height)

# Mark each gate
radius = 13 * pixel
for row in legend:
    for entry in row:
        for name, colour in zip(entry.gates, entry.colours):
            x, y = spare_check.centre_of(layout_in.components[traced[name][0]],
                                         macros[layout_in.components[traced[name][0]].master])
            draw_marker(*point(x, y), colour, radius)
            for sram in traced[name][1]["srams"]:
                component = layout_in.components[sram]
                pin = spare_check.pin_point(component, macros[component.master], "clk")
                line = db.DPath([db.DPoint(*point(x, y)), db.DPoint(*point(*pin))], 3 * pixel)
                shapes_of(3, darker(colour)).insert(line.polygon())

# Draw the legend, a count after each group
swatch = label_height
gap = 36 * pixel


def counted(entry):
    flops = [len(traced[name][1]["flops"]) for name in entry.gates]
    srams = sum(len(traced[name][1]["srams"]) for name in entry.gates)
    if srams:
        return f"{entry.label} ({srams} SRAMs)"
    if len(flops) > 1 and len(set(flops)) == 1:
        return f"{entry.label} ({len(flops)} x {flops[0]} flops)"
    return f"{entry.label} ({sum(flops)} flops)"


def entry_width(entry):
    words = lettering(counted(entry), label_height).bbox().width() * layout.dbu
    return len(entry.colours) * swatch + 10 * pixel + words


# Align the columns when every row fits, else set each row's entries side by side
columns = []
for row in legend:
    for index, entry in enumerate(row):
        if index == len(columns):
            columns.append(0.0)
        columns[index] = max(columns[index], entry_width(entry))
usable = (arguments.width - 2 * margin_pixels) * pixel
aligned = sum(columns) + gap * (len(columns) - 1) <= usable
cursor -= 1.0 * label_height
for row in legend:
    cursor -= 1.8 * label_height
    x = left + 4 * pixel
    for index, entry in enumerate(row):
        width = columns[index] if aligned else entry_width(entry)
        if x + width > left + usable and x > left + 4 * pixel:
            cursor -= 1.8 * label_height
            x = left + 4 * pixel
        for number, colour in enumerate(entry.colours):
            west = x + number * swatch
            shapes_of(2, colour).insert(db.DBox(west, cursor, west + swatch, cursor + swatch))
        write(counted(entry), label_height, x + len(entry.colours) * swatch + 10 * pixel, cursor)
        x += width + gap

# Key to the marks
cursor -= 2.2 * label_height
x = left + 4 * pixel + radius
draw_marker(x, cursor + swatch / 2, "#ffffff", radius)
x += write("local clock gate", label_height, x + 2 * radius, cursor) + 2 * radius + gap
shapes_of(2, darker("#1f5fd0")).insert(db.DBox(x, cursor, x + swatch, cursor + swatch))
x += write("buffers below a gate, darker shade of its group", label_height, x + swatch + 10 * pixel, cursor)
x += swatch + 10 * pixel + gap
shapes_of(0, GREY).insert(db.DBox(x, cursor, x + swatch, cursor + swatch))
x += write("other cells", label_height, x + swatch + 10 * pixel, cursor) + swatch + 10 * pixel + gap
if arguments.level == "top":
    shapes_of(5, SRAM_EDGE, width=3, filled=False).insert(db.DBox(x, cursor, x + 2 * swatch, cursor + swatch))
    x += write("SRAM, filled in its gate's colour", label_height, x + 2 * swatch + 10 * pixel, cursor)
    x += 2 * swatch + 10 * pixel + gap
    shapes_of(5, LANE_EDGE, width=3, filled=False).insert(db.DBox(x, cursor, x + 2 * swatch, cursor + swatch))
    write("lane, outline only", label_height, x + 2 * swatch + 10 * pixel, cursor)
bottom_edge = cursor - 14 * pixel

# Write the title
title = arguments.title or f"{layout_in.design}: {len(traced)} local clock gates, {summary(overall)} below them"
write(title, title_height, left + 4 * pixel, title_y)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for (depth, fill, frame, width, filled), (number, index) in sorted(styles.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.source_layer_index = index
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.width = width
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
right = left + arguments.width * pixel
view.zoom_box(db.DBox(left, bottom_edge, right, 0.0))
height_pixels = int(round(-bottom_edge / pixel))
arguments.out.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(arguments.out), arguments.width, height_pixels)
print(f"power picture: wrote {arguments.out}, {arguments.width} x {height_pixels} pixels")
