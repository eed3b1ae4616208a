#!/usr/bin/env python3
"""Hand-off constraints against the constraints they were written from"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SECTIONS = ("clocks", "ports", "groups")
PORT_COMMANDS = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
                 "set_input_transition", "set_case_analysis", "set_max_transition", "set_fanout_load")


def read_state(path):
    sections = {}
    name = None
    ended = False
    for line in Path(path).read_text().splitlines():
        match = re.match(r"# section (\w+)$", line)
        if match:
            name = match.group(1)
            sections[name] = []
        elif line == "# end":
            ended = True
        elif name and not line.startswith("#"):
            sections[name].append(line.split("\t"))
    missing = [section for section in SECTIONS if section not in sections]
    if not ended:
        missing.append("end")
    return {name: rows[1:] for name, rows in sections.items()}, missing


def commands(path):
    """Split the timer's own constraints into each port's commands and the rest"""
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    ports = defaultdict(list)
    others = []
    for line in text.splitlines():
        line = re.sub(r"\s+", " ", line.strip())
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        target = re.search(r"\[get_ports \{([^}]+)\}\]$", line)
        if line.split()[0] in PORT_COMMANDS and target:
            ports[target.group(1)].append(line[:target.start()].strip())
        else:
            others.append(line)
    return {port: sorted(lines) for port, lines in ports.items()}, sorted(others)


def value(text):
    return None if text == "-" else float(text)


def check_case(case, tolerance, lines):
    label, sdc, original_path, written_path = case.split(",")
    failures = []
    inputs = [sdc, original_path, original_path + ".sdc", written_path, written_path + ".sdc"]
    missing = [path for path in inputs if not Path(path).exists()]
    if missing:
        return [f"{label}: missing {path}" for path in missing]

    sourced = [f"line {number}: {line.strip()}" for number, line in enumerate(Path(sdc).read_text().splitlines(), 1)
               if re.match(r"\s*source\b", line)]
    if sourced:
        failures.append(f"{label}: the written SDC sources a file, {sourced[0]}")

    original, original_missing = read_state(original_path)
    written, written_missing = read_state(written_path)
    for section in original_missing:
        failures.append(f"{label}: section {section} missing from {original_path}")
    for section in written_missing:
        failures.append(f"{label}: section {section} missing from {written_path}")
    if original_missing or written_missing:
        return failures

    # Clocks
    original_clocks = {row[0]: row for row in original["clocks"]}
    written_clocks = {row[0]: row for row in written["clocks"]}
    if not original_clocks:
        failures.append(f"{label}: the original constraints define no clock")
    for clock in sorted(set(original_clocks) | set(written_clocks)):
        if original_clocks.get(clock) != written_clocks.get(clock):
            failures.append(f"{label}: clock {clock} is {written_clocks.get(clock)} written, "
                            f"{original_clocks.get(clock)} originally")

    # Each port's constraints, and everything else the timer holds
    original_ports, original_others = commands(original_path + ".sdc")
    written_ports, written_others = commands(written_path + ".sdc")
    for port in sorted(set(original_ports) | set(written_ports)):
        before = original_ports.get(port, [])
        after = written_ports.get(port, [])
        if before != after:
            lost = [line for line in before if line not in after]
            added = [line for line in after if line not in before]
            failures.append(f"{label}: port {port} constraints differ, lost {lost[:2]}, added {added[:2]}")
    for line in sorted(set(original_others) ^ set(written_others)):
        side = "only originally" if line in original_others else "only written"
        failures.append(f"{label}: {side}: {line[:160]}")

    # Slack at every port
    original_slacks = {row[0]: row for row in original["ports"]}
    written_slacks = {row[0]: row for row in written["ports"]}
    if set(original_slacks) != set(written_slacks):
        failures.append(f"{label}: ports differ, {sorted(set(original_slacks) ^ set(written_slacks))[:5]}")
    worst_port = (0.0, "-")
    for port in sorted(set(original_slacks) & set(written_slacks)):
        for column, side in ((2, "max"), (3, "min")):
            before = value(original_slacks[port][column])
            after = value(written_slacks[port][column])
            if (before is None) != (after is None):
                failures.append(f"{label}: port {port} {side} slack is timed in only one of the two")
            elif before is not None:
                error = abs(after - before)
                worst_port = max(worst_port, (error, f"{port} {side}"))
                if error > tolerance:
                    failures.append(f"{label}: port {port} {side} slack {after:.3f} written, "
                                    f"{before:.3f} originally")

    # Worst slack of each path group
    original_groups = {(row[0], row[1]): float(row[2]) for row in original["groups"]}
    written_groups = {(row[0], row[1]): float(row[2]) for row in written["groups"]}
    if not any(check == "setup" for check, _ in original_groups) or \
            not any(check == "hold" for check, _ in original_groups):
        failures.append(f"{label}: the original run reports no setup or no hold group")
    for key in sorted(set(original_groups) | set(written_groups)):
        check, group = key
        before = original_groups.get(key)
        after = written_groups.get(key)
        if before is None or after is None:
            failures.append(f"{label}: {check} group {group} is reported in only one of the two")
            continue
        error = after - before
        lines.append(f"{label}\t{check}\t{group}\t{before:.3f}\t{after:.3f}\t{error:+.3f}")
        if abs(error) > tolerance:
            failures.append(f"{label}: {check} slack of group {group} {after:.3f} written, {before:.3f} originally")

    print(f"check sdc: {label}, {len(original_clocks)} clocks, {len(original_ports)} constrained ports, "
          f"{len(original_slacks)} ports timed, largest port slack difference {worst_port[0]:.3f} ps "
          f"({worst_port[1]}), {len(original_groups)} group slacks")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", required=True, help="LABEL,WRITTEN.sdc,ORIGINAL.tsv,WRITTEN.tsv")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    for case in args.case:
        failures += check_case(case, args.tolerance, lines)
    report = ["# Hand-off constraint check, written by scripts/check_handoff_sdc.py",
              "case\tcheck\tgroup\toriginal_ps\twritten_ps\tdifference_ps"] + lines
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(report + [f"FAIL {failure}" for failure in failures]) + "\n")
    print("\n".join(report))
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        print(f"check sdc: FAIL {len(failures)} findings, tolerance {args.tolerance} ps")
        sys.exit(1)
    print(f"check sdc: PASS, {len(args.case)} cases alike within {args.tolerance} ps")


if __name__ == "__main__":
    main()
