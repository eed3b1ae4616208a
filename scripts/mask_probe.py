#!/usr/bin/env python3
"""Probes of the mask comparison: copies of a GDS with one planted change.

Usage:
  $PYTHON_EXE scripts/mask_probe.py MODE IN.gds OUT.gds [--top rxbuf]

Modes:
  copy       write the layout again, unchanged (the comparison must pass with
             no difference)
  move-cell  move one standard-cell instance of the top cell by --dx um in x
             (one placement site, 0.054 um); the comparison must fail on the
             base layers
  upper      change only V1 and above: shift one M2 wire of the top cell by one
             M2 track (--track um) across its direction (a wire of a spare
             tie net if there is one), and add one V1 via (the kit's VIA_VIA12
             cell) on an M1 pin of a spare cell, at a place with no V1 cut yet
             where the via's M1 pad lies inside the pin's M1 shape; the
             comparison must pass and name V1 and M2
  m1         add one V1 via like 'upper' but one M1 track beside the pin, so
             that its M1 pad sticks out of every M1 shape: an M1 change that
             the comparison must fail on

The cell to move and the pin to land on are chosen among the top cell's
instances whose instance name starts with --prefix (spare_), in name order,
or given with --instance. What was changed is printed.
"""

import argparse
import sys
import time

import klayout.db as db

T0 = time.time()
KIT_CELL = "_ASAP7_75t_"
NOT_LOGIC = ("FILLER", "TAPCELL", "DECAP", "TIE")
M1, V1, M2 = (19, 0), (21, 0), (20, 0)


def say(message):
    print(f"[{time.time() - T0:6.1f} s] probe: {message}", flush=True)


def instance_name(inst):
    value = inst.property(1)
    return None if value is None else str(value)


def logic_instances(top, prefix, wanted):
    """Top-level kit logic cells named prefix*, or the one named wanted, by name."""
    found = []
    for inst in top.each_inst():
        name = instance_name(inst)
        cell = inst.cell.name
        if name is None or KIT_CELL not in cell or cell.startswith(NOT_LOGIC):
            continue
        if wanted is not None:
            if name == wanted:
                found.append((name, inst))
        elif name.startswith(prefix):
            found.append((name, inst))
    found.sort(key=lambda item: item[0])
    return found


def flat_region(layout, top, key, box):
    iterator = db.RecursiveShapeIterator(layout, top, layout.layer(*key), box, False)
    return db.Region(iterator).merged()


def via_spot(layout, top, inst, via, inside, offset):
    """A via position on one of the instance's M1 shapes.

    inside: the via's M1 pad must lie inside the merged M1 of the whole top
    (True) or stick out of it (False, after moving the via by offset in x).
    The place must hold no V1 cut yet.
    """
    m1 = layout.layer(*M1)
    pad = via.bbox_per_layer(layout.layer(*M1))
    if pad.empty():
        return None
    trans = inst.cplx_trans
    own = db.Region(inst.cell.shapes(m1)).transformed(trans).merged()
    # Leave out the power rails: the shapes as wide as the cell
    cell_width = inst.bbox().width()
    pins = db.Region([p for p in own.each() if p.bbox().width() < cell_width])
    half_x, half_y = pad.width() // 2, pad.height() // 2
    centres = pins.sized(-(half_x - 1), -(half_y - 1), 2)
    window = inst.bbox().enlarged(2000, 2000)
    m1_flat = flat_region(layout, top, M1, window)
    v1_flat = flat_region(layout, top, V1, window)
    for polygon in centres.each():
        box = polygon.bbox()
        for x, y in ((box.center().x, box.center().y), (box.left + 1, box.center().y)):
            x += offset
            pad_here = db.Region(pad.moved(x, y))
            cut = db.Region(via.bbox_per_layer(layout.layer(*V1)).moved(x, y))
            if not (cut - v1_flat).is_empty() and (cut & v1_flat).is_empty():
                outside = (pad_here - m1_flat).area()
                if inside and outside == 0:
                    return x, y
                if not inside and outside > 0:
                    return x, y
    return None


def add_via(layout, top, prefix, wanted, inside, offset):
    via = layout.cell("VIA_VIA12")
    if via is None:
        sys.exit("probe: the layout has no VIA_VIA12 cell")
    for name, inst in logic_instances(top, prefix, wanted):
        spot = via_spot(layout, top, inst, via, inside, offset)
        if spot:
            x, y = spot
            top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, y)))
            dbu = layout.dbu
            say(f"added VIA_VIA12 at ({x * dbu:.4f}, {y * dbu:.4f}) um on instance {name} "
                f"({inst.cell.name}); its M1 pad lies {'inside' if inside else 'partly outside'} "
                f"the merged M1 there")
            return
    sys.exit("probe: found no place for the via")


def shift_m2(layout, top, track):
    """Shift one M2 wire of the top cell by one track across its direction."""
    m2 = layout.layer(*M2)
    candidates = []
    for shape in top.shapes(m2).each():
        net = shape.property(1)
        if not shape.is_path() or net is None or str(net) in ("VDD", "VSS"):
            continue
        candidates.append((0 if str(net).startswith("spare_") else 1, str(net),
                           shape.bbox().left, shape.bbox().bottom, shape))
    if not candidates:
        sys.exit("probe: the top cell has no M2 signal wire")
    candidates.sort(key=lambda item: item[:4])
    shape = candidates[0][4]
    box = shape.bbox()
    horizontal = box.width() >= box.height()
    step = int(round(track / layout.dbu))
    move = db.Vector(0, step) if horizontal else db.Vector(step, 0)
    before = str(shape)
    path = shape.path.moved(move)
    properties = shape.prop_id
    top.shapes(m2).erase(shape)
    top.shapes(m2).insert(path, properties)
    say(f"moved the M2 wire of net {candidates[0][1]} by {track} um in "
        f"{'y' if horizontal else 'x'}: {before} -> {path}")


def move_cell(layout, top, prefix, wanted, dx):
    found = logic_instances(top, prefix, wanted)
    if not found:
        sys.exit("probe: found no standard-cell instance to move")
    name, inst = found[0]
    before = inst.trans
    step = int(round(dx / layout.dbu))
    inst.trans = db.Trans(before.rot, before.is_mirror(), before.disp + db.Vector(step, 0))
    say(f"moved instance {name} ({inst.cell.name}) by {dx} um in x: {before} -> {inst.trans}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("mode", choices=["copy", "move-cell", "upper", "m1"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="rxbuf")
    parser.add_argument("--prefix", default="spare_", help="instance names to choose from")
    parser.add_argument("--instance", default=None, help="the instance to move or land on")
    parser.add_argument("--dx", type=float, default=0.054, help="move of the cell, um")
    parser.add_argument("--track", type=float, default=0.036, help="M2 and M1 track pitch, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"probe: {args.input} has no cell {args.top}")
    say(f"read {args.input}: {layout.cells()} cells")
    if args.mode == "move-cell":
        move_cell(layout, top, args.prefix, args.instance, args.dx)
    elif args.mode == "upper":
        shift_m2(layout, top, args.track)
        add_via(layout, top, args.prefix, args.instance, True, 0)
    elif args.mode == "m1":
        add_via(layout, top, args.prefix, args.instance, False, int(round(args.track / layout.dbu)))
    layout.write(args.output)
    say(f"wrote {args.output} ({args.mode})")


if __name__ == "__main__":
    main()
