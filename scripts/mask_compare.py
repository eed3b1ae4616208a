#!/usr/bin/env python3
"""Mask comparison of two GDS files of one top cell.

Usage:
  $PYTHON_EXE scripts/mask_compare.py BEFORE.gds AFTER.gds --top rxbuf --out REPORT.tsv

Both tops are flattened (every sub-cell, lane blocks and SRAM cells included)
and, for every GDS layer/datatype present in either file, the merged geometry
of that layer is XORed between the two over the whole top, in tiles, with at
most four threads. Texts are compared apart, by string and position.

Layer names come from the kit's own KLayout files (the layer properties file
and the technology file's LEF/DEF layer map under PLATFORM/KLayout), read at
run time. A layer is classed by its name:
  upper  V1..V9 and M2..M9, every datatype of them (drawing, pin, label, ...)
  M1     M1, every datatype
  base   every other named layer (wells, fins, gates, active, selects, LISD,
         LIG, V0, threshold and marker layers, boundary, die area, text)
  unknown  a layer/datatype the kit's files do not name
The comparison passes only if every difference lies on upper layers. A
difference on M1, on a base layer or on an unknown layer fails, and so does a
missing or unreadable file, a missing top cell, an empty layout or a moved,
added or removed placement of a cell that has no geometry (such as the SRAM
cells of a merged GDS whose SRAM view has no layout).

Exit status: 0 PASS, 1 FAIL on differences, 2 FAIL on the inputs.
"""

import argparse
import collections
import datetime
import glob
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ET

T0 = time.time()
SCRIPT = "scripts/mask_compare.py"
TEXT_STRINGS_IN_TILES = 64
TEXTS_EXACT = 200000


def now():
    return time.time() - T0


def say(message):
    print(f"[{now():7.1f} s] {message}", flush=True)


def fail_input(message, report=None):
    print(f"FAIL: input: {message}", flush=True)
    print("MASK-COMPARE FAIL: the inputs could not be compared", flush=True)
    if report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
            with open(report, "w") as out:
                out.write(f"# {SCRIPT} wrote this mask comparison on "
                          f"{datetime.datetime.now().isoformat(timespec='seconds')}\n")
                out.write(f"FAIL: input: {message}\n")
                out.write("MASK-COMPARE FAIL: the inputs could not be compared\n")
        except OSError:
            pass
    sys.exit(2)


# ---------------------------------------------------------------- layer map

def read_layer_map(platform):
    """Names of layer/datatype pairs from the kit's KLayout files.

    Returns (names, sources): names maps (layer, datatype) to a list of
    (file, name) pairs; sources lists the files read.
    """
    folder = os.path.join(platform, "KLayout")
    lyps = sorted(glob.glob(os.path.join(folder, "*.lyp")))
    lyts = sorted(glob.glob(os.path.join(folder, "*.lyt")))
    names = collections.defaultdict(list)
    sources = []
    for path in lyps:
        root = ET.parse(path).getroot()
        count = 0
        for props in root.iter("properties"):
            source = (props.findtext("source") or "").strip()
            name = (props.findtext("name") or "").strip()
            match = re.match(r"^(\d+)/(\d+)(@\d+)?$", source)
            if not match or not name:
                continue
            key = (int(match.group(1)), int(match.group(2)))
            # "19   / 0     M1 drawing" -> "M1 drawing"
            prefix = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(.*)$", name)
            if prefix:
                if (int(prefix.group(1)), int(prefix.group(2))) != key:
                    continue
                name = prefix.group(3).strip()
            names[key].append((os.path.basename(path), name))
            count += 1
        sources.append(f"{path} ({count} named layers)")
    for path in lyts:
        root = ET.parse(path).getroot()
        count = 0
        for element in root.iter("layer-map"):
            for name, layer, datatype in re.findall(
                    r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
                names[(int(layer), int(datatype))].append((os.path.basename(path), name))
                count += 1
        sources.append(f"{path} ({count} layer-map entries)")
    return names, sources


def metal_of(name):
    """The stack layer a kit name belongs to: 'M2 pin' -> 'M2', 'V0.LABEL' -> 'V0'."""
    token = re.split(r"[\s.]", name.strip(), maxsplit=1)[0]
    return token


def class_of_metal(token):
    match = re.fullmatch(r"([MV])(\d+)", token)
    if match:
        kind, number = match.group(1), int(match.group(2))
        if kind == "M" and number >= 2:
            return "upper"
        if kind == "V" and number >= 1:
            return "upper"
        if kind == "M" and number == 1:
            return "M1"
        return "base"
    return "base"


def classify(key, names):
    """(display name, class, stack token) of a layer/datatype."""
    entries = names.get(key, [])
    if not entries:
        return ("(no name in the kit's map)", "unknown", None)
    classes = {class_of_metal(metal_of(name)) for _, name in entries}
    tokens = [metal_of(name) for _, name in entries]
    display = entries[0][1]
    others = sorted({name for _, name in entries[1:] if name != display})
    if others:
        display += " [" + ", ".join(others) + "]"
    if len(classes) != 1:
        return (display + " (names disagree)", "unknown", None)
    klass = classes.pop()
    token = next((t for t in tokens if re.fullmatch(r"[MV]\d+", t)), tokens[0])
    return (display, klass, token)


def stack_order(token):
    match = re.fullmatch(r"([MV])(\d+)", token or "")
    if not match:
        return 1000.0
    return int(match.group(2)) + (0.5 if match.group(1) == "V" else 0.0)


# ---------------------------------------------------------------- layouts

def md5_of(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_file(label, path, report):
    if not os.path.isfile(path):
        fail_input(f"{label} GDS {path} does not exist", report)
    if not os.access(path, os.R_OK):
        fail_input(f"{label} GDS {path} is not readable", report)
    if os.path.getsize(path) == 0:
        fail_input(f"{label} GDS {path} is empty (0 bytes)", report)


class Side:
    """One GDS file, its top cell and its statistics."""

    def __init__(self, db, label, path, top_name, report):
        self.label = label
        self.path = path
        check_file(label, path, report)
        self.size = os.path.getsize(path)
        start = now()
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:  # klayout raises RuntimeError
            fail_input(f"{label} GDS {path} cannot be read: {error}", report)
        self.read_s = now() - start
        self.md5 = md5_of(path)
        self.cells = self.layout.cells()
        self.top = self.layout.cell(top_name)
        if self.top is None:
            tops = ", ".join(c.name for c in self.layout.top_cells()) or "none"
            fail_input(f"{label} GDS {path} has no cell {top_name} (top cells: {tops})", report)
        self.is_top = self.top.cell_index() in [c.cell_index() for c in self.layout.top_cells()]
        self.dbu = self.layout.dbu
        self.bbox = self.top.dbbox()
        if self.bbox.empty():
            fail_input(f"{label} GDS {path}: cell {top_name} has no geometry at all", report)
        self.count_hierarchy()

    def count_hierarchy(self):
        layout = self.layout
        order = [ci for ci in layout.each_cell_top_down()]
        occurrences = dict.fromkeys(order, 0)
        occurrences[self.top.cell_index()] = 1
        top_instances = 0
        for ci in order:
            times = occurrences[ci]
            if times == 0:
                continue
            for inst in layout.cell(ci).each_inst():
                count = inst.na * inst.nb if inst.is_regular_array() else 1
                occurrences[inst.cell_index] += times * count
                if ci == self.top.cell_index():
                    top_instances += count
        self.occurrences = {ci: n for ci, n in occurrences.items() if n}
        self.used_cells = len(self.occurrences)
        self.top_instances = top_instances
        self.flat_instances = sum(self.occurrences.values()) - 1
        self.flat_shapes = {}
        for li in layout.layer_indexes():
            info = layout.get_info(li)
            key = (info.layer, info.datatype)
            total = sum(n * layout.cell(ci).shapes(li).size() for ci, n in self.occurrences.items())
            self.flat_shapes[key] = self.flat_shapes.get(key, 0) + total
        self.layers = {}
        for li in layout.layer_indexes():
            info = layout.get_info(li)
            self.layers.setdefault((info.layer, info.datatype), li)
        # Cells that are placed but hold no geometry anywhere below them
        self.ghosts = sorted(layout.cell(ci).name for ci in self.occurrences
                             if ci != self.top.cell_index() and layout.cell(ci).bbox().empty())

    def ghost_placements(self, db):
        """Flat placements of the cells that have no geometry."""
        layout = self.layout
        targets = [layout.cell(name).cell_index() for name in self.ghosts]
        placements = collections.Counter()
        if not targets:
            return placements
        iterator = db.RecursiveInstanceIterator(layout, self.top)
        iterator.targets = targets
        while not iterator.at_end():
            if iterator.inst_cell().cell_index() in targets:
                trans = iterator.dtrans() * iterator.inst_dtrans()
                placements[(iterator.inst_cell().name, str(trans))] += 1
            iterator.next()
        return placements

    def layer_index(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(key[0], key[1])
        return self.layers[key]

    def describe(self):
        return (f"{self.label}: {self.path}: {self.size:,} bytes, md5 {self.md5}, read in "
                f"{self.read_s:.1f} s; dbu {self.dbu} um; {self.cells} cells in the file, "
                f"{self.used_cells} used under {self.top.name}"
                f"{'' if self.is_top else ' (which is not a top cell)'}; "
                f"{self.top_instances:,} instances in {self.top.name}, "
                f"{self.flat_instances:,} cell placements flat; "
                f"{sum(self.flat_shapes.values()):,} shapes flat on {len(self.flat_shapes)} layers; "
                f"extent {self.bbox}")


# ---------------------------------------------------------------- comparison

def xor_layers(db, before, after, keys, text_jobs, tile_um, threads, stripes):
    """Merged XOR of every layer over the union of both tops, in stripes.

    text_jobs maps a layer to the strings of its texts: these texts are
    compared in the same tiles, string by string, each text as a box of two
    database units around its position.
    Returns ({key: (xor region, removed region)}, {key: text difference
    region}) in the database unit of the before side.
    """
    frame = before.bbox + after.bbox
    # Round the frame out a little so that edges on the frame are inside.
    frame = frame.enlarged(1.0, 1.0)
    width = frame.width() / stripes
    result = {key: [db.Region(), db.Region()] for key in keys}
    text_result = {key: db.Region() for key in text_jobs}
    texts = {}
    for key in text_jobs:
        texts[key] = (flat_texts(db, before, key, 1.0), flat_texts(db, after, key, after.dbu / before.dbu))
    for stripe in range(stripes):
        left = frame.left + stripe * width
        right = frame.right if stripe == stripes - 1 else left + width
        box = db.DBox(left, frame.bottom, right, frame.top)
        processor = db.TilingProcessor()
        processor.dbu = before.dbu
        processor.scale_to_dbu = True
        processor.threads = threads
        processor.tile_size(tile_um, tile_um)
        processor.tile_origin(left, frame.bottom)
        processor.frame = box
        outputs = []
        text_outputs = []
        script = []
        for number, key in enumerate(keys):
            processor.input(f"a{number}", before.layout, before.top.cell_index(), before.layer_index(key))
            processor.input(f"b{number}", after.layout, after.top.cell_index(), after.layer_index(key))
            xor, removed = db.Region(), db.Region()
            outputs.append((key, xor, removed))
            processor.output(f"x{number}", xor)
            processor.output(f"r{number}", removed)
            script.append(f"var d{number} = a{number} ^ b{number}; "
                          f"d{number}.is_empty ? nil : _output(x{number}, d{number}, true); "
                          f"d{number}.is_empty ? nil : _output(r{number}, d{number} & a{number}, true);")
        for number, (key, strings) in enumerate(sorted(text_jobs.items())):
            processor.input(f"ta{number}", texts[key][0])
            processor.input(f"tb{number}", texts[key][1])
            region = db.Region()
            text_outputs.append((key, region))
            processor.output(f"t{number}", region)
            for index, string in enumerate(sorted(strings)):
                processor.var(f"s{number}_{index}", string)
                script.append(f"var e{number}_{index} = ta{number}.with_text(s{number}_{index}, false).polygons(1) "
                              f"^ tb{number}.with_text(s{number}_{index}, false).polygons(1); "
                              f"e{number}_{index}.is_empty ? nil : _output(t{number}, e{number}_{index}, true);")
        processor.queue(" ".join(script))
        started = now()
        processor.execute(f"mask xor stripe {stripe + 1}")
        changed = 0
        for key, xor, removed in outputs:
            if not xor.is_empty():
                changed += 1
                result[key][0] += xor
                result[key][1] += removed
        for key, region in text_outputs:
            text_result[key] += region
        say(f"stripe {stripe + 1}/{stripes} x {left:.1f}..{right:.1f} um: {len(keys)} layers "
            f"XORed in {now() - started:.1f} s, {changed} layers differ here")
    return ({key: (value[0].merged(), value[1].merged()) for key, value in result.items()},
            {key: region.merged() for key, region in text_result.items()})


def flat_texts(db, side, key, scale):
    iterator = db.RecursiveShapeIterator(side.layout, side.top, side.layer_index(key))
    iterator.shape_flags = db.Shapes.STexts
    texts = db.Texts(iterator)
    if scale != 1.0:
        texts = texts.transformed_icplx(db.ICplxTrans(scale))
    return texts


def text_census(db, side, key):
    """Strings of the texts of a layer and their number, flat."""
    layout = side.layout
    li = side.layer_index(key)
    strings = set()
    count = 0
    for ci, times in side.occurrences.items():
        for shape in layout.cell(ci).shapes(li).each(db.Shapes.STexts):
            strings.add(shape.text_string)
            count += times
    return strings, count


def compare_texts_exactly(db, before, after, key):
    """Number of texts (string at a position) found on one side only."""
    texts_a = flat_texts(db, before, key, 1.0)
    texts_b = flat_texts(db, after, key, after.dbu / before.dbu)
    count_a = collections.Counter((t.string, t.x, t.y) for t in texts_a.each())
    count_b = collections.Counter((t.string, t.x, t.y) for t in texts_b.each())
    return sum(((count_a - count_b) + (count_b - count_a)).values())


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("before", help="GDS of the earlier release (release 2.1)")
    parser.add_argument("after", help="GDS of the later release (release 2.2)")
    parser.add_argument("--top", default="rxbuf", help="top cell name (rxbuf)")
    parser.add_argument("--out", default=None, help="report file (TSV)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                        help="kit folder whose KLayout/*.lyp and *.lyt name the layers")
    parser.add_argument("--threads", type=int, default=4, help="threads, at most 4")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--stripes", type=int, default=8, help="stripes of the top, for progress")
    parser.add_argument("--texts-exact", type=int, default=TEXTS_EXACT,
                        help="layers with at most this many texts (both sides, flat) are compared "
                             "in Python; more go into the tiles string by string")
    args = parser.parse_args()
    threads = max(1, min(4, args.threads))

    say(f"{SCRIPT}: {args.before} (before) against {args.after} (after), top {args.top}, "
        f"{threads} threads, tiles of {args.tile} um, {args.stripes} stripes")
    try:
        import klayout.db as db
    except ImportError as error:
        fail_input(f"the klayout module cannot be imported ({error}); run with $PYTHON_EXE", args.out)

    try:
        names, sources = read_layer_map(args.platform)
    except (OSError, ET.ParseError) as error:
        fail_input(f"the kit's layer map under {args.platform} cannot be read: {error}", args.out)
    if not names:
        fail_input(f"no layer names found under {args.platform}/KLayout", args.out)
    for source in sources:
        say(f"layer names from {source}")

    check_file("before", args.before, args.out)
    check_file("after", args.after, args.out)
    before = Side(db, "before", args.before, args.top, args.out)
    say(before.describe())
    after = Side(db, "after", args.after, args.top, args.out)
    say(after.describe())
    if before.dbu != after.dbu:
        say(f"WARN: database units differ ({before.dbu} against {after.dbu}); "
            f"the after side is scaled to {before.dbu} um")

    keys = sorted(set(before.flat_shapes) | set(after.flat_shapes))
    keys = [key for key in keys if before.flat_shapes.get(key, 0) or after.flat_shapes.get(key, 0)]
    if not keys:
        fail_input("neither top has a shape on any layer", args.out)

    # Cells without geometry (the SRAM cells of the merged GDS): their
    # placements are compared, since their masks cannot be
    ghost_started = now()
    ghosts_a = before.ghost_placements(db)
    ghosts_b = after.ghost_placements(db)
    ghost_diff = (ghosts_a - ghosts_b) + (ghosts_b - ghosts_a)
    ghost_names = sorted(set(before.ghosts) | set(after.ghosts))
    say(f"cells placed without geometry: "
        f"{', '.join(f'{n} x{sum(v for (m, _), v in ghosts_a.items() if m == n)}' for n in ghost_names) or 'none'}"
        f"; placements compared in {now() - ghost_started:.1f} s, {sum(ghost_diff.values())} differ")

    # Texts: few on a layer are compared exactly here; many (the kit cells'
    # pin texts) are compared string by string in the tiles of the XOR
    text_started = now()
    texts = {}
    text_jobs = {}
    text_flat = 0
    for key in keys:
        strings_a, count_a = text_census(db, before, key)
        strings_b, count_b = text_census(db, after, key)
        text_flat += count_a + count_b
        if count_a + count_b == 0:
            texts[key] = 0
        elif count_a + count_b <= args.texts_exact or len(strings_a | strings_b) > TEXT_STRINGS_IN_TILES:
            texts[key] = compare_texts_exactly(db, before, after, key)
        else:
            text_jobs[key] = strings_a | strings_b
    say(f"{text_flat:,} texts flat on both sides; {len(keys) - len(text_jobs)} layers' texts compared "
        f"by string and position in {now() - text_started:.1f} s, "
        f"{len(text_jobs)} layers' texts go into the tiles: "
        f"{', '.join(f'{k[0]}/{k[1]} ({len(v)} strings)' for k, v in sorted(text_jobs.items())) or 'none'}")

    xor_started = now()
    say(f"XOR of {len(keys)} layers over the whole top")
    xors, text_regions = xor_layers(db, before, after, keys, text_jobs, args.tile, threads, max(1, args.stripes))
    for key, region in text_regions.items():
        texts[key] = region.count()
    xor_s = now() - xor_started
    say(f"XOR done in {xor_s:.1f} s")

    area_unit = before.dbu * before.dbu
    rows = []
    for key in keys:
        display, klass, token = classify(key, names)
        xor, removed = xors[key]
        area = xor.area() * area_unit
        removed_area = removed.area() * area_unit
        polygons = xor.count()
        text_diff = texts[key]
        changed = polygons > 0 or text_diff > 0
        rows.append({
            "key": key, "name": display, "class": klass, "token": token,
            "shapes_a": before.flat_shapes.get(key, 0), "shapes_b": after.flat_shapes.get(key, 0),
            "area": area, "polygons": polygons, "removed": removed_area,
            "added": area - removed_area, "texts": text_diff, "changed": changed,
            "bbox": xor.bbox().to_dtype(before.dbu) if polygons else None,
        })

    class_text = {"upper": "V1 and above", "M1": "M1", "base": "below M1", "unknown": "unclassified"}
    header = ["layer", "gds", "class", "shapes before", "shapes after", "changed um2",
              "differing polygons", "removed um2", "added um2", "differing texts", "status"]
    table = []
    for row in rows:
        if not row["changed"]:
            status = "same"
        elif row["class"] == "upper":
            status = "CHANGED (mask made again)"
        else:
            status = "CHANGED (FAIL)"
        table.append([row["name"], f"{row['key'][0]}/{row['key'][1]}", class_text[row["class"]],
                      f"{row['shapes_a']}", f"{row['shapes_b']}", f"{row['area']:.6f}",
                      f"{row['polygons']}", f"{row['removed']:.6f}", f"{row['added']:.6f}",
                      f"{row['texts']}", status])
    widths = [max(len(header[i]), *(len(line[i]) for line in table)) for i in range(len(header))]
    print("")
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    for line in table:
        print("  ".join(c.ljust(w) for c, w in zip(line, widths)))
    print("")

    failures = []
    warnings = []
    changed_rows = [row for row in rows if row["changed"]]

    def named(selection):
        return ", ".join(f"{r['name']} ({r['key'][0]}/{r['key'][1]}, {r['area']:.6f} um2, "
                         f"{r['polygons']} polygons{', ' + str(r['texts']) + ' texts' if r['texts'] else ''})"
                         for r in selection)

    base = [r for r in changed_rows if r["class"] == "base"]
    metal1 = [r for r in changed_rows if r["class"] == "M1"]
    unknown = [r for r in changed_rows if r["class"] == "unknown"]
    upper = [r for r in changed_rows if r["class"] == "upper"]
    if base:
        failures.append(f"layers below M1 changed: {named(base)}")
    if metal1:
        failures.append(f"M1 changed: {named(metal1)}")
    if unknown:
        failures.append(f"unclassified layers changed (not named in the kit's map): {named(unknown)}")
    if ghost_diff:
        listed = "; ".join(f"{name} at {trans} {'before only' if (name, trans) in ghosts_a else 'after only'}"
                           for (name, trans) in sorted(ghost_diff)[:10])
        failures.append(f"placements of cells without geometry differ ({sum(ghost_diff.values())}): {listed}")
    same_unknown = [r for r in rows if r["class"] == "unknown" and not r["changed"]]
    if same_unknown:
        warnings.append("layers not named in the kit's map, identical in both: "
                        + ", ".join(f"{r['key'][0]}/{r['key'][1]}" for r in same_unknown))
    if ghost_names:
        warnings.append("cells without geometry are compared by placement only, not by mask: "
                        + ", ".join(ghost_names))
    if before.dbu != after.dbu:
        warnings.append(f"database units differ: {before.dbu} against {after.dbu}")
    for side in (before, after):
        if not side.is_top:
            warnings.append(f"{side.label}: {args.top} is not a top cell of {side.path}")

    masks = sorted({r["token"] for r in upper}, key=stack_order)
    for warning in warnings:
        print(f"WARN: {warning}")
    for row in changed_rows:
        print(f"changed: {row['name']} ({row['key'][0]}/{row['key'][1]}): {row['area']:.6f} um2 in "
              f"{row['polygons']} polygons within {row['bbox'] if row['bbox'] else '-'} um, "
              f"{row['texts']} texts")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        verdict = (f"MASK-COMPARE FAIL: {len(failures)} reason{'s' if len(failures) > 1 else ''}; the later release does not reuse "
                   f"every mask below V1")
    elif masks:
        verdict = (f"MASK-COMPARE PASS: every layer below V1 is identical; masks made again: "
                   f"{' '.join(masks)}")
    else:
        verdict = "MASK-COMPARE PASS: no difference on any layer; no mask is made again"
    total_s = now()
    print(verdict)
    say(f"total {total_s:.1f} s (XOR {xor_s:.1f} s)")

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write(f"# {SCRIPT} wrote this mask comparison on "
                      f"{datetime.datetime.now().isoformat(timespec='seconds')}\n")
            out.write(f"# top {args.top}; merged-geometry XOR of every layer over the whole flattened top; "
                      f"{threads} threads, tiles of {args.tile} um\n")
            for side in (before, after):
                out.write(f"# {side.describe()}\n")
            for source in sources:
                out.write(f"# layer names: {source}\n")
            out.write(f"# time: total {total_s:.1f} s, XOR {xor_s:.1f} s\n")
            out.write("\t".join(header) + "\n")
            for line in table:
                out.write("\t".join(line) + "\n")
            for warning in warnings:
                out.write(f"WARN: {warning}\n")
            for failure in failures:
                out.write(f"FAIL: {failure}\n")
            out.write(verdict + "\n")
        say(f"report written to {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
