#!/usr/bin/env python3
"""Picture of a metal-only change.

Draws the part of a level that a metal-only change touches: the standard
cells faintly, the spare cells that the change uses and those it leaves, the
cells whose nets it taps, the cell whose input it moves, and the wires of the
changed nets by layer. Cells and nets are read as scripts/spare_check.py reads
them; the changed nets and cells come from the stage's record.
"""
import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Import the check's readers without leaving a bytecode folder in the checkout
sys.dont_write_bytecode = True
import spare_check  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="kit, SRAM and block LEFs")
parser.add_argument("--changes", required=True, type=pathlib.Path, help="the stage's record of its changes")
parser.add_argument("--margin", type=float, default=3.0, help="margin around the changed wires (um)")
parser.add_argument("--width", type=int, default=3000, help="width of the picture in pixels")
parser.add_argument("--out", required=True, type=pathlib.Path)
arguments = parser.parse_args()

# Read the stage's record
if not arguments.changes.is_file():
    sys.exit(f"metal picture: {arguments.changes} not found")
record = {}
for line in arguments.changes.read_text().splitlines():
    if line and not line.startswith("#"):
        key, *values = line.split()
        record[key] = values
for key in ("used_cells", "moved_load", "changed_nets", "new_nets"):
    if key not in record:
        sys.exit(f"metal picture: {arguments.changes} has no {key} line")
used = set(record["used_cells"])
moved_cell = record["moved_load"][0].split("/")[0]
changed = set(record["changed_nets"])
new_nets = set(record["new_nets"])
tie_nets = {name for name in changed if spare_check.TIE_NET.fullmatch(name)}

# Read the layout, then the wires of the changed nets
try:
    print(f"metal picture: reading {arguments.def_path}", flush=True)
    layout_in = spare_check.read_def(arguments.def_path)
    macros = spare_check.read_lefs(arguments.lef)
except spare_check.InputError as error:
    sys.exit(f"metal picture: {error}")
missing = [name for name in used | {moved_cell} if name not in layout_in.components]
if missing:
    sys.exit(f"metal picture: cells not in the layout: {', '.join(sorted(missing))}")

units = layout_in.units
segments = []
net = None
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
with arguments.def_path.open() as handle:
    section = False
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            section = True
            continue
        if not section:
            continue
        if stripped == "END NETS":
            break
        if stripped.startswith("- "):
            net = stripped.split()[1]
        if net in changed:
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", stripped)
            if match and "RECT" not in match.group(2):
                layer = match.group(1)
                points = []
                for x, y in point.findall(match.group(2)):
                    previous = points[-1] if points else (None, None)
                    points.append((previous[0] if x == "*" else int(x) / units,
                                   previous[1] if y == "*" else int(y) / units))
                rest = point.sub("", match.group(2)).split()
                if len(points) == 2:
                    segments.append((net, layer, points[0], points[1]))
                elif len(points) == 1 and rest and rest[0].startswith("VIA"):
                    segments.append((net, "via", points[0], points[0]))
        if stripped.endswith(";"):
            net = None
wires = [segment for segment in segments if segment[0] not in tie_nets]
if not wires:
    sys.exit("metal picture: the changed nets have no wires")
print(f"metal picture: {len(segments)} wire pieces and vias on {len(changed)} changed nets")

# The tapped nets' drivers
tapped = set()
for name in changed - new_nets - tie_nets:
    for instance, pin in layout_in.nets.get(name, ["", []])[1]:
        component = layout_in.components.get(instance)
        if component is None:
            continue
        shape = macros[component.master].pins.get(pin)
        if shape is not None and shape.direction == "OUTPUT":
            tapped.add(instance)

# Extent: the changed wires, tie nets aside, with a margin
xs = [x for segment in wires for x, y in segment[2:]]
ys = [y for segment in wires for x, y in segment[2:]]
left, right = min(xs) - arguments.margin, max(xs) + arguments.margin
bottom, top_edge = min(ys) - arguments.margin, max(ys) + arguments.margin
pixel = (right - left) / arguments.width
title_height = 24 * pixel
top_edge += 2.5 * title_height

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("metal")
names = ["cell", "spare", "used", "tapped", "moved", "M2", "M3", "M4", "M5", "M6", "M7", "via", "label"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(names, 1)}
text = db.TextGenerator.default_generator()
view_box = db.DBox(left, bottom, right, top_edge)

# Cells in the window
for name, component in layout_in.components.items():
    if component.x is None:
        continue
    box = db.DBox(*spare_check.box_of(component, macros[component.master]))
    if not box.overlaps(view_box):
        continue
    if name in used:
        kind = "used"
    elif name == moved_cell:
        kind = "moved"
    elif name in tapped:
        kind = "tapped"
    elif spare_check.is_spare(name):
        kind = "spare"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(box)

# Wires of the changed nets, drawn wider than drawn so that they show
half = max(2 * pixel, 0.03)
for name, layer, (x0, y0), (x1, y1) in segments:
    if layer == "via":
        top.shapes(layers["via"]).insert(db.DBox(x0 - half, y0 - half, x0 + half, y0 + half))
    elif layer in layers:
        top.shapes(layers[layer]).insert(db.DBox(min(x0, x1) - half, min(y0, y1) - half,
                                                 max(x0, x1) + half, max(y0, y1) + half))

shapes = text.text(f"{layout_in.design}: {len(used)} used spare cells (red), other spare cells (orange), "
                   f"tapped drivers (blue), moved load (green), changed wires by layer",
                   layout.dbu, title_height / text.dheight())
shapes = shapes.moved(-shapes.bbox().left + int(round((left + 2 * pixel) / layout.dbu)),
                      -shapes.bbox().bottom + int(round((top_edge - 1.5 * title_height) / layout.dbu)))
top.shapes(layers["label"]).insert(shapes)

# Draw
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
# KLayout draws the last layer of the list on top
styles = {"cell": ("#e4e4e4", 1, True), "M7": ("#a06040", 1, True), "M6": ("#606060", 1, True),
          "M5": ("#c04080", 1, True), "M4": ("#c0a000", 1, True), "M3": ("#00a0a0", 1, True),
          "M2": ("#8060c0", 1, True), "via": ("#000000", 1, True), "spare": ("#f0a030", 2, False),
          "tapped": ("#2050c0", 1, True), "moved": ("#20a040", 1, True), "used": ("#d01010", 1, True),
          "label": ("#000000", 1, True)}
view.clear_layers()
for kind, (color, width, filled) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0"
    properties.source_layer_index = layers[kind]
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.width = width
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(view_box)
height_pixels = int(round(arguments.width * (top_edge - bottom) / (right - left)))
arguments.out.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(arguments.out), arguments.width, height_pixels)
print(f"metal picture: wrote {arguments.out}, {arguments.width} x {height_pixels} pixels")
