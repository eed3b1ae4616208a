#!/usr/bin/env python3
"""Split of the crossing paths between the top and its lanes.

Reads the worst setup slack of each group of lane ports at the lane (against
its partition budgets) and at the top (against the lane's views), both from
scripts/port_split.tcl, the flat block's slack of each group from
scripts/flat_timing.tcl, and the share that the lane keeps of each group from
the lane's constraints (set lane_keeps_NAME PS). For each group the lane's
margin is its own slack, and the top's margin against its budget (the period
of the group's clock less its setup uncertainty and the lane's share) is the
flat path's slack less the lane's: the lane's view leaves the derates of the
lane's inside to the top, so the top's own slack against the view reads better
than the path. The split closes a group when both margins are at least zero;
the check fails where one is short, or where an input can't be read.

The read port, the FFT inputs and the skip request have shares from release
3.0 on. Where the lane's constraints give them none, they are listed and not
judged, unless --every-share asks for a share of each group.
"""
import argparse
import re
import sys
from pathlib import Path

# Port group of scripts/port_split.tcl, the lane's share that budgets it and its clock
KEEPS = {"cal": ("cal", "core_clk"), "rd_pair_data": ("read_data", "core_clk"),
         "rd_command": ("read_command", "core_clk"), "evt_announce": ("events", "core_clk"),
         "wr_data": ("write", "core_clk"), "demod": ("demod", "core_clk"),
         "fft": ("fft", "fe_clk"), "skip_request": ("skip", "fe_clk")}
# Groups that every release budgets by a share
ALWAYS_SHARED = {"cal", "rd_pair_data", "rd_command", "evt_announce", "wr_data"}
HEADER = "group\tdirection\tpins\tslack_ps"
NUMBER = r"(\d+(?:\.\d+)?)"


class InputError(Exception):
    pass


def read_split(path):
    if not path.is_file():
        raise InputError(f"{path} not found")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("#") or lines[1] != HEADER:
        raise InputError(f"{path}: no header of scripts/port_split.tcl")
    groups = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or fields[0] not in KEEPS or fields[0] in groups:
                raise ValueError
            groups[fields[0]] = float(fields[3])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
    missing = [group for group in KEEPS if group not in groups]
    if missing:
        raise InputError(f"{path} has no group {', '.join(missing)}")
    return groups


def read_keeps(path, every_share):
    """Shares of the lane and fe_clk's period and setup uncertainty, from the lane's constraints."""
    if not path.is_file():
        raise InputError(f"{path} not found")
    text = path.read_text()
    keeps = {}
    for line in text.splitlines():
        match = re.fullmatch(r"set lane_keeps_(\w+) (\S+)", line.strip())
        if match:
            try:
                keeps[match.group(1)] = float(match.group(2))
            except ValueError:
                raise InputError(f"{path}: unparsed share: {line.strip()}")
    required = [KEEPS[group][0] for group in KEEPS if every_share or group in ALWAYS_SHARED]
    missing = [name for name in required if name not in keeps]
    if missing:
        raise InputError(f"{path} sets no lane_keeps_{', lane_keeps_'.join(missing)}")
    period = re.search(rf"^create_clock -name fe_clk -period {NUMBER} ", text, re.MULTILINE)
    uncertainty = re.search(rf"^set_clock_uncertainty -setup {NUMBER} \[get_clocks fe_clk\]", text, re.MULTILINE)
    if not period or not uncertainty:
        raise InputError(f"{path} gives fe_clk no period or setup uncertainty in a form this script reads")
    return keeps, float(period.group(1)), float(uncertainty.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lane", type=Path, required=True, help="scripts/port_split.tcl at the lane")
    parser.add_argument("--top", type=Path, required=True, help="scripts/port_split.tcl at the top")
    parser.add_argument("--flat", type=Path, required=True, help="crossings.tsv of scripts/flat_timing.tcl")
    parser.add_argument("--lane-sdc", type=Path, required=True, help="the lane's functional constraints")
    parser.add_argument("--period-ps", type=float, required=True, help="core_clk's period")
    parser.add_argument("--uncertainty-ps", type=float, required=True, help="core_clk's setup uncertainty")
    parser.add_argument("--every-share", action="store_true", help="fail where a group has no share")
    parser.add_argument("--out", type=Path, required=True, help="the table, as text")
    options = parser.parse_args()
    try:
        lane = read_split(options.lane)
        top = read_split(options.top)
        flat = read_split(options.flat)
        keeps, fe_period, fe_uncertainty = read_keeps(options.lane_sdc, options.every_share)
    except InputError as error:
        print(f"port split: {error}")
        return 2
    budgets = {"core_clk": options.period_ps - options.uncertainty_ps, "fe_clk": fe_period - fe_uncertainty}

    # Judge each group against its share
    header = ["group", "clock", "lane keeps", "lane needs", "lane margin", "top budget", "top uses", "top margin",
              "flat slack", "top slack on the view"]
    rows = []
    failed = []
    unjudged = []
    for group, (name, clock) in KEEPS.items():
        lane_slack, top_slack, flat_slack = lane[group], top[group], flat[group]
        if name not in keeps:
            unjudged.append((group, name))
            rows.append([group, clock, "-", "-", f"{lane_slack:.1f}", "-", "-", "-", f"{flat_slack:.1f}",
                         f"{top_slack:.1f}"])
            continue
        kept = keeps[name]
        budget = budgets[clock]
        top_margin = flat_slack - lane_slack
        rows.append([group, clock, f"{kept:.1f}", f"{kept - lane_slack:.1f}", f"{lane_slack:.1f}",
                     f"{budget - kept:.1f}", f"{budget - kept - top_margin:.1f}", f"{top_margin:.1f}",
                     f"{flat_slack:.1f}", f"{top_slack:.1f}"])
        if lane_slack < 0:
            failed.append(f"{group}: the lane needs {kept - lane_slack:.1f} ps of its {kept:.1f} ps share")
        if top_margin < 0:
            failed.append(f"{group}: the top uses {budget - kept - top_margin:.1f} ps of its {budget - kept:.1f} ps budget")

    # Write the table
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = [f"Split of the crossing paths between the top and a lane, in ps: core_clk at {options.period_ps:g} ps "
             f"with {options.uncertainty_ps:g} ps of setup uncertainty, fe_clk at {fe_period:g} ps with "
             f"{fe_uncertainty:g} ps",
             f"lane: {options.lane}", f"top: {options.top}", f"flat: {options.flat}", f"shares: {options.lane_sdc}", ""]
    lines += ["  ".join(cell.rjust(width) if index > 1 else cell.ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    if unjudged:
        lines += ["", f"Not judged, since the lane's constraints give no share (lane_keeps_NAME): "
                      f"{', '.join(group for group, _ in unjudged)}. The top's own port budgets bound these paths."]
    options.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for problem in failed:
        print(f"port split: FAIL {problem}")
    if failed:
        return 1
    print(f"port split: every crossing group with a share closes within it; wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
