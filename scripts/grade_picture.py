#!/usr/bin/env python3
"""Picture of the speed grade's timing ECO over the whole top.

Draws the SRAMs and lanes as outlines and, filled, every standard cell that
the ECO added, swapped to another threshold voltage or resized, against the
layout that it started from. Fillers and taps are left out.
"""
import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path, help="the ECO'd layout")
parser.add_argument("--start", required=True, type=pathlib.Path, help="the layout before the ECO")
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
arguments = parser.parse_args()

sizes = {}
for path in arguments.lef:
    text = path.read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.S):
        name, master, x, y = match.groups()
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return components, [int(value) / units for value in die.groups()]


def flavor(master):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith("_ASAP7_75t" + suffix):
            return name, master[: -len("_ASAP7_75t" + suffix)]
    return None, master


after, die = read_def(arguments.def_path)
before, _ = read_def(arguments.start)
kinds = {"added": [], "slvt": [], "lvt": [], "sized": []}
for name, (master, x, y) in after.items():
    if name not in before:
        kinds["added"].append(name)
        continue
    old = before[name][0]
    if old == master:
        continue
    (old_flavor, old_base), (new_flavor, new_base) = flavor(old), flavor(master)
    if old_base != new_base:
        kinds["sized"].append(name)
    elif new_flavor == "SLVT":
        kinds["slvt"].append(name)
    else:
        kinds["lvt"].append(name)
if not any(kinds.values()):
    sys.exit("grade picture: the ECO'd layout changes no cell of the start")
print("grade picture: " + ", ".join(f"{len(names)} {kind}" for kind, names in kinds.items()))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("grade")
names = ["die", "macro", "added", "slvt", "lvt", "sized"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(names, 1)}
top.shapes(layers["die"]).insert(db.DBox(*die))
for name, (master, x, y) in after.items():
    if master in ("fakeram7_256x256", "rxbuf_lane"):
        width, height = sizes[master]
        top.shapes(layers["macro"]).insert(db.DBox(x, y, x + width, y + height))
# Changed cells are drawn at least 1.5 um wide, so each shows at this scale.
for kind in ("added", "slvt", "lvt", "sized"):
    for name in kinds[kind]:
        master, x, y = after[name]
        width, height = sizes[master]
        grow = max(0.0, (1.5 - width) / 2)
        top.shapes(layers[kind]).insert(db.DBox(x - grow, y - 0.6, x + width + grow, y + height + 0.6))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
styles = {"die": ("#404040", 1, False), "macro": ("#909090", 1, False), "added": ("#10a010", 1, True),
          "slvt": ("#d01010", 1, True), "lvt": ("#f0a000", 1, True), "sized": ("#1040d0", 1, True)}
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
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
width_pixels = 2000
height_pixels = int(width_pixels * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(str(arguments.out), width_pixels, height_pixels)
print(f"grade picture: wrote {arguments.out}")
