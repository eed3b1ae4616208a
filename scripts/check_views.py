#!/usr/bin/env python3
"""Timing views against flat timing of the routed block"""

import argparse
import csv
import re
import sys
from pathlib import Path


def fail(message):
    print(f"check views: {message}")
    sys.exit(1)


def write_wrapper(args):
    text = Path(args.netlist).read_text()
    module = re.search(rf"^module {re.escape(args.level)}\b.*?^\s*wire\b", text, re.S | re.M)
    if not module:
        fail(f"no module {args.level} in {args.netlist}")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", module.group(0), re.M)
    if not ports:
        fail(f"module {args.level} in {args.netlist} declares no port")
    lines = [f"// Written by scripts/check_views.py from {Path(args.netlist).name}",
             f"module {args.level}_view_check ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {args.level} u_view (\n    {connections});", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"check views: wrapper of {len(ports)} ports in {args.out}")


def read_ports(path):
    if not Path(path).exists():
        fail(f"missing port timing {path}")
    with open(path) as file:
        rows = list(csv.DictReader((line for line in file if not line.startswith("#")), delimiter="\t"))
    if not rows:
        fail(f"{path} holds no port")
    return {row["port"]: row for row in rows}


def value(text):
    return None if text == "-" else float(text)


def compare(args):
    tolerance = args.tolerance
    failures = []
    lines = []
    for pair in args.pair:
        label, flat_path, view_path = pair.split(",")
        flat = read_ports(flat_path)
        view = read_ports(view_path)
        if set(flat) != set(view):
            failures.append(f"{label}: ports differ, {sorted(set(flat) ^ set(view))[:5]}")
            continue
        worst = {}
        spread = {}
        for port, row in flat.items():
            group, direction = row["group"], row["direction"]
            for side in ("max", "min"):
                flat_ps = value(row[f"{side}_ps"])
                view_ps = value(view[port][f"{side}_ps"])
                if flat_ps is None and view_ps is None:
                    continue
                if flat_ps is None or view_ps is None:
                    failures.append(f"{label}: {port} {side} is timed in only one of flat and view")
                    continue
                error = view_ps - flat_ps
                if abs(error) > tolerance:
                    failures.append(f"{label}: {port} {side} {view_ps:.1f} ps in the view, "
                                    f"{flat_ps:.1f} ps flat, off by {error:+.1f} ps")
                key = (group, direction, side)
                spread[key] = max(spread.get(key, 0.0), abs(error))
                # The binding figure is the largest setup, hold or maximum
                # delay, and the smallest minimum delay.
                binding = flat_ps if direction == "input" or side == "max" else -flat_ps
                if key not in worst or binding > worst[key][0]:
                    worst[key] = (binding, port, flat_ps, view_ps)
        for group in sorted({row["group"] for row in flat.values()} - {key[0] for key in worst}):
            failures.append(f"{label}: no port of group {group} is timed")
        for key, (_, port, flat_ps, view_ps) in sorted(worst.items()):
            group, direction, side = key
            name = {("input", "max"): "setup", ("input", "min"): "hold",
                    ("output", "max"): "max delay", ("output", "min"): "min delay"}[(direction, side)]
            lines.append(f"{label}\t{group}\t{name}\t{port}\t{flat_ps:.1f}\t{view_ps:.1f}\t{spread[key]:.1f}")
        print(f"check views: {label} compared on {len(flat)} ports")
    report = ["# View check, written by scripts/check_views.py",
              "level_corner\tgroup\tcheck\tworst_port\tflat_ps\tview_ps\tlargest_error_ps"] + lines
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        fail(f"FAIL {len(failures)} findings, tolerance {tolerance} ps")
    print(f"check views: PASS, every port within {tolerance} ps")


def plant(args):
    text = Path(args.lib).read_text()
    pin = text.find(f'pin("{args.pin}")')
    if pin < 0:
        fail(f"no pin {args.pin} in {args.lib}")
    arc = text.find("timing_type : setup_rising;", pin)
    end = text.find("\n      }\n", arc)
    if arc < 0 or end < 0 or text.find("\n    }\n", pin) < arc:
        fail(f"pin {args.pin} has no setup arc in {args.lib}")

    def shifted(match):
        numbers = [f"{float(number) + args.shift:.2f}" for number in match.group(1).split(",")]
        return f'"{",".join(numbers)}"'

    block = re.sub(r'"([-0-9.,]+)"', shifted, text[arc:end])
    Path(args.out).write_text(text[:arc] + block + text[end:])
    print(f"check views: setup of {args.pin} shifted by {args.shift} ps in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a netlist holding the view alone")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--level", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="port timing of views against flat timing")
    check.add_argument("--pair", action="append", required=True, help="LABEL,FLAT.tsv,VIEW.tsv")
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--out", required=True)
    spoil = commands.add_parser("plant", help="a view with one setup arc shifted")
    spoil.add_argument("--lib", required=True)
    spoil.add_argument("--pin", required=True)
    spoil.add_argument("--shift", type=float, required=True)
    spoil.add_argument("--out", required=True)
    args = parser.parse_args()
    {"wrapper": write_wrapper, "compare": compare, "plant": plant}[args.command](args)


if __name__ == "__main__":
    main()
