# GDS merge

import fnmatch
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN_NAME"]
def_path = sys.argv[1]
gds_path = sys.argv[2]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds = os.environ["GDS_FILES"].split()
empty_patterns = os.environ.get("GDS_EMPTY", "").split()

# Load the cell layouts
print(f"gds: {design} from {def_path}")
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds: read {library.cells()} cells from {path}")

# Read the DEF with the kit's layer map, taking every cell from the layouts
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layouts = libraries
config.macro_resolution_mode = 2
config.paths_relative_to_cwd = True
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top is None or top.name != design:
    sys.exit(f"gds: top cell of {def_path} is not {design}")

# Check that every placed cell has a layout
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_patterns):
        continue
    empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

layout.write(gds_path)
print(f"gds: wrote {gds_path} with {sum(1 for _ in layout.each_cell())} cells")
