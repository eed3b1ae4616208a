#!/usr/bin/env python3
# ECO picture

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path, help="ECO'd layout")
parser.add_argument("--start", required=True, type=pathlib.Path, help="layout before the ECO")
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path)
parser.add_argument("--margin", type=float, default=6.0, help="um around the ECO's cells")
parser.add_argument("--out", required=True, type=pathlib.Path)
arguments = parser.parse_args()

# Read cell sizes
sizes = {}
for path in arguments.lef:
    text = path.read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))


# Read placed components and the wires of chosen nets
def read_def(path, wanted_nets):
    text = path.read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.S):
        name, master, x, y, orientation = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
    wires = []
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)(.*?);\s*$", nets, re.M | re.S):
        name = match.group(1).replace("\\", "")
        if name not in wanted_nets:
            continue
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)((?:\s+\(\s*[-\d*\s]+\))+)", match.group(2)):
            points = []
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.group(2)):
                x = points[-1][0] if point.group(1) == "*" else int(point.group(1)) / units
                y = points[-1][1] if point.group(2) == "*" else int(point.group(2)) / units
                points.append((x, y))
            if len(points) > 1:
                wires.append((segment.group(1), points))
    return components, wires


eco_nets = set(re.findall(r"eco_net_\d+", arguments.def_path.read_text()))
after, wires = read_def(arguments.def_path, eco_nets)
before, _ = read_def(arguments.start, set())
added = [name for name in after if name not in before and not after[name][0].startswith("FILLER")]
removed = [name for name in before if name not in after and not before[name][0].startswith("FILLER")]
if not added:
    sys.exit("eco picture: the ECO'd layout has no cell that the start lacks")
print(f"eco picture: {len(added)} cells added, {len(removed)} removed, {len(wires)} wire segments of new nets")

# Find the window around the changes
boxes = []
for name in added:
    master, x, y, _ = after[name]
    width, height = sizes[master]
    boxes.append((x, y, x + width, y + height))
for name in removed:
    master, x, y, _ = before[name]
    width, height = sizes[master]
    boxes.append((x, y, x + width, y + height))
x0 = min(box[0] for box in boxes) - arguments.margin
y0 = min(box[1] for box in boxes) - arguments.margin
x1 = max(box[2] for box in boxes) + arguments.margin
y1 = max(box[3] for box in boxes) + arguments.margin

# Draw cells as outlines, new cells filled, removed cells hatched
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["cell", "added", "removed", "wire"], 1)}
for name, (master, x, y, _) in after.items():
    if master not in sizes or name in added or master.startswith("FILLER"):
        continue
    width, height = sizes[master]
    if x + width < x0 or x > x1 or y + height < y0 or y > y1:
        continue
    top.shapes(layers["cell"]).insert(db.DBox(x, y, x + width, y + height))
for name in added:
    master, x, y, _ = after[name]
    width, height = sizes[master]
    top.shapes(layers["added"]).insert(db.DBox(x, y, x + width, y + height))
for name in removed:
    master, x, y, _ = before[name]
    width, height = sizes[master]
    top.shapes(layers["removed"]).insert(db.DBox(x, y, x + width, y + height))
for layer, points in wires:
    path = db.DPath([db.DPoint(x, y) for x, y in points], 0.04)
    top.shapes(layers["wire"]).insert(path)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
styles = {"cell": ("#909090", 1, False), "added": ("#d01010", 1, True), "removed": ("#1040d0", 2, True),
          "wire": ("#f0a000", 1, True)}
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
view.zoom_box(db.DBox(x0, y0, x1, y1))
width_pixels = 1600
height_pixels = max(200, int(width_pixels * (y1 - y0) / (x1 - x0)))
view.save_image(str(arguments.out), width_pixels, height_pixels)
print(f"eco picture: window {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, wrote {arguments.out}")
