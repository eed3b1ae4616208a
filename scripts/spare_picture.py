#!/usr/bin/env python3
"""Picture of a level's spare groups.

Draws the macros as outlines, the standard cells faintly, the registers as
small marks and each spare group as a numbered marker inside a circle of the
level's reach. Groups and registers are found as scripts/spare_check.py finds
them.
"""
import argparse
import pathlib
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Import the check's readers without leaving a bytecode folder in the checkout
sys.dont_write_bytecode = True
import spare_check  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="kit, SRAM and block LEFs")
parser.add_argument("--reach", required=True, type=float, help="radius of the circle around each group (um)")
parser.add_argument("--width", type=int, default=3000, help="width of the picture in pixels")
parser.add_argument("--out", required=True, type=pathlib.Path)
arguments = parser.parse_args()

# Read the layout
try:
    print(f"spare picture: reading {arguments.def_path}", flush=True)
    layout_in = spare_check.read_def(arguments.def_path, with_nets=False)
    macros = spare_check.read_lefs(arguments.lef)
    registers = [spare_check.centre_of(component, macros[component.master])
                 for name, component in layout_in.components.items()
                 if spare_check.is_register(name, component, macros)]
except spare_check.InputError as error:
    sys.exit(f"spare picture: {error}")
groups = defaultdict(dict)
for name in layout_in.components:
    match = spare_check.SPARE_NAME.fullmatch(name)
    if match and layout_in.components[name].x is not None:
        groups[int(match.group(1))][(match.group(2), int(match.group(3)))] = name
if not groups:
    sys.exit(f"spare picture: {arguments.def_path} holds no spare group")
centres = spare_check.group_centres(layout_in, macros, groups)
die = [value / layout_in.units for value in layout_in.die]
print(f"spare picture: {layout_in.design}, {len(groups)} groups, {len(registers)} registers")

# Extent of the picture: the die, every circle and a band for the title
left = min([die[0]] + [x - arguments.reach for x, y in centres.values()]) - 2
right = max([die[2]] + [x + arguments.reach for x, y in centres.values()]) + 2
bottom = min([die[1]] + [y - arguments.reach for x, y in centres.values()]) - 2
pixel = (right - left) / arguments.width
title_height = 24 * pixel
top_edge = max([die[3]] + [y + arguments.reach for x, y in centres.values()]) + 3 * title_height

# Markers and labels are sized in pixels, so they read the same on both levels.
marker = 10 * pixel
label_height = 26 * pixel
mark = max(3 * pixel, 0.3)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare")
names = ["cell", "macro", "die", "reach", "register", "group", "backing", "label"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(names, 1)}
text = db.TextGenerator.default_generator()


def lettering(words, height):
    """Text of the given height in um, its lower left corner at the origin."""
    shapes = text.text(words, layout.dbu, height / text.dheight())
    box = shapes.bbox()
    return shapes.moved(-box.left, -box.bottom)


def write(shapes, x, y, backing=False):
    shapes = shapes.moved(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    top.shapes(layers["label"]).insert(shapes)
    if backing:
        top.shapes(layers["backing"]).insert(shapes.bbox().enlarged(int(3 * pixel / layout.dbu)))


# Die, macros and cells
top.shapes(layers["die"]).insert(db.DBox(*die))
for name, component in layout_in.components.items():
    if component.x is None or spare_check.is_spare(name):
        continue
    box = db.DBox(*spare_check.box_of(component, macros[component.master]))
    kind = "cell" if macros[component.master].kind == "CORE" else "macro"
    top.shapes(layers[kind]).insert(box)
for x, y in registers:
    top.shapes(layers["register"]).insert(db.DBox(x - mark / 2, y - mark / 2, x + mark / 2, y + mark / 2))

# Groups, their reach and their numbers
for number, (x, y) in sorted(centres.items()):
    circle = db.DPolygon.ellipse(db.DBox(x - arguments.reach, y - arguments.reach,
                                         x + arguments.reach, y + arguments.reach), 180)
    top.shapes(layers["reach"]).insert(circle)
    top.shapes(layers["group"]).insert(db.DPolygon.ellipse(db.DBox(x - marker, y - marker, x + marker, y + marker), 32))

# Each number goes right of its marker, or to the left, above or below where
# a neighbouring group is closer than a label's width.
taken = [db.DBox(x - marker, y - marker, x + marker, y + marker) for x, y in centres.values()]
for number, (x, y) in sorted(centres.items()):
    shapes = lettering(str(number), label_height)
    width, height = shapes.bbox().width() * layout.dbu, shapes.bbox().height() * layout.dbu
    gap = 1.4 * marker
    corners = [(x + gap, y - height / 2), (x - gap - width, y - height / 2),
               (x - width / 2, y + gap), (x - width / 2, y - gap - height)]
    margin = 4 * pixel
    for corner_x, corner_y in corners:
        box = db.DBox(corner_x - margin, corner_y - margin, corner_x + width + margin, corner_y + height + margin)
        if not any(box.overlaps(other) for other in taken):
            break
    else:
        corner_x, corner_y = corners[0]
    taken.append(db.DBox(corner_x, corner_y, corner_x + width, corner_y + height))
    write(shapes, corner_x, corner_y, backing=True)
write(lettering(f"{layout_in.design}: {len(groups)} spare groups (red, numbered) with a reach of "
                f"{arguments.reach:g} um, {len(registers)} registers (blue)", title_height),
      left + 2 * pixel, top_edge - 1.5 * title_height)

# Draw
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
styles = {"cell": ("#e4e4e4", 1, True), "macro": ("#808080", 2, False), "die": ("#404040", 1, False),
          "reach": ("#e08000", 2, False), "register": ("#2050c0", 1, True), "group": ("#d01010", 1, True),
          "backing": ("#ffffff", 1, True), "label": ("#000000", 1, True)}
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
view.zoom_box(db.DBox(left, bottom, right, top_edge))
height_pixels = int(round(arguments.width * (top_edge - bottom) / (right - left)))
arguments.out.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(arguments.out), arguments.width, height_pixels)
print(f"spare picture: wrote {arguments.out}, {arguments.width} x {height_pixels} pixels")
