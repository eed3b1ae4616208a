#!/usr/bin/env python3
"""Split of the crossing paths between the top and its lanes.

Reads the worst setup slack of each group of lane ports at the lane (against
its partition budgets) and at the top (against the lane's views), both from
scripts/port_split.tcl, the flat block's slack of each group from
scripts/flat_timing.tcl, and the share that the lane keeps of each group from
the lane's constraints (set lane_keeps_NAME PS). For each group the lane's
margin is its own slack, and the top's margin against its budget (the period
less the uncertainty and the lane's share) is the flat path's slack less the
lane's: the lane's view leaves the derates of the lane's inside to the top,
so the top's own slack against the view reads better than the path. The
split closes a group when both margins are at least zero; the check fails
where one is short, or where an input can't be read.
"""
import argparse
import re
import sys
from pathlib import Path

# Port group of scripts/port_split.tcl and the lane's share that budgets it
KEEPS = {"cal": "cal", "rd_pair_data": "read_data", "rd_command": "read_command",
         "evt_announce": "events", "wr_data": "write", "demod": None}
HEADER = "group\tdirection\tpins\tslack_ps"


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
            if len(fields) != 4 or fields[0] not in KEEPS:
                raise ValueError
            groups[fields[0]] = float(fields[3])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
    missing = sorted(set(KEEPS) - set(groups))
    if missing:
        raise InputError(f"{path} has no group {', '.join(missing)}")
    return groups


def read_keeps(path):
    if not path.is_file():
        raise InputError(f"{path} not found")
    keeps = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"set lane_keeps_(\w+) (\S+)", line.strip())
        if match:
            keeps[match.group(1)] = float(match.group(2))
    missing = sorted(name for name in KEEPS.values() if name and name not in keeps)
    if missing:
        raise InputError(f"{path} sets no lane_keeps_{', lane_keeps_'.join(missing)}")
    return keeps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", type=Path, required=True, help="scripts/port_split.tcl at the lane")
    parser.add_argument("--top", type=Path, required=True, help="scripts/port_split.tcl at the top")
    parser.add_argument("--flat", type=Path, required=True, help="crossings.tsv of scripts/flat_timing.tcl")
    parser.add_argument("--lane-sdc", type=Path, required=True, help="the lane's functional constraints")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--uncertainty-ps", type=float, required=True, help="core_clk's setup uncertainty")
    parser.add_argument("--out", type=Path, required=True, help="the table, as text")
    options = parser.parse_args()
    try:
        lane = read_split(options.lane)
        top = read_split(options.top)
        flat = read_split(options.flat)
        keeps = read_keeps(options.lane_sdc)
    except InputError as error:
        print(f"port split: {error}")
        return 2
    budget = options.period_ps - options.uncertainty_ps
    header = ["group", "lane keeps", "lane needs", "lane margin", "top budget", "top uses", "top margin",
              "flat slack", "top slack on the view"]
    rows = []
    failed = []
    for group, name in KEEPS.items():
        lane_slack, top_slack, flat_slack = lane[group], top[group], flat[group]
        if name is None:
            rows.append([group, "-", "-", f"{lane_slack:.1f}", "-", "-", "-", f"{flat_slack:.1f}", f"{top_slack:.1f}"])
            continue
        kept = keeps[name]
        top_margin = flat_slack - lane_slack
        rows.append([group, f"{kept:.1f}", f"{kept - lane_slack:.1f}", f"{lane_slack:.1f}",
                     f"{budget - kept:.1f}", f"{budget - kept - top_margin:.1f}", f"{top_margin:.1f}",
                     f"{flat_slack:.1f}", f"{top_slack:.1f}"])
        if lane_slack < 0:
            failed.append(f"{group}: the lane needs {kept - lane_slack:.1f} ps of its {kept:.1f} ps share")
        if top_margin < 0:
            failed.append(f"{group}: the top uses {budget - kept - top_margin:.1f} ps of its {budget - kept:.1f} ps budget")
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = [f"Split of the core_clk paths between the top and a lane at {options.period_ps:g} ps, "
             f"{options.uncertainty_ps:g} ps of setup uncertainty, in ps",
             f"lane: {options.lane}", f"top: {options.top}", f"flat: {options.flat}", f"shares: {options.lane_sdc}", ""]
    lines += ["  ".join(cell.rjust(width) if index else cell.ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines += ["", "demod_* is budgeted by the top's own read port budget, not by a share."]
    options.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for problem in failed:
        print(f"port split: FAIL {problem}")
    if failed:
        return 1
    print(f"port split: every crossing group closes within its share; wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
