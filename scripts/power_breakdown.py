#!/usr/bin/env python3
# Power table of the block

import argparse
import csv
import re
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

PARTS = ("internal_w", "switching_w", "leakage_w")
DOMAINS = ("core_clk", "fe_clk", "ring_clk", "scan_clk", "unclocked")


class InputError(Exception):
    pass


def read_rows(path):
    if not path.is_file():
        raise InputError(f"{path} not found")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise InputError(f"{path} holds no rows")
    for row in rows:
        for key in PARTS:
            row[key] = float(row[key])
        row["total_w"] = sum(row[key] for key in PARTS)
    return rows


def read_json(path):
    if not path.is_file():
        raise InputError(f"{path} not found")
    figures = json.loads(path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise InputError(f"{path} has no power figure")
    return figures


def milliwatts(rows, **match):
    return 1e3 * sum(row["total_w"] for row in rows if all(row[key] == value for key, value in match.items()))


def parts_mw(rows, **match):
    chosen = [row for row in rows if all(row[key] == value for key, value in match.items())]
    return [1e3 * sum(row[key] for row in chosen) for key in PARTS + ("total_w",)]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            lines.append(f"{lead} {cell}".rstrip())
    return "\n".join(lines) + "\n"


def read_levels(path):
    # Standard cells, SRAMs and block of another release's level breakdown
    if not path.is_file():
        raise InputError(f"{path} not found")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0][:5] != ["part", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"]:
        raise InputError(f"{path}: no level breakdown of scripts/power_breakdown.py")
    totals = {}
    for row in rows[1:]:
        try:
            if len(row) != len(rows[0]):
                raise ValueError
            totals[row[0]] = float(row[4])
        except ValueError:
            raise InputError(f"{path}: unparsed line: {','.join(row)}")
    return level_sums(totals, path)


def level_sums(totals, where):
    lanes = [part for part in totals if re.fullmatch(r"lane \d+", part)]
    srams = [part for part in totals if part.startswith("SRAMs")]
    if "top logic" not in totals or "block" not in totals or not lanes or len(srams) != 1:
        raise InputError(f"{where}: the breakdown lacks the top logic, a lane, the SRAMs or the block")
    return {"standard cells of both levels": totals["top logic"] + sum(totals[lane] for lane in lanes),
            "SRAMs": totals[srams[0]], "block": totals["block"]}


def read_activity_clock(path):
    # The core_clk period of the activity run, from its SIGNOFF clock line
    if not path.is_file():
        raise InputError(f"{path} not found")
    periods = set()
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"SIGNOFF clock core_clk (\S+) (\d+)", line.strip())
        if match:
            periods.add(float(match.group(1)) * 1e3)
    if len(periods) != 1:
        raise InputError(f"{path} names {len(periods)} core_clk periods, not one")
    return periods.pop()


def main():
    parser = argparse.ArgumentParser(description="Power table of the block")
    parser.add_argument("--top", type=Path, required=True, help="the top's sums from power_breakdown.tcl")
    parser.add_argument("--lane", type=Path, required=True, help="the lanes' sums from power_breakdown.tcl")
    parser.add_argument("--signoff-top", type=Path, required=True, help="the top's sign-off report.json")
    parser.add_argument("--signoff-lane", type=Path, required=True, help="the lane's sign-off report.json")
    parser.add_argument("--signoff-instances", type=Path, required=True, help="the top's sign-off instances.tsv")
    parser.add_argument("--limits", type=Path, required=True, help="the top's sign-off limits")
    parser.add_argument("--symbol-us", type=float, required=True, help="length of a symbol")
    parser.add_argument("--out", type=Path, required=True, help="the table in reStructuredText")
    parser.add_argument("--csv", type=Path, required=True, help="the level breakdown as CSV")
    parser.add_argument("--source", default="", help="the runs and commit that the inputs come from")
    parser.add_argument("--activity-log", type=Path, required=True,
                        help="log of sign-off's activity run, which names the core_clk period that it ran")
    parser.add_argument("--period-ps", type=float, required=True, help="the release's core_clk period")
    parser.add_argument("--reference", type=Path, help="level breakdown (CSV) of the release that this one replaces")
    parser.add_argument("--reference-name", default="the reference", help="name of that release")
    parser.add_argument("--max-cells-pct", type=float,
                        help="standard cells of both levels, percent of the reference's")
    parser.add_argument("--max-block-pct", type=float, help="block, percent of the reference's")
    options = parser.parse_args()

    try:
        print(f"power table: reading {options.top} and {options.lane}")
        rows = read_rows(options.top) + read_rows(options.lane)
        signoff_top = read_json(options.signoff_top)
        signoff_lane = read_json(options.signoff_lane)
        if not options.signoff_instances.is_file():
            raise InputError(f"{options.signoff_instances} not found")
        if not options.limits.is_file():
            raise InputError(f"{options.limits} not found")
        limits = tomllib.loads(options.limits.read_text())
        activity_ps = read_activity_clock(options.activity_log)
        reference = read_levels(options.reference) if options.reference else None
    except (InputError, ValueError, KeyError) as error:
        print(f"power table: {error}")
        return 2
    lanes = sorted({row["part"] for row in rows if row["part"].startswith("lane")})
    if not lanes or not any(row["part"] == "sram" for row in rows):
        print("power table: the sums hold no lane or no SRAM")
        return 2

    # Split sign-off's total by what each part is taken from
    signoff_cells = defaultdict(float)
    sram_count = 0
    with options.signoff_instances.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            kind = {"fakeram7_256x256": "sram", "rxbuf_lane": "lane"}.get(row["cell"], "cells")
            signoff_cells[kind] += 1e3 * float(row["total_w"])
            sram_count += kind == "sram"
    sram_adder = limits.get("power", {}).get("macro_mw", {}).get("fakeram7_256x256", 0.0)
    lane_run = signoff_lane["power_mw"]
    copies = len(lanes)
    parts = [
        ("top standard cells, SS Liberty, workload activity", signoff_cells["cells"]),
        (f"{sram_count} SRAMs, internal and leakage power of their typical Liberty", signoff_cells["sram"]),
        (f"{sram_count} SRAMs again, {sram_adder:g} mW each from the sign-off power limits", sram_count * sram_adder),
        (f"{copies} lanes in the top's session, timing view without power data", signoff_cells["lane"]),
        (f"{copies} lanes, {lane_run:.3f} mW each from the lane's own sign-off run", copies * lane_run),
    ]
    rebuilt = sum(value for _, value in parts)
    print(f"power table: sign-off's {signoff_top['power_mw']:.3f} mW rebuilt as {rebuilt:.3f} mW")
    if abs(rebuilt - signoff_top["power_mw"]) > 0.01:
        print("power table: FAIL sign-off's total is not reconciled by its parts")
        return 1

    # Break the power down by level
    header = ["part", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "clock tree (mW)", "basis"]
    levels = [("top logic", {"part": "top"}, "measured"),
              (f"SRAMs ({sram_count})", {"part": "sram"}, "estimate, typical-only SRAM Liberty")]
    for lane in lanes:
        basis = "measured" if lane == "lane0" else "estimate, the activity of lane 0 inside the lane"
        levels.append((lane.replace("lane", "lane "), {"part": lane}, basis))
    workload = [row for row in rows if row["state"] == "workload"]
    table = []
    for label, match, basis in levels:
        figures = parts_mw(workload, **match)
        tree = milliwatts(workload, **{"class": "clock"}, **match)
        table.append([label] + [f"{value:.3f}" for value in figures] + [f"{tree:.3f}", basis])
    total = parts_mw(workload)
    tree_total = 1e3 * sum(row["total_w"] for row in workload if row["class"] == "clock")
    table.append(["block"] + [f"{value:.3f}" for value in total] + [f"{tree_total:.3f}", "estimate"])
    with options.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(table)

    # Break it down by clock domain
    domain_header = ["domain", "clock tree (mW)", "registers (mW)", "SRAMs (mW)", "logic (mW)", "total (mW)"]
    domain_table = []
    for domain in DOMAINS:
        figures = [1e3 * sum(row["total_w"] for row in workload if row["domain"] == domain and row["class"] == kind)
                   for kind in ("clock", "register", "sram", "logic")]
        if sum(figures) == 0 and domain != "core_clk":
            continue
        domain_table.append([domain] + [f"{value:.3f}" for value in figures] + [f"{sum(figures):.3f}"])

    # Compare the gates open and closed
    saving_header = ["region", "gates open (mW)", "gates closed (mW)", "saving (mW)",
                     f"saving over a symbol of {options.symbol_us:g} us (nJ)"]
    saving_table = []
    regions = [(f"L{lane[4:]}, {lane.replace('lane', 'lane ')}", {"part": lane}) for lane in lanes]
    groups = sorted({row["group"] for row in rows if row["group"] != "-"})
    regions += [(f"B{group}, bank group {group} with its SRAMs", {"group": group}) for group in groups]
    regions.append(("top outside the bank groups", {"part": "top", "group": "-"}))
    saved = 0.0
    for label, match in regions:
        opened = milliwatts([row for row in rows if row["state"] == "open"], **match)
        closed = milliwatts([row for row in rows if row["state"] == "closed"], **match)
        saved += opened - closed
        saving_table.append([label, f"{opened:.3f}", f"{closed:.3f}", f"{opened - closed:.3f}",
                             f"{(opened - closed) * options.symbol_us:.1f}"])
    saving_table.append(["all regions", "", "", f"{saved:.3f}", f"{saved * options.symbol_us:.1f}"])
    if saved <= 0:
        print("power table: FAIL closing the gates saves nothing")
        return 1

    # Break the local gate groups down, where the layouts have local gates
    # A lane's gates take the lane's region, and a top gate takes the region of
    # its rows, or its clock where it sits on an ungated tree.
    local_header = ["local gate", "region", "registers", "SRAMs", "clock tree (mW)", "registers and SRAMs (mW)",
                    "total (mW)"]
    local_table = []
    groups_found = {}
    for row in workload:
        gate = row.get("local_gate", "-")
        if gate in ("-", None):
            continue
        part = "top" if row["part"] == "sram" else row["part"]
        entry = groups_found.setdefault((part, gate), {"regions": set(), "register": 0, "sram": 0,
                                                       "clock": 0.0, "held": 0.0})
        if row["class"] == "clock":
            entry["clock"] += 1e3 * row["total_w"]
            entry["regions"].add(row["region"] if row["region"] != "ungated" else row["domain"])
        elif row["class"] in ("register", "sram"):
            entry["held"] += 1e3 * row["total_w"]
            entry[row["class"]] += int(row["cells"])
        else:
            print(f"power table: {gate} holds {row['class']} cells, which no local gate group takes")
            return 2
    for (part, gate), entry in sorted(groups_found.items()):
        if len(entry["regions"]) != 1 or entry["register"] + entry["sram"] == 0:
            print(f"power table: the group of {gate} in {part} has {len(entry['regions'])} regions and "
                  f"{entry['register'] + entry['sram']} clocked cells")
            return 2
        region = entry["regions"].pop()
        if part.startswith("lane") and region == "L":
            region = f"L{part[4:]}"
        name = gate if part == "top" else f"{part.replace('lane', 'lane ')} {gate}"
        local_table.append([name, region, str(entry["register"]), str(entry["sram"]), f"{entry['clock']:.3f}",
                            f"{entry['held']:.3f}", f"{entry['clock'] + entry['held']:.3f}"])
    if local_table:
        local_total = sum(float(row[-1]) for row in local_table)
        local_table.append(["all local gate groups", "", str(sum(int(row[2]) for row in local_table)),
                            str(sum(int(row[3]) for row in local_table)),
                            f"{sum(float(row[4]) for row in local_table):.3f}",
                            f"{sum(float(row[5]) for row in local_table):.3f}", f"{local_total:.3f}"])

    # Write the page
    top_signoff = signoff_top["power_mw"]
    text = [
        "Power",
        "=====",
        "",
        "This page is generated by ``make power-table`` (``scripts/power_breakdown.tcl`` and"
        " ``scripts/power_breakdown.py``) from the routed layouts of both levels, their extracted"
        " parasitics, the slow (SS) Liberty of the standard cells and the typical Liberty of the SRAM,"
        " and the activity of the workload test that sign-off simulates for its power check"
        + (f" (runs {options.source})" if options.source else "")
        + ". Do not edit it by hand.",
        "",
        "Where sign-off's figure comes from",
        "----------------------------------",
        "",
        f"Sign-off reports {top_signoff:.1f} mW for the top on the workload at SS, of which"
        f" {signoff_top.get('macro_power_mw', 0.0):.1f} mW is put in the macros. It takes every pin's"
        " activity from the workload simulation and defines no clock in its power session. The"
        " table below rebuilds its total from its own per-instance power and its settings.",
        "",
        list_table(["part", "mW"], [[label, f"{value:.3f}"] for label, value in parts]
                   + [["sign-off's total", f"{top_signoff:.3f}"]]),
        f"Note that the SRAMs are counted twice. Their Liberty already gives"
        f" {signoff_cells['sram'] / max(sram_count, 1):.2f} mW each (almost all of it the clock pin's"
        " internal energy at a clock that runs through nearly all of the workload), and the power"
        f" limits add {sram_adder:g} mW each on top. Without the second count the block takes"
        f" {top_signoff - sram_count * sram_adder:.1f} mW. The lanes' timing view has no power data,"
        " so the top's session gives them nothing and sign-off adds the lane's own run four times."
        " That run records the activity inside lane 0 only. The SRAM figure rests on a typical-only"
        " model at 0.7 V, and is an estimate.",
        "",
        "Breakdown by level",
        "------------------",
        "",
        "Each lane is measured from its own routed netlist and parasitics. The activity inside a"
        " lane is that of lane 0, the only copy whose cells the workload run records, and the pins"
        " on each lane's ports take that lane's own activity from the top's run. Clock tree power"
        " covers the buffers, inverters, muxes and gates from each clock port to the clock pins,"
        " with the wires they drive. The clock pins' own power is counted with the registers and"
        " SRAMs.",
        "",
        list_table(header, table),
        f"The clock tree takes {tree_total:.3f} mW, {100 * tree_total / total[3]:.1f}% of the"
        f" {total[3]:.1f} mW measured here. This total counts each SRAM once, from its Liberty, and"
        " differs from the rebuilt sign-off figure by that count and by the parasitics, which"
        " sign-off extracts again.",
        "",
        "Breakdown by clock domain",
        "-------------------------",
        "",
        "A register or SRAM belongs to the clock port that reaches its clock pin, and so does each"
        " clock tree cell. A logic cell belongs to the nearest register that it feeds, or else to"
        " the nearest register that feeds it. The scan clock's mux at each root counts with"
        " ``core_clk``.",
        "",
        list_table(domain_header, domain_table),
        "Regional gates in a skipped symbol",
        "----------------------------------",
        "",
        "The saving is measured on the same activity in two states. With the gates open, every net"
        " behind a regional gate toggles at the rate of ``core_clk``. With them closed, those nets"
        " are still, every register and SRAM behind a closed gate holds its outputs, and a cell"
        " whose inputs are all still holds its outputs too. Everything else keeps the workload's"
        " activity, because the front end and the ring run on in a skipped symbol. The SRAM rows"
        " rest on the typical-only SRAM model and are estimates. The energy is given for a symbol of"
        f" {options.symbol_us:g} us, as at 30 kHz subcarrier spacing.",
        "",
        list_table(saving_header, saving_table),
    ]
    if local_table:
        text += [
            "",
            "Local gate groups",
            "-----------------",
            "",
            "Each local gate's group is the gate itself with the clock tree below it and the registers"
            " or SRAMs that it clocks, on the workload. These cells are also counted in the tables above."
            " The logic around a group is left out of it.",
            "",
            list_table(local_header, local_table),
        ]
    # Set the levels against the release this one replaces
    broken = []
    if reference:
        ours = level_sums({row[0]: float(row[4]) for row in table}, options.csv)
        bounds = {"standard cells of both levels": options.max_cells_pct, "block": options.max_block_pct}
        compared = []
        for figure, value in ours.items():
            share = 100.0 * value / reference[figure] if reference[figure] else float("inf")
            limit = bounds.get(figure)
            compared.append([figure, f"{value:.3f}", f"{reference[figure]:.3f}", f"{share:.1f}",
                             f"{limit:g}" if limit is not None else ""])
            if limit is not None:
                good = share <= limit
                print(f"power table: {'ok' if good else 'FAIL':4} {figure} {value:.3f} mW, {share:.1f}% of "
                      f"{options.reference_name}'s {reference[figure]:.3f} mW, limit {limit:g}%")
                if not good:
                    broken.append(figure)
        text += [
            "",
            f"Against {options.reference_name}",
            "-" * len(f"Against {options.reference_name}"),
            "",
            f"The levels are set against the table of {options.reference_name}, which the same scripts"
            " measure on its own layouts and sign-off runs. The standard cells are the top's logic and the"
            " lanes, and the block adds the SRAMs, each counted once. Both figures are taken at the"
            " activity clock of their own runs.",
            "",
            list_table(["figure", "this release (mW)", f"{options.reference_name} (mW)", "share (%)",
                        "limit (%)"], compared),
        ]

    # Scale the dynamic power to the release's clock
    ratio = activity_ps / options.period_ps
    dynamic = total[0] + total[1]
    text += [
        "",
        "Activity clock",
        "--------------",
        "",
        f"The workload run that gives the activity clocks ``core_clk`` at {activity_ps:.1f} ps, as"
        " sign-off's activity log records: the bench rounds each half period to an odd picosecond."
        f" The release's period is {options.period_ps:.1f} ps, so the dynamic power of the"
        f" ``core_clk`` domain scales by {ratio:.4f} at that clock. Scaling all of the block's"
        " internal and switching power by it bounds the figure from above, since the front end and"
        " the ring keep their own clocks.",
        "",
        list_table(["figure", "at the activity clock (mW)", "at the release's clock (mW)"], [
            ["block, internal and switching", f"{dynamic:.3f}", f"{dynamic * ratio:.3f}"],
            ["block, leakage", f"{total[2]:.3f}", f"{total[2]:.3f}"],
            ["block, total", f"{total[3]:.3f}", f"{dynamic * ratio + total[2]:.3f}"],
            ["sign-off's total of the top, all of it scaled", f"{top_signoff:.3f}", f"{top_signoff * ratio:.3f}"],
        ]),
    ]
    options.out.write_text("\n".join(text))
    print(f"power table: block {total[3]:.3f} mW, clock tree {tree_total:.3f} mW,"
          f" gates save {saved:.3f} mW in a skipped symbol")
    print(f"power table: activity at {activity_ps:.1f} ps, release period {options.period_ps:.1f} ps,"
          f" block {dynamic * ratio + total[2]:.3f} mW at the release's clock")
    if local_table:
        print(f"power table: {len(local_table) - 1} local gate groups, {local_table[-1][-1]} mW on the workload")
    print(f"power table: wrote {options.out} and {options.csv}")
    if broken:
        print(f"power table: FAIL {' and '.join(broken)} above the limit against {options.reference_name}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
