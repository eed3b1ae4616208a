#!/usr/bin/env python3
# Clock region table

import argparse
import csv
import re
import sys
from pathlib import Path

REGIONS = ["L0", "L1", "L2", "L3", "B0", "B1", "B2", "B3", "ungated"]
ROWS = REGIONS + ["fe_clk"]
GATED = REGIONS[:-1]
KINDS = {"flop", "spare", "latch", "sram", "block"}
CHECKS = ("setup", "hold")
SINK_HEADER = ["pin", "clock", "region", "kind", "early_ps", "late_ps"]
GATE_HEADER = ["region", "gate", "setup_ps", "hold_ps", "clock_early_ps", "clock_late_ps"]
# Layouts with local gates add a column to each file
SINK_LOCAL_COLUMN = "local_gate"
GATE_KIND_COLUMN = "kind"
# The row of the region or clock above a local gate
LOCAL_ROWS = {name: name for name in GATED} | {"core_clk": "ungated", "fe_clk": "fe_clk"}
PAIR_HEADER = ["check", "launch", "capture", "crpr_ps", "skew_ps"]
LIMITED_CLOCKS = {"core_clk", "fe_clk"}
SRAM_COUNT = 16


class InputError(Exception):
    pass


def read_table(path, header, extra=None):
    if not path.is_file():
        raise InputError(f"{path} not found")
    with path.open() as handle:
        lines = handle.read().splitlines()
    if lines and extra and lines[0].split("\t") == header + [extra]:
        header = header + [extra]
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
        name = row.get("pin", row.get("region", row.get("capture")))
        raise InputError(f"{path}: {key} of {name} is not a number: {row[key]}")


def read_summary(path):
    if not path.is_file():
        raise InputError(f"{path} not found")
    summary = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (\S+)", line)
        if not match:
            raise InputError(f"{path}: unparsed line: {line}")
        summary[match.group(1)] = match.group(2)
    for key in ("clocks", "top_netlist", "top_parasitics"):
        if key not in summary:
            raise InputError(f"{path} lacks {key}")
    return summary


# Sort the clock pins of one corner into rows
# A spare flop is a real sink of its leaf net, so it counts as a flop of its
# row and is also counted apart. A pin behind a local gate counts in the row
# of its region or clock and also in the local gate's own.
def read_sinks(path):
    rows = {name: [] for name in ROWS}
    counts = {name: {"flop": 0, "sram": 0, "spare": 0} for name in ROWS}
    row_of = {}
    spares = {}
    local = {}
    for row in read_table(path, SINK_HEADER, SINK_LOCAL_COLUMN):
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
        if kind == "spare":
            spares[clock] = spares.get(clock, 0) + 1
        gate = row.get(SINK_LOCAL_COLUMN, "none")
        if gate != "none" and clock not in LIMITED_CLOCKS:
            raise InputError(f"{path}: {row['pin']} sits behind the local gate {gate} on {clock}, which has no row")
        if clock not in LIMITED_CLOCKS or kind == "latch":
            continue
        if clock == "fe_clk":
            if region != "ungated":
                raise InputError(f"{path}: fe_clk reaches {row['pin']} through the gate of {region}")
            name = "fe_clk"
        else:
            name = region
        rows[name].append(late)
        if kind == "spare":
            counts[name]["spare"] += 1
            kind = "flop"
        counts[name][kind] += 1
        row_of[row["pin"]] = (name, clock)
        if gate != "none":
            entry = local.setdefault(gate, {"row": name, "late": [], "flop": 0, "sram": 0})
            if entry["row"] != name:
                raise InputError(f"{path}: the local gate {gate} clocks pins of rows {entry['row']} and {name}")
            entry["late"].append(late)
            entry[kind] += 1
    return rows, counts, row_of, spares, local


# Take the worst skew of each check into each row's registers
def read_pairs(path, row_of):
    worst = {name: {check: None for check in CHECKS} for name in ROWS}
    for row in read_table(path, PAIR_HEADER):
        check = row["check"]
        if check not in CHECKS:
            raise InputError(f"{path}: unknown check {check} at {row['capture']}")
        skew = number(path, row, "skew_ps")
        number(path, row, "crpr_ps")
        launch, capture = row_of.get(row["launch"]), row_of.get(row["capture"])
        if launch is None or capture is None or launch[1] != capture[1]:
            continue
        entry = worst[capture[0]][check]
        if entry is None or skew > entry[0]:
            worst[capture[0]][check] = (skew, row["launch"], row["capture"])
    return worst


def read_corner(folder):
    sink_path = folder / "sinks.tsv"
    rows, counts, row_of, spares, local_sinks = read_sinks(sink_path)
    gates = {}
    local_gates = {}
    gate_path = folder / "gates.tsv"
    for row in read_table(gate_path, GATE_HEADER, GATE_KIND_COLUMN):
        figures = (row["gate"], number(gate_path, row, "setup_ps"), number(gate_path, row, "hold_ps"),
                   number(gate_path, row, "clock_late_ps"))
        kind = row.get(GATE_KIND_COLUMN, "regional")
        if kind == "local":
            if row["region"] not in LOCAL_ROWS:
                raise InputError(f"{gate_path}: local gate {row['gate']} below unknown region {row['region']}")
            local_gates[row["gate"]] = (row["region"],) + figures[1:]
            continue
        if kind != "regional":
            raise InputError(f"{gate_path}: unknown kind {kind} of {row['gate']}")
        if row["region"] not in GATED:
            raise InputError(f"{gate_path}: unknown region {row['region']}")
        gates[row["region"]] = figures

    # Check that the local gates of both files agree
    if set(local_gates) != set(local_sinks):
        names = sorted(set(local_gates) ^ set(local_sinks))
        raise InputError(f"{folder}: gates.tsv and sinks.tsv name different local gates, from {names[0]}")
    for gate, (above, *_) in local_gates.items():
        if LOCAL_ROWS[above] != local_sinks[gate]["row"]:
            raise InputError(f"{sink_path}: the local gate {gate} below {above} clocks pins of row "
                             f"{local_sinks[gate]['row']}")
        local_sinks[gate]["above"] = above
        local_sinks[gate]["gate"] = local_gates[gate]
    pairs = read_pairs(folder / "pairs.tsv", row_of)
    return rows, counts, gates, pairs, read_summary(folder / "summary.txt"), spares, local_sinks


def read_latencies(path):
    # Gate-to-leaf latencies of another release's table, by region and corner
    if not path.is_file():
        raise InputError(f"{path} not found")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    columns = {"SS": "SS gate-to-leaf latency (ps)", "FF": "FF gate-to-leaf latency (ps)"}
    if not rows or any(column not in rows[0] for column in columns.values()):
        raise InputError(f"{path}: no gate-to-leaf latency columns")
    found = {}
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            raise InputError(f"{path}: unparsed line: {','.join(row)}")
        if row[0] not in GATED:
            continue
        for corner, column in columns.items():
            try:
                found[(row[0], corner)] = float(row[rows[0].index(column)])
            except ValueError:
                raise InputError(f"{path}: gate-to-leaf latency of {row[0]} at {corner} is not a number")
    return found


def spread(values):
    return min(values), max(values), max(values) - min(values)


def worst_of(entries):
    found = [entry for entry in entries if entry is not None]
    return max(found) if found else None


def build_path(name):
    # Name build files from the build folder down, wherever it lies
    parts = Path(name).parts
    if "build" in parts:
        index = len(parts) - 1 - parts[::-1].index("build")
        return str(Path(*parts[index:]))
    for index in range(len(parts) - 1, -1, -1):
        if parts[index] in ("rxbuf", "rxbuf_lane", "reports"):
            return str(Path("build", *parts[index:]))
    return name


def write_document(path, header, table, summary, notes, local_header=None, local_table=None):
    text = [
        "Clock regions",
        "=============",
        "",
        ".. Written by scripts/region_table.py under make reports. Do not edit.",
        "",
        "The table gives the clock insertion, skew and enable slack of each clock "
        "region of the whole block, from flat timing of the routed top with every "
        f"lane's routed netlist and parasitics (netlist ``{build_path(summary['top_netlist'])}``, "
        f"parasitics ``{build_path(summary['top_parasitics'])}``)"
        + (f", run {summary['source']}." if summary.get("source") else "."),
        "",
        "Insertion is the late arrival at every flop and SRAM clock pin, at SS with 5% "
        "OCV and at FF, and the late skew of a row is the spread of those arrivals. "
        "Pair skew is taken over the worst path into each register of the row from a "
        "register of the same clock. Setup pair skew is the launch's late arrival less "
        "the capture's early arrival, and hold pair skew is the capture's late arrival "
        "less the launch's early arrival. Both have the common-path pessimism of the "
        "path removed and are positive where they cost slack. Every insertion must "
        "stay within its limit and every skew within its own, row by row. The "
        "gate-to-leaf latency of a gated row is the latest late arrival at its pins "
        "less the late arrival at its gate's clock pin: every picosecond of it comes "
        "off the enable's setup slack.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + table:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            text.append(f"{lead} {cell}".rstrip())
    for note in notes:
        text += ["", note]
    if local_table:
        text += [
            "",
            "Local gates",
            "-----------",
            "",
            "Each local gate has a row of its own. Its leaves are also counted in the row of the region "
            "or clock above it, whose insertion is set beside theirs. The latency through both gates is "
            "the latest late arrival at the local gate's pins less the late arrival at the clock pin of "
            "the regional gate above it, and the local gate-to-leaf latency is taken from the local "
            "gate's own clock pin. The local gate leads its leaves by the latter, which its enable path "
            "must carry. The enable slack of every local gate must be positive at both corners.",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
        ]
        for row in [local_header] + local_table:
            for index, cell in enumerate(row):
                lead = "   * -" if index == 0 else "     -"
                text.append(f"{lead} {cell}".rstrip())
    text += ["", "This page is written by ``scripts/region_table.py`` when you run "
             "``make reports``, so change the script rather than the page.", ""]
    path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and enable slack by region")
    parser.add_argument("--ss", type=Path, required=True, help="folder of the flat run at SS")
    parser.add_argument("--ff", type=Path, required=True, help="folder of the flat run at FF")
    parser.add_argument("--out", type=Path, required=True, help="output path without suffix")
    parser.add_argument("--doc", type=Path, help="page to write the table into")
    parser.add_argument("--source", default="", help="run and commit that the layouts come from")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps")
    parser.add_argument("--max-skew", type=float, required=True, help="late skew of a row, ps")
    parser.add_argument("--max-pair-skew", type=float, required=True, help="setup and hold pair skew, ps")
    parser.add_argument("--min-gated", type=float, required=True, help="share of core_clk flops behind a gate, %%")
    parser.add_argument("--latency-reference", type=Path,
                        help="region table (CSV) of a release whose gate-to-leaf latencies this one may not exceed")
    parser.add_argument("--latency-tolerance", type=float, default=0.0,
                        help="ps by which a region's gate-to-leaf latency may exceed the reference's")
    options = parser.parse_args()

    # Read both corners
    corners = {}
    try:
        for corner, folder in (("SS", options.ss), ("FF", options.ff)):
            print(f"region table: reading {folder}")
            corners[corner] = dict(zip(("rows", "counts", "gates", "pairs", "summary", "spares", "local"),
                                       read_corner(folder)))
    except InputError as error:
        print(f"region table: {error}")
        return 2
    modes = {corner: corners[corner]["summary"]["clocks"] for corner in corners}
    if len(set(modes.values())) != 1:
        print(f"region table: the corners were timed with different clocks ({modes})")
        return 2
    problems = []
    for corner, data in corners.items():
        for name in ROWS:
            if not data["rows"][name]:
                problems.append(f"{name} has no flop or SRAM clock pin at {corner}")
            for check in CHECKS:
                if data["pairs"][name][check] is None:
                    problems.append(f"{name} has no register pair with a {check} check at {corner}")
        for name in GATED:
            if name not in data["gates"]:
                problems.append(f"{name} has no gate at {corner}")
    if problems:
        for problem in problems:
            print(f"region table: {problem}")
        return 2
    if corners["SS"]["counts"] != corners["FF"]["counts"] or corners["SS"]["spares"] != corners["FF"]["spares"]:
        print("region table: SS and FF count different pins in a region")
        return 2
    local_counts = {corner: {gate: (entry["above"], entry["flop"], entry["sram"])
                             for gate, entry in corners[corner]["local"].items()} for corner in corners}
    if local_counts["SS"] != local_counts["FF"]:
        print("region table: SS and FF differ in their local gates or the pins behind them")
        return 2

    # Build the rows
    # The spare column appears only when the layouts hold spare flops.
    spare_clocks = corners["SS"]["spares"]
    spare_column = bool(spare_clocks)
    header = ["region", "gate", "flops"] + (["spare flops"] if spare_column else []) + ["SRAMs"]
    for corner in ("SS", "FF"):
        header += [f"{corner} insertion min (ps)", f"{corner} insertion max (ps)", f"{corner} late skew (ps)",
                   f"{corner} pair setup skew (ps)", f"{corner} pair hold skew (ps)"]
    header += ["enable setup slack at SS (ps)", "enable hold slack at FF (ps)",
               "SS gate-to-leaf latency (ps)", "FF gate-to-leaf latency (ps)"]
    latencies = {}
    table = []
    figures = []
    every = {"SS": [], "FF": []}
    for name in ROWS:
        counts = corners["SS"]["counts"][name]
        gate = corners["SS"]["gates"].get(name)
        label = "ungated core_clk" if name == "ungated" else name
        line = [label, gate[0] if gate else "none", str(counts["flop"])]
        line += [str(counts["spare"])] if spare_column else []
        line.append(str(counts["sram"]))
        for corner in ("SS", "FF"):
            values = corners[corner]["rows"][name]
            every[corner].extend(values)
            low, high, skew = spread(values)
            pairs = corners[corner]["pairs"][name]
            line += [f"{low:.1f}", f"{high:.1f}", f"{skew:.1f}",
                     f"{pairs['setup'][0]:.1f}", f"{pairs['hold'][0]:.1f}"]
            figures += [(label, corner, "insertion", high, options.max_insertion, ""),
                        (label, corner, "late skew", skew, options.max_skew, "")]
            for check in CHECKS:
                skew, launch, capture = pairs[check]
                figures.append((label, corner, f"pair {check} skew", skew, options.max_pair_skew,
                                f" ({launch} to {capture})"))
        if gate:
            setup_slack, hold_slack = gate[1], corners["FF"]["gates"][name][2]
            line += [f"{setup_slack:.1f}", f"{hold_slack:.1f}"]
            figures += [(label, "SS", "enable setup slack", setup_slack, 0.0, ""),
                        (label, "FF", "enable hold slack", hold_slack, 0.0, "")]
            for corner in ("SS", "FF"):
                latency = max(corners[corner]["rows"][name]) - corners[corner]["gates"][name][3]
                latencies[(name, corner)] = latency
                line.append(f"{latency:.1f}")
        else:
            line += ["", "", "", ""]
        table.append(line)
    total = ["all core_clk and fe_clk", ""] + [str(sum(int(row[column]) for row in table))
                                              for column in range(2, header.index("SRAMs") + 1)]
    for corner in ("SS", "FF"):
        low, high, skew = spread(every[corner])
        worst = {check: worst_of(corners[corner]["pairs"][name][check] for name in ROWS) for check in CHECKS}
        total += [f"{low:.1f}", f"{high:.1f}", f"{skew:.1f}", f"{worst['setup'][0]:.1f}", f"{worst['hold'][0]:.1f}"]
        figures += [("all", corner, "insertion", high, options.max_insertion, ""),
                    ("all", corner, "late skew", skew, options.max_skew, "")]
        for check in CHECKS:
            figures.append(("all", corner, f"pair {check} skew", worst[check][0], options.max_pair_skew,
                            f" ({worst[check][1]} to {worst[check][2]})"))
    table.append(total + ["", "", "", ""])

    # Build a row for each local gate
    # A gate on an ungated tree has no regional gate, so it has no latency
    # through both gates.
    local_header = ["local gate", "above", "flops", "SRAMs"]
    for corner in ("SS", "FF"):
        local_header += [f"{corner} leaves min (ps)", f"{corner} leaves max (ps)",
                         f"{corner} row min (ps)", f"{corner} row max (ps)"]
    local_header += ["SS latency through both gates (ps)", "FF latency through both gates (ps)",
                     "SS local gate-to-leaf latency (ps)", "FF local gate-to-leaf latency (ps)",
                     "enable setup slack at SS (ps)", "enable hold slack at SS (ps)",
                     "enable setup slack at FF (ps)", "enable hold slack at FF (ps)"]
    local_table = []
    local_slacks = []
    order = {name: index for index, name in enumerate(ROWS)}
    for gate in sorted(corners["SS"]["local"], key=lambda name: (order[corners["SS"]["local"][name]["row"]],
                                                                 [int(part) if part.isdigit() else part
                                                                  for part in re.split(r"(\d+)", name)])):
        entry = corners["SS"]["local"][gate]
        line = [gate, entry["above"], str(entry["flop"]), str(entry["sram"])]
        for corner in ("SS", "FF"):
            leaves = corners[corner]["local"][gate]["late"]
            row = corners[corner]["rows"][entry["row"]]
            line += [f"{min(leaves):.1f}", f"{max(leaves):.1f}", f"{min(row):.1f}", f"{max(row):.1f}"]
        for corner in ("SS", "FF"):
            regional = corners[corner]["gates"].get(entry["above"])
            through = max(corners[corner]["local"][gate]["late"]) - regional[3] if regional else None
            line.append(f"{through:.1f}" if through is not None else "")
        for corner in ("SS", "FF"):
            local_gate = corners[corner]["local"][gate]["gate"]
            line.append(f"{max(corners[corner]['local'][gate]['late']) - local_gate[3]:.1f}")
        for corner in ("SS", "FF"):
            _, setup_slack, hold_slack, _ = corners[corner]["local"][gate]["gate"]
            line += [f"{setup_slack:.1f}", f"{hold_slack:.1f}"]
            local_slacks += [(gate, corner, "setup", setup_slack), (gate, corner, "hold", hold_slack)]
        local_table.append(line)

    # Count the gated core_clk flops and SRAMs
    counts = corners["SS"]["counts"]
    gated_flops = sum(counts[name]["flop"] for name in GATED)
    core_flops = gated_flops + counts["ungated"]["flop"]
    gated_srams = sum(counts[name]["sram"] for name in GATED)
    gated_share = 100.0 * gated_flops / core_flops
    notes = [f"Of the {core_flops} core_clk flops, {gated_flops} ({gated_share:.1f}%) sit behind a regional gate, "
             f"and {gated_srams} of the {SRAM_COUNT} SRAMs do."]
    if local_table:
        local_entries = corners["SS"]["local"].values()
        local_flops = sum(entry["flop"] for entry in local_entries if entry["row"] in GATED)
        local_srams = sum(entry["sram"] for entry in local_entries if entry["row"] in GATED)
        other = sum(entry["flop"] for entry in local_entries if entry["row"] not in GATED)
        notes.append(f"There are {len(local_table)} local gates. Behind them sit {local_flops} of the gated "
                     f"core_clk flops and {local_srams} of the gated SRAMs, which count as gated by their "
                     f"regional gate, and {other} flops of ungated trees.")
    shares = [("core_clk flops behind a regional gate", gated_share, gated_flops, core_flops)]
    if spare_column:
        spare_core = sum(counts[name]["spare"] for name in REGIONS)
        gated_spares = sum(counts[name]["spare"] for name in GATED)
        plain_share = 100.0 * (gated_flops - gated_spares) / (core_flops - spare_core)
        shown = sum(counts[name]["spare"] for name in ROWS)
        others = ", ".join(f"{count} on {clock}" for clock, count in sorted(spare_clocks.items())
                           if clock not in LIMITED_CLOCKS)
        notes.append(f"The flops include {shown} spare flops, {spare_core} of them on core_clk and "
                     f"{gated_spares} of those behind a regional gate. Without the spare flops, "
                     f"{gated_flops - gated_spares} of the {core_flops - spare_core} core_clk flops "
                     f"({plain_share:.1f}%) sit behind a regional gate."
                     + (f" The table leaves out the spare flops of clocks that have no row ({others})." if others
                        else ""))
        shares.append(("core_clk flops behind a regional gate without the spare flops", plain_share,
                       gated_flops - gated_spares, core_flops - spare_core))

    # Write the table as CSV and as reStructuredText
    csv_path = options.out.with_suffix(".csv")
    with csv_path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(table)
    rst_path = options.out.with_suffix(".rst")
    summary = corners["SS"]["summary"]
    summary["source"] = options.source
    written = [str(csv_path), str(rst_path)]
    if local_table:
        local_path = options.out.parent / f"{options.out.name}_local.csv"
        with local_path.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(local_header)
            writer.writerows(local_table)
        written.insert(1, str(local_path))
    write_document(rst_path, header, table, summary, notes, local_header, local_table)
    if options.doc:
        write_document(options.doc, header, table, summary, notes, local_header, local_table)
        written.append(str(options.doc))
    for shown in ([header] + table, [local_header] + local_table):
        if len(shown) == 1:
            continue
        widths = [max(len(row[column]) for row in shown) for column in range(len(shown[0]))]
        for row in shown:
            print("  ".join(cell.rjust(width) if column > 1 else cell.ljust(width)
                            for column, (cell, width) in enumerate(zip(row, widths))))
    for note in notes:
        print(note)
    print(f"region table: wrote {', '.join(written)} ({modes['SS']} clocks)")

    # Hold each row to the limits
    failed = False
    for label, corner, what, value, limit, where in figures:
        if what.startswith("enable"):
            good = value > limit
            bound = f"must be over {limit:g} ps"
        else:
            good = value <= limit
            bound = f"limit {limit:g} ps"
        if not good or label == "all":
            print(f"region table: {'ok' if good else 'FAIL':4} {what} {label} {value:.1f} ps at {corner}, "
                  f"{bound}{where}")
        failed |= not good
    for check in CHECKS:
        for corner in ("SS", "FF"):
            found = [(slack, gate) for gate, where, what, slack in local_slacks if where == corner and what == check]
            if not found:
                continue
            for slack, gate in sorted(found):
                if slack <= 0.0:
                    print(f"region table: FAIL local gate enable {check} slack {gate} {slack:.1f} ps at {corner}, "
                          f"must be over 0 ps")
                    failed = True
            slack, gate = min(found)
            if slack > 0.0:
                print(f"region table: ok   local gate enable {check} slack {slack:.1f} ps at {corner} "
                      f"({gate}), least of {len(found)}")
    results = [(what, share >= options.min_gated, f"{share:.1f}% ({gated} of {flops}), at least {options.min_gated:g}%")
               for what, share, gated, flops in shares]
    results.append(("SRAMs behind a regional gate", gated_srams == SRAM_COUNT,
                    f"{gated_srams} of {SRAM_COUNT}, all needed"))
    for what, good, text in results:
        print(f"region table: {'ok' if good else 'FAIL':4} {what} {text}")
        failed |= not good
    if options.latency_reference:
        try:
            reference = read_latencies(options.latency_reference)
        except InputError as error:
            print(f"region table: {error}")
            return 2
        for (name, corner), latency in sorted(latencies.items()):
            if (name, corner) not in reference:
                print(f"region table: {options.latency_reference} has no gate-to-leaf latency of {name} at {corner}")
                return 2
            bound = reference[(name, corner)]
            good = round(latency, 1) <= round(bound + options.latency_tolerance, 1)
            allowed = f" and {options.latency_tolerance:g} ps" if options.latency_tolerance else ""
            print(f"region table: {'ok' if good else 'FAIL':4} gate-to-leaf latency {name} {latency:.1f} ps at "
                  f"{corner}, at most the reference's {bound:.1f} ps{allowed}")
            failed |= not good
    if modes["SS"] != "propagated":
        print(f"region table: FAIL the clocks were {modes['SS']}, so insertion and skew were not measured")
        return 1
    if failed:
        print("region table: the clock tree breaks a limit")
        return 1
    print("region table: every row within its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
