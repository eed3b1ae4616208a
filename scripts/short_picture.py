#!/usr/bin/env python3
"""Bands of the stacked top"""
import argparse
import pathlib
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# Import the check's readers without leaving a bytecode folder in the checkout
sys.dont_write_bytecode = True
import spare_check  # noqa: E402

LANE_MASTER = "rxbuf_lane"
BAND_NAMES = ["south band", "lower macro row", "lower spine", "lower lane band", "middle band",
              "upper macro row", "upper spine", "upper lane band", "north band"]

# Part of the design by instance name, first match wins. Clock gates inside a
# bank group count as clock cells.
CLOCK_NAME = re.compile(r"(core_clk_|fe_clk_|clkbuf|u_\w+_clock_mux[./])")
PORT_NAME = re.compile(r"(input\d+|output\d+|port_buffer)")
PARTS = [
    ("clock", "clock trunk, tree, gates, muxes", "#000000"),
    ("port", "port buffers", "#e8a800"),
    ("u_calendar", "u_calendar", "#d01010"),
    ("u_grant_input", "u_grant_input", "#ff6a00"),
    ("u_ring_node", "u_ring_node", "#c000c0"),
    ("u_registers", "u_registers", "#8a4a10"),
    ("u_bank_group0", "u_bank_group0", "#1f5fd0"),
    ("u_bank_group1", "u_bank_group1", "#00a0b0"),
    ("u_bank_group2", "u_bank_group2", "#208a20"),
    ("u_bank_group3", "u_bank_group3", "#8ab000"),
    ("spare", "spare groups", "#7a5cff"),
    ("other", "other logic, repair buffers", "#b4b4b4"),
]
HIERARCHY = re.compile(r"(u_calendar|u_grant_input|u_ring_node|u_registers|u_bank_group[0-3])[./]")


def part_of(name, master):
    name = spare_check.plain(name)
    if CLOCK_NAME.match(name) or "ICG" in master:
        return "clock"
    if PORT_NAME.match(name):
        return "port"
    if spare_check.is_spare(name):
        return "spare"
    match = HIERARCHY.match(name)
    return match.group(1) if match else "other"


def rows_of(boxes):
    """Group boxes whose bottoms agree into rows, south first, as (bottom, top)."""
    rows = []
    for box in sorted(boxes, key=lambda box: box[1]):
        if rows and abs(box[1] - rows[-1][0]) < 0.5:
            rows[-1][1] = max(rows[-1][1], box[3])
        else:
            rows.append([box[1], box[3]])
    return rows


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="kit, SRAM and lane LEFs")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--width", type=int, default=3000, help="width of the picture in pixels")
parser.add_argument("--title", help="title line, by default the design and the DEF")
arguments = parser.parse_args()

# Read the layout
try:
    print(f"short picture: reading {arguments.def_path}", flush=True)
    layout_in = spare_check.read_def(arguments.def_path, with_nets=False)
    print(f"short picture: reading {len(arguments.lef)} LEFs", flush=True)
    macros = spare_check.read_lefs(arguments.lef)
except (spare_check.InputError, OSError, UnicodeDecodeError, ValueError) as error:
    sys.exit(f"short picture: {error}")
unknown = sorted({component.master for component in layout_in.components.values()} - set(macros))
if unknown:
    sys.exit(f"short picture: masters not in the LEFs: {', '.join(unknown[:10])}")
unplaced = [name for name, component in layout_in.components.items() if component.x is None]
if unplaced:
    sys.exit(f"short picture: {len(unplaced)} instances are not placed, first {unplaced[0]}")
die = [value / layout_in.units for value in layout_in.die]

# Sort the instances into blocks and standard cells
srams, lanes, cells = {}, {}, []
for name, component in layout_in.components.items():
    box = spare_check.box_of(component, macros[component.master])
    if component.master == LANE_MASTER:
        lanes[name] = box
    elif macros[component.master].kind == "BLOCK":
        srams[name] = box
    else:
        cells.append((part_of(name, component.master), box))
print(f"short picture: {layout_in.design}, {len(srams)} SRAMs, {len(lanes)} lanes, {len(cells)} cells "
      f"({layout_in.fill} fill and tap cells left out)")

# Find the band edges from the SRAM and lane rows
sram_rows, lane_rows = rows_of(srams.values()), rows_of(lanes.values())
if len(sram_rows) != 2 or len(lane_rows) != 2:
    sys.exit(f"short picture: expected two SRAM rows and two lane rows, found {len(sram_rows)} and {len(lane_rows)}")
edges = [die[1], sram_rows[0][0], sram_rows[0][1], lane_rows[0][0], lane_rows[0][1],
         sram_rows[1][0], sram_rows[1][1], lane_rows[1][0], lane_rows[1][1], die[3]]
if edges != sorted(edges):
    sys.exit("short picture: the SRAM and lane rows do not alternate as in the stacked top: "
             + ", ".join(f"{edge:.3f}" for edge in edges))
bands = list(zip(BAND_NAMES, edges[:-1], edges[1:]))
for name, bottom, top in bands:
    print(f"short picture: {name:16s} {bottom:8.3f} to {top:8.3f} um, {top - bottom:6.3f} um")

# Count the cells of each part in each band, by the centre of the cell
counts = Counter()
for part, box in cells:
    middle = (box[1] + box[3]) / 2
    band = next((name for name, bottom, top in bands if bottom <= middle < top), "outside the die")
    counts[part, band] += 1
columns = [name for name, _, _ in bands] + ["outside the die"]
print("short picture: cells by part and band, south to north")
print("  " + f"{'part':36s}" + " ".join(f"{index:>6d}" for index in range(1, len(bands) + 1)) + "   outside")
for part, label, _ in PARTS:
    print("  " + f"{label:36s}" + " ".join(f"{counts[part, column]:6d}" for column in columns))

# Measure how far each bank group's cells lie from its own SRAMs
for group in range(4):
    prefix = f"u_bank_group{group}"
    own = [box for name, box in srams.items() if spare_check.plain(name).startswith(prefix + ".")]
    if not own:
        continue
    west, east = min(box[0] for box in own), max(box[2] for box in own)
    south, north = min(box[1] for box in own), max(box[3] for box in own)
    distances = []
    for part, box in cells:
        if part == prefix:
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            distances.append(max(west - x, x - east, 0) + max(south - y, y - north, 0))
    far = sum(distance > 20 for distance in distances)
    if distances:
        print(f"short picture: {prefix}: SRAMs x {west:.1f} to {east:.1f}, y {south:.1f} to {north:.1f} um; "
              f"{far} of {len(distances)} cells more than 20 um outside, farthest {max(distances):.1f} um")

# Size the text in pixels, then fit the band labels west of the die and the legend east of it
layout = db.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("bands")
kinds = [part for part, _, _ in PARTS] + ["die", "sram", "lane", "edge", "backing", "label"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
text = db.TextGenerator.default_generator()


def lettering(words, height):
    shapes = text.text(words, layout.dbu, height / text.dheight())
    box = shapes.bbox()
    return shapes.moved(-box.left, -box.bottom)


def aspect(words):
    return lettering(words, 1.0).bbox().width() * layout.dbu


# Scale the text with the picture, but keep it at least 14 pixels high
LABEL_PIXELS = max(14, arguments.width / 136)
EDGE_PIXELS = max(12, 0.78 * LABEL_PIXELS)
TITLE_PIXELS = 1.36 * LABEL_PIXELS
band_labels = [f"{name}, {top - bottom:.2f} um" for name, bottom, top in bands]
edge_labels = [f"{edge:.3f}" for edge in edges[1:-1]]
totals = Counter(part for part, _ in cells)
shown = [(part, f"{label} ({totals[part]})") for part, label, _ in PARTS if totals[part]]
legend_labels = [words for _, words in shown]
legend_heading = f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um"
west_pixels = 12 + LABEL_PIXELS * max(map(aspect, band_labels)) + 24 + EDGE_PIXELS * max(map(aspect, edge_labels)) + 8
east_pixels = 24 + 1.1 * LABEL_PIXELS + 10 + LABEL_PIXELS * max(map(aspect, legend_labels + [legend_heading])) + 12
die_pixels = arguments.width - west_pixels - east_pixels
if die_pixels < 0.4 * arguments.width:
    sys.exit(f"short picture: {arguments.width} pixels leave too little room for the die, use at least "
             f"{int((west_pixels + east_pixels) / 0.6) + 1}")
pixel = (die[2] - die[0]) / die_pixels
label_height = LABEL_PIXELS * pixel
left = die[0] - west_pixels * pixel
right = die[2] + east_pixels * pixel
title = arguments.title or f"{layout_in.design}: {arguments.def_path}"
title_height = min(TITLE_PIXELS, (arguments.width - 24) / aspect(title)) * pixel
bottom_edge = die[1] - 12 * pixel
top_edge = die[3] + 3 * title_height


def write(shapes, x, y, backing=False):
    shapes = shapes.moved(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    top_cell.shapes(layers["label"]).insert(shapes)
    if backing:
        top_cell.shapes(layers["backing"]).insert(shapes.bbox().enlarged(int(4 * pixel / layout.dbu)))


def write_centred(words, height, x, y):
    shapes = lettering(words, height)
    write(shapes, x - shapes.bbox().width() * layout.dbu / 2, y - height / 2, backing=True)


# Draw the die, blocks and cells
top_cell.shapes(layers["die"]).insert(db.DBox(*die))
for box in srams.values():
    top_cell.shapes(layers["sram"]).insert(db.DBox(*box))
for box in lanes.values():
    top_cell.shapes(layers["lane"]).insert(db.DBox(*box))

# Draw each clock cell at least 6 pixels wide to keep the few of them in sight
for part, box in cells:
    shape = db.DBox(*box)
    if part == "clock":
        shape = db.DBox(shape.center(), shape.center()).enlarged(max(3 * pixel, shape.width() / 2),
                                                                  max(3 * pixel, shape.height() / 2))
    top_cell.shapes(layers[part]).insert(shape)

# Name the lanes and the bank groups inside their outlines
for name, box in lanes.items():
    write_centred(spare_check.plain(name), label_height, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
for group in range(4):
    own = [box for name, box in srams.items() if spare_check.plain(name).startswith(f"u_bank_group{group}.")]
    if own:
        write_centred(f"bank group {group}", label_height, (min(box[0] for box in own) + max(box[2] for box in own)) / 2,
                      (min(box[1] for box in own) + max(box[3] for box in own)) / 2)

# Draw the band edges and name each band at the west side, with the y of each inner edge beside the die
for edge, words in zip(edges[1:-1], edge_labels):
    top_cell.shapes(layers["edge"]).insert(db.DBox(left + 4 * pixel, edge - 0.6 * pixel, die[2], edge + 0.6 * pixel))
    shapes = lettering(words, EDGE_PIXELS * pixel)
    write(shapes, die[0] - shapes.bbox().width() * layout.dbu - 8 * pixel, edge - EDGE_PIXELS * pixel / 2, backing=True)
for words, (name, bottom, top) in zip(band_labels, bands):
    write(lettering(words, label_height), left + 12 * pixel, (bottom + top - label_height) / 2)

# Draw the legend with a count of each part present
swatch = 1.1 * label_height
legend_x = die[2] + 24 * pixel
legend_y = die[3] - 1.5 * label_height
write(lettering(legend_heading, label_height), legend_x, legend_y)
legend_y -= 1.2 * label_height
for part, words in shown:
    legend_y -= 2.0 * label_height
    top_cell.shapes(layers[part]).insert(db.DBox(legend_x, legend_y, legend_x + swatch, legend_y + swatch))
    write(lettering(words, label_height), legend_x + swatch + 10 * pixel, legend_y + 0.05 * swatch)
legend_y -= 1.2 * label_height
for kind, words in (("sram", "SRAM"), ("lane", "lane"), ("edge", "band edge, y in um")):
    legend_y -= 2.0 * label_height
    top_cell.shapes(layers[kind]).insert(db.DBox(legend_x, legend_y, legend_x + swatch, legend_y + swatch))
    write(lettering(words, label_height), legend_x + swatch + 10 * pixel, legend_y + 0.05 * swatch)

# Write the title
write(lettering(title, title_height), left + 12 * pixel, die[3] + 1.3 * title_height)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
styles = {part: (color, 1, True) for part, _, color in PARTS}
styles.update({"die": ("#202020", 2, False), "sram": ("#505050", 3, False), "lane": ("#0040a0", 3, False),
               "edge": ("#0070c0", 1, True), "backing": ("#ffffff", 1, True), "label": ("#000000", 1, True)})
# Stack the parts under the outlines and labels, the clock cells last
order = ["other", "u_bank_group0", "u_bank_group1", "u_bank_group2", "u_bank_group3", "u_calendar",
         "u_grant_input", "u_ring_node", "u_registers", "spare", "port", "clock", "die", "sram", "lane", "edge",
         "backing", "label"]
view.clear_layers()
for kind in order:
    color, width, filled = styles[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0"
    properties.source_layer_index = layers[kind]
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.width = width
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(left, bottom_edge, right, top_edge))
height_pixels = int(round(arguments.width * (top_edge - bottom_edge) / (right - left)))
try:
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(arguments.out), arguments.width, height_pixels)
except OSError as error:
    sys.exit(f"short picture: cannot write {arguments.out}: {error}")
if not arguments.out.is_file():
    sys.exit(f"short picture: {arguments.out} was not written")
print(f"short picture: wrote {arguments.out}, {arguments.width} x {height_pixels} pixels")
