#!/usr/bin/env python3
"""Spare group table of releases 2.1 and 2.2.

Writes the reStructuredText table of every spare group of both levels from
the records that the spare stage writes beside each layout, and marks the
top's cells that a metal-only change uses.
"""
import argparse
import csv
import pathlib
import sys

CELLS = "2 INVx2, 2 NAND2xp5, 2 NOR2xp33, AOI21xp5, OAI21xp5, AOI22xp5, XOR2xp5, BUFx4, SDFHx1, TIELOx1, TIEHIx1"
COLUMNS = ["group", "x_um", "y_um", "nearest_module", "registers_in_reach", "clock_net", "clock_region",
           "clock_distance_um", "keep_out", "cells"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lane", required=True, type=pathlib.Path, help="the lane's spare_groups.tsv")
parser.add_argument("--top", required=True, type=pathlib.Path, help="the top's spare_groups.tsv")
parser.add_argument("--source", default="", help="the run that made the layouts, for the caption")
parser.add_argument("--used", nargs="*", default=[], help="top spare cells that a metal-only change uses")
parser.add_argument("--used-by", default="release 2.2", help="the change that uses them, for the caption")
parser.add_argument("--out", required=True, type=pathlib.Path)
arguments = parser.parse_args()


# Read one level's records
def read_groups(path):
    if not path.is_file():
        sys.exit(f"spare table: {path} not found")
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows or list(rows[0].keys()) != COLUMNS:
        sys.exit(f"spare table: {path} has no groups or unexpected columns")
    for row in rows:
        names = row["cells"].split(",")
        if len(names) != 14 or any(not name.startswith(f"spare_{row['group']}_") for name in names):
            sys.exit(f"spare table: group {row['group']} of {path} does not hold 14 cells of its own")
    print(f"spare table: {len(rows)} groups from {path}")
    return rows


levels = [("rxbuf_lane", read_groups(arguments.lane)), ("rxbuf", read_groups(arguments.top))]

# Check the used cells against the top's groups
top_cells = {name for row in levels[1][1] for name in row["cells"].split(",")}
unknown = sorted(set(arguments.used) - top_cells)
if unknown:
    sys.exit(f"spare table: used cells not in any top group: {', '.join(unknown)}")

# Write the table
text = [
    "Spare groups",
    "============",
    "",
    ".. Written by scripts/spare_table.py under make spare-table. Do not edit.",
    "",
    f"Each group holds {CELLS}, all RVT, named ``spare_<group>_<cell>_<index>``"
    " (``spare_3_NAND2xp5_1``). Its inputs are on ``spare_<group>_tie_lo``, driven by its"
    " TIELOx1, except the flop's clock pin, which is on the clock net given. In the lane the"
    " names carry the instance's prefix (``u_lane2/spare_3_INVx2_0``). The location is the"
    " centre of the group's cells in the level's own coordinates; the place is the module"
    " of the nearest register, and the region the gate or clock above the flop's clock net."
    + (f" The groups are those of {arguments.source}." if arguments.source else "")
    + (f" The last column names the cells that {arguments.used_by} uses; the group's other cells"
       " are still tied and open." if arguments.used else ""),
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - level",
    "     - group",
    "     - x (um)",
    "     - y (um)",
    "     - place",
    "     - registers within reach",
    "     - flop clock net",
    "     - clock region",
    "     - clock wire to nearest register (um)",
] + (["     - used"] if arguments.used else [])
for level, rows in levels:
    for row in rows:
        region = row["clock_region"]
        text += [
            f"   * - {level}",
            f"     - {row['group']}",
            f"     - {float(row['x_um']):.2f}",
            f"     - {float(row['y_um']):.2f}",
            f"     - ``{row['nearest_module']}``",
            f"     - {row['registers_in_reach']}",
            f"     - ``{row['clock_net']}``",
            f"     - ``{region}``",
            f"     - {float(row['clock_distance_um']):.2f}",
        ]
        if arguments.used:
            names = sorted(set(row["cells"].split(",")) & set(arguments.used)) if level == "rxbuf" else []
            text.append(f"     - {', '.join(f'``{name}``' for name in names) if names else '-'}")
arguments.out.write_text("\n".join(text) + "\n")
print(f"spare table: wrote {arguments.out}")
