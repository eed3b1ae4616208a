#!/usr/bin/env python3
# Clock region table

import argparse
import csv
import re
import sys
from pathlib import Path

REGIONS = ["L0", "L1", "L2", "L3", "B0", "B1", "B2", "B3", "ungated"]
KINDS = {"flop", "latch", "sram", "block"}
SINK_HEADER = ["pin", "clock", "region", "kind", "early_ps", "late_ps"]
GATE_HEADER = ["region", "gate", "setup_ps", "hold_ps"]
LIMITED_CLOCKS = {"core_clk", "fe_clk"}


class InputError(Exception):
    pass


def read_table(path, header):
    if not path.is_file():
        raise InputError(f"{path} not found")
    with path.open() as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def number(path, row, key):
    try:
        return float(row[key])
    except ValueError:
        raise InputError(f"{path}: {key} of {row.get('pin', row.get('region'))} is not a number: {row[key]}")


def read_summary(path):
    if not path.is_file():
        raise InputError(f"{path} not found")
    summary = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (\S+)", line)
        if not match:
            raise InputError(f"{path}: unparsed line: {line}")
        summary[match.group(1)] = match.group(2)
    if "clocks" not in summary:
        raise InputError(f"{path} does not say how the clocks were timed")
    return summary


# Sort the clock pins of one corner into rows
def read_corner(folder):
    path = folder / "sinks.tsv"
    rows = {name: [] for name in REGIONS + ["fe_clk"]}
    counts = {name: {"flop": 0, "sram": 0} for name in rows}
    for row in read_table(path, SINK_HEADER):
        region, kind, clock = row["region"], row["kind"], row["clock"]
        if region not in REGIONS:
            raise InputError(f"{path}: unknown region {region} at {row['pin']}")
        if kind not in KINDS:
            raise InputError(f"{path}: unknown kind {kind} at {row['pin']}")
        if kind == "block":
            raise InputError(f"{path}: {row['pin']} is the clock pin of a block, so a lane was not read flat")
        early, late = number(path, row, "early_ps"), number(path, row, "late_ps")
        if early > late:
            raise InputError(f"{path}: {row['pin']} arrives early at {early} ps, after its late arrival")
        if clock not in LIMITED_CLOCKS or kind == "latch":
            continue
        if clock == "fe_clk":
            if region != "ungated":
                raise InputError(f"{path}: fe_clk reaches {row['pin']} through the gate of {region}")
            name = "fe_clk"
        else:
            name = region
        rows[name].append(late)
        counts[name][kind] += 1
    gates = {}
    gate_path = folder / "gates.tsv"
    for row in read_table(gate_path, GATE_HEADER):
        if row["region"] not in REGIONS[:-1]:
            raise InputError(f"{gate_path}: unknown region {row['region']}")
        gates[row["region"]] = (row["gate"], number(gate_path, row, "setup_ps"), number(gate_path, row, "hold_ps"))
    return rows, counts, gates, read_summary(folder / "summary.txt")


def spread(values):
    return min(values), max(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and enable slack by region")
    parser.add_argument("--ss", type=Path, required=True, help="folder of the flat run at SS")
    parser.add_argument("--ff", type=Path, required=True, help="folder of the flat run at FF")
    parser.add_argument("--out", type=Path, required=True, help="output path without suffix")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps")
    parser.add_argument("--max-skew", type=float, required=True, help="ps")
    options = parser.parse_args()

    # Read both corners
    corners = {}
    try:
        for corner, folder in (("SS", options.ss), ("FF", options.ff)):
            print(f"region table: reading {folder}")
            corners[corner] = read_corner(folder)
    except InputError as error:
        print(f"region table: {error}")
        return 2
    modes = {corner: corners[corner][3]["clocks"] for corner in corners}
    if len(set(modes.values())) != 1:
        print(f"region table: the corners were timed with different clocks ({modes})")
        return 2
    problems = []
    for corner, (rows, counts, gates, summary) in corners.items():
        for name in REGIONS + ["fe_clk"]:
            if not rows[name]:
                problems.append(f"{name} has no flop or SRAM clock pin at {corner}")
        for name in REGIONS[:-1]:
            if name not in gates:
                problems.append(f"{name} has no gate at {corner}")
    if problems:
        for problem in problems:
            print(f"region table: {problem}")
        return 2
    if corners["SS"][1] != corners["FF"][1]:
        print("region table: SS and FF count different pins in a region")
        return 2

    # Build the rows
    header = ["region", "gate", "flops", "SRAMs",
              "SS insertion min (ps)", "SS insertion max (ps)", "SS skew (ps)",
              "FF insertion min (ps)", "FF insertion max (ps)", "FF skew (ps)",
              "enable setup slack at SS (ps)", "enable hold slack at FF (ps)"]
    table = []
    every = {"SS": [], "FF": []}
    for name in REGIONS + ["fe_clk"]:
        counts = corners["SS"][1][name]
        gate = corners["SS"][2].get(name)
        line = [name if name != "ungated" else "ungated core_clk",
                gate[0] if gate else "none", str(counts["flop"]), str(counts["sram"])]
        for corner in ("SS", "FF"):
            values = corners[corner][0][name]
            every[corner].extend(values)
            line += [f"{value:.1f}" for value in spread(values)]
        if gate:
            line += [f"{gate[1]:.1f}", f"{corners['FF'][2][name][2]:.1f}"]
        else:
            line += ["", ""]
        table.append(line)
    total = ["all core_clk and fe_clk", "", str(sum(int(row[2]) for row in table)),
             str(sum(int(row[3]) for row in table))]
    for corner in ("SS", "FF"):
        total += [f"{value:.1f}" for value in spread(every[corner])]
    table.append(total + ["", ""])

    # Write the table as CSV and as reStructuredText
    csv_path = options.out.with_suffix(".csv")
    with csv_path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(table)
    rst_path = options.out.with_suffix(".rst")
    with rst_path.open("w") as handle:
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [header] + table:
            for index, cell in enumerate(row):
                lead = "   * -" if index == 0 else "     -"
                handle.write(f"{lead} {cell}".rstrip() + "\n")
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    for row in [header] + table:
        print("  ".join(cell.rjust(width) if column > 1 else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print(f"region table: wrote {csv_path} and {rst_path} ({modes['SS']} clocks)")

    # Hold every limited pin to the insertion and skew limits
    failed = False
    for corner in ("SS", "FF"):
        _, high, skew = spread(every[corner])
        for label, value, limit in (("insertion", high, options.max_insertion), ("skew", skew, options.max_skew)):
            verdict = "ok" if value <= limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"region table: {verdict:4} {label} {value:.1f} ps at {corner}, limit {limit:g} ps")
    if modes["SS"] != "propagated":
        print(f"region table: FAIL the clocks were {modes['SS']}, so insertion and skew were not measured")
        return 1
    if failed:
        print("region table: the clock tree breaks the insertion or skew limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
