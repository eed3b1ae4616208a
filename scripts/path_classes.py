#!/usr/bin/env python3
"""Sort the late endpoints of scripts/late_paths.tcl into path classes.

Each endpoint falls in the first class whose pattern its endpoint and start
match; one that matches none is listed as "other". Prints a table of the
classes with their count of endpoints, worst slack and total negative slack,
and fails on a line that it can't read.
"""
import argparse
import fnmatch
import sys

# (class, endpoint patterns, start patterns)
CLASSES = [
    ("pair mux into a lane's read port", ["u_lane*/rd_pair*"], ["*"]),
    ("calendar command into a lane", ["u_lane*/cal_*"], ["*"]),
    ("read command into a lane", ["u_lane*/rd_*"], ["*"]),
    ("lane event or write into the top", ["*"], ["u_lane*/*"]),
    ("grant path into the calendar", ["u_calendar.*"], ["u_grant*", "grant_*"]),
    ("calendar and stream next state", ["u_calendar.*"], ["u_calendar.*"]),
    ("top ring node, core side", ["u_ring_node.*"], ["*"]),
    ("bank group and SRAM write", ["u_bank_group*"], ["*"]),
]


def classify(end, start):
    for name, ends, starts in CLASSES:
        if any(fnmatch.fnmatchcase(end, p) for p in ends) and any(fnmatch.fnmatchcase(start, p) for p in starts):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="tables of scripts/late_paths.tcl, as LABEL=FILE")
    args = parser.parse_args()
    tables = []
    for item in args.paths:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"path classes: {item} is not LABEL=FILE")
        rows = []
        with open(path) as file:
            lines = [line.rstrip("\n") for line in file]
        if len(lines) < 2 or not lines[0].startswith("#") or lines[1] != "endpoint\tstartpoint\tslack_ps":
            sys.exit(f"path classes: {path} has no header of scripts/late_paths.tcl")
        for number, line in enumerate(lines[2:], start=3):
            fields = line.split("\t")
            try:
                end, start, slack = fields[0], fields[1], float(fields[2])
                if len(fields) != 3:
                    raise ValueError
            except (IndexError, ValueError):
                sys.exit(f"path classes: {path}:{number}: unparsed line: {line}")
            rows.append((end, start, slack))
        tables.append((label, lines[0], rows))
    for label, header, rows in tables:
        print(f"== {label}: {header.lstrip('# ')}")
        summary = {}
        for end, start, slack in rows:
            entry = summary.setdefault(classify(end, start), [0, 0, float("inf"), 0.0, ""])
            entry[1] += 1
            if slack < 0:
                entry[0] += 1
                entry[3] += slack
            if slack < entry[2]:
                entry[2] = slack
                entry[4] = f"{start} to {end}"
        print(f"{'class':38} {'failing':>7} {'listed':>6} {'worst ps':>9} {'TNS ps':>9}  worst path")
        for name, (failing, listed, worst, tns, path) in sorted(summary.items(), key=lambda item: item[1][2]):
            print(f"{name:38} {failing:7d} {listed:6d} {worst:9.1f} {tns:9.1f}  {path}")
        total_failing = sum(entry[0] for entry in summary.values())
        print(f"{'all':38} {total_failing:7d} {len(rows):6d}")
        print()


if __name__ == "__main__":
    main()
