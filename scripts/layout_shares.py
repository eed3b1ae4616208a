#!/usr/bin/env python3
# Gating, utilization and SLVT shares of the block

import argparse
import csv
import re
import sys
from pathlib import Path

NUMBERS = ["core_area_um2", "widened_um", "outline_area_um2", "counted_area_um2", "cell_area_um2", "sram_area_um2",
           "utilization_pct", "cells", "slvt_cells", "taps", "fill_cells", "srams", "blocks",
           "core_flops", "gated_core_flops", "gated_srams", "spare_flops", "spare_core_flops", "gated_spare_core_flops"]
# A layout with local gates adds these, which are zero in one without
LOCAL_NUMBERS = ["local_gates", "local_core_flops", "local_srams", "local_other_flops"]


class InputError(Exception):
    pass


def read_shares(path, level):
    if not path.is_file():
        raise InputError(f"{path} not found")
    shares = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (\S+)", line)
        if not match or match.group(1) not in NUMBERS + LOCAL_NUMBERS + ["level", "layout"]:
            raise InputError(f"{path}: unparsed line: {line}")
        shares[match.group(1)] = match.group(2)
    local = [key for key in LOCAL_NUMBERS if key in shares]
    if local and len(local) != len(LOCAL_NUMBERS):
        raise InputError(f"{path} lacks {', '.join(key for key in LOCAL_NUMBERS if key not in shares)}")
    if not local:
        shares.update({key: "0" for key in LOCAL_NUMBERS})
    missing = [key for key in NUMBERS + ["level", "layout"] if key not in shares]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    if shares["level"] != level:
        raise InputError(f"{path} is of {shares['level']}, not {level}")
    for key in NUMBERS + LOCAL_NUMBERS:
        try:
            shares[key] = float(shares[key])
        except ValueError:
            raise InputError(f"{path}: {key} is not a number: {shares[key]}")
    if shares["cells"] == 0 or shares["counted_area_um2"] <= 0:
        raise InputError(f"{path} counts no cells or no area")
    return shares


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Gating, utilization and SLVT shares")
    parser.add_argument("--top", type=Path, required=True, help="figures of the top's layout")
    parser.add_argument("--lane", type=Path, required=True, help="figures of the lane's layout")
    parser.add_argument("--out", type=Path, required=True, help="output path without suffix")
    parser.add_argument("--min-gated", type=float, required=True, help="percent of core_clk flops")
    parser.add_argument("--top-utilization", type=float, required=True, help="percent, target")
    parser.add_argument("--lane-utilization", type=float, required=True, help="percent, target")
    parser.add_argument("--utilization-band", type=float, required=True, help="points either side of a target")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent of cells")
    options = parser.parse_args()

    try:
        print(f"layout shares: reading {options.top} and {options.lane}")
        top = read_shares(options.top, "rxbuf")
        lane = read_shares(options.lane, "rxbuf_lane")
    except InputError as error:
        print(f"layout shares: {error}")
        return 2
    for figures in (top, lane):
        if figures["widened_um"] > 0:
            print(f"layout shares: {figures['level']} is measured with its core widened by {figures['widened_um']:g} um")
    copies = top["blocks"]
    if copies == 0 or lane["blocks"] != 0 or lane["srams"] != 0:
        print("layout shares: the top should hold the lanes and the SRAMs, and the lane neither")
        return 2

    # Add the lane copies to the top
    block = {key: top[key] + copies * lane[key]
             for key in ("cells", "slvt_cells", "core_flops", "gated_core_flops", "srams", "gated_srams",
                         "spare_flops", "spare_core_flops", "gated_spare_core_flops") + tuple(LOCAL_NUMBERS)}
    for figures in (top, lane, block):
        figures["plain_core_flops"] = figures["core_flops"] - figures["spare_core_flops"]
        figures["gated_plain_core_flops"] = figures["gated_core_flops"] - figures["gated_spare_core_flops"]
    spares = block["spare_flops"] > 0
    local = block["local_gates"] > 0

    # Build the table
    # The spare columns appear only for a layout that holds spare flops.
    header = ["level", "cells", "SLVT cells", "SLVT (%)", "core_clk flops", "gated", "gated (%)"]
    if spares:
        header += ["spare flops", "spare core_clk flops", "gated spare", "gated without spares (%)"]
    if local:
        header += ["local gates", "core_clk flops behind a local gate", "SRAMs behind a local gate",
                   "other flops behind a local gate"]
    header += ["SRAMs", "gated SRAMs", "counted area (um2)", "used area (um2)", "utilization (%)"]
    table = []
    for name, figures in (("top (rxbuf)", top), (f"lane (rxbuf_lane), each of {copies:.0f}", lane),
                          ("block", block)):
        row = [name, f"{figures['cells']:.0f}", f"{figures['slvt_cells']:.0f}",
               f"{percent(figures['slvt_cells'], figures['cells']):.1f}",
               f"{figures['core_flops']:.0f}", f"{figures['gated_core_flops']:.0f}",
               f"{percent(figures['gated_core_flops'], figures['core_flops']):.1f}"]
        if spares:
            row += [f"{figures['spare_flops']:.0f}", f"{figures['spare_core_flops']:.0f}",
                    f"{figures['gated_spare_core_flops']:.0f}",
                    f"{percent(figures['gated_plain_core_flops'], figures['plain_core_flops']):.1f}"]
        if local:
            row += [f"{figures[key]:.0f}" for key in LOCAL_NUMBERS]
        row += [f"{figures['srams']:.0f}", f"{figures['gated_srams']:.0f}"]
        if "utilization_pct" in figures:
            row += [f"{figures['counted_area_um2']:.1f}",
                    f"{figures['cell_area_um2'] + figures['sram_area_um2']:.1f}",
                    f"{figures['utilization_pct']:.2f}"]
        else:
            row += ["", "", ""]
        table.append(row)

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
        print("  ".join(cell.rjust(width) if column else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print(f"layout shares: wrote {csv_path} and {rst_path}")
    if spares:
        print(f"layout shares: {block['spare_flops']:.0f} spare flops in the block, "
              f"{block['spare_core_flops']:.0f} of them on core_clk and {block['gated_spare_core_flops']:.0f} of those gated")
        for label, gated, flops in (("with", "gated_core_flops", "core_flops"),
                                    ("without", "gated_plain_core_flops", "plain_core_flops")):
            print(f"layout shares: gating share {label} the spare flops "
                  f"{percent(block[gated], block[flops]):.2f}% ({block[gated]:.0f} of {block[flops]:.0f} core_clk flops)")

    if local:
        print(f"layout shares: {block['local_gates']:.0f} local gates in the block, "
              f"{block['local_core_flops']:.0f} core_clk flops behind them, each counted as gated where a "
              "regional gate sits above its local gate")

    # Hold the shares to their limits
    checks = [
        ("core_clk flops behind a regional gate", percent(block["gated_core_flops"], block["core_flops"]),
         ">=", options.min_gated),
    ]
    if spares:
        checks.append(("core_clk flops behind a regional gate without the spare flops",
                       percent(block["gated_plain_core_flops"], block["plain_core_flops"]), ">=", options.min_gated))
    checks += [
        ("SRAMs behind a regional gate", block["gated_srams"], "==", block["srams"]),
        ("SRAMs in the block", block["srams"], ">", 0),
        ("top utilization", top["utilization_pct"], "within",
         (options.top_utilization - options.utilization_band, options.top_utilization + options.utilization_band)),
        ("lane utilization", lane["utilization_pct"], "within",
         (options.lane_utilization - options.utilization_band, options.lane_utilization + options.utilization_band)),
        ("SLVT share at the top", percent(top["slvt_cells"], top["cells"]), "<=", options.max_slvt),
        ("SLVT share in a lane", percent(lane["slvt_cells"], lane["cells"]), "<=", options.max_slvt),
        ("SLVT share of the block", percent(block["slvt_cells"], block["cells"]), "<=", options.max_slvt),
    ]
    tests = {">=": lambda a, b: a >= b, "<=": lambda a, b: a <= b, "==": lambda a, b: a == b,
             ">": lambda a, b: a > b, "within": lambda a, b: b[0] <= a <= b[1]}
    failed = False
    for label, value, relation, limit in checks:
        verdict = "ok" if tests[relation](value, limit) else "FAIL"
        failed |= verdict == "FAIL"
        shown = f"{limit[0]:g} to {limit[1]:g}" if relation == "within" else f"{limit:g}"
        print(f"layout shares: {verdict:4} {label} {value:.2f}, limit {relation} {shown}")
    if failed:
        print("layout shares: a share breaks its limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
