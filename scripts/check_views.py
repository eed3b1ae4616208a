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
    if "case" not in rows[0]:
        fail(f"{path} has no case column")
    return {(row["case"], row["port"]): row for row in rows}


def value(text):
    return None if text == "-" else float(text)


CHECKS = {("input", "max"): "setup", ("input", "min"): "hold",
          ("output", "max"): "max delay", ("output", "min"): "min delay"}


def compare(args):
    tolerance = args.tolerance
    failures = []
    lines = []
    summary = []
    for pair in args.pair:
        label, flat_path, view_path = pair.split(",")
        flat = read_ports(flat_path)
        view = read_ports(view_path)
        if set(flat) != set(view):
            failures.append(f"{label}: ports differ, {sorted(set(flat) ^ set(view))[:5]}")
            continue
        cases = list(dict.fromkeys(case for case, _ in flat))
        worst = {}
        spread = {}
        largest = {}
        for (case, port), row in flat.items():
            group, direction = row["group"], row["direction"]
            for side in ("max", "min"):
                flat_ps = value(row[f"{side}_ps"])
                view_ps = value(view[(case, port)][f"{side}_ps"])
                if flat_ps is None and view_ps is None:
                    continue
                if flat_ps is None or view_ps is None:
                    failures.append(f"{label}: {case} {port} {side} is timed in only one of flat and view")
                    continue
                error = view_ps - flat_ps
                if abs(error) > tolerance:
                    failures.append(f"{label}: {case} {port} {side} {view_ps:.1f} ps in the view, "
                                    f"{flat_ps:.1f} ps flat, off by {error:+.1f} ps")
                key = (case, group, direction, side)
                spread[key] = max(spread.get(key, 0.0), abs(error))
                if abs(error) >= largest.get(case, (-1.0,))[0]:
                    largest[case] = (abs(error), error, port, CHECKS[(direction, side)])
                # The binding figure is the largest setup, hold or maximum
                # delay, and the smallest minimum delay.
                binding = flat_ps if direction == "input" or side == "max" else -flat_ps
                if key not in worst or binding > worst[key][0]:
                    worst[key] = (binding, port, flat_ps, view_ps)
        for case in cases:
            timed = {key[1] for key in worst if key[0] == case}
            for group in sorted({row["group"] for (row_case, _), row in flat.items() if row_case == case} - timed):
                failures.append(f"{label}: {case} no port of group {group} is timed")
        for key, (_, port, flat_ps, view_ps) in sorted(worst.items(), key=lambda item: (cases.index(item[0][0]), item[0])):
            case, group, direction, side = key
            lines.append(f"{label}\t{case}\t{group}\t{CHECKS[(direction, side)]}\t{port}\t{flat_ps:.1f}\t"
                         f"{view_ps:.1f}\t{spread[key]:.1f}")
        for case in cases:
            if case in largest:
                _, error, port, check = largest[case]
                summary.append(f"{label}\t{case}\t{error:+.1f}\t{port}\t{check}")
        print(f"check views: {label} compared on {len({port for _, port in flat})} ports in {len(cases)} cases")
    report = ["# View check, written by scripts/check_views.py",
              "level_corner\tcase\tgroup\tcheck\tworst_port\tflat_ps\tview_ps\tlargest_error_ps"] + lines
    report += ["", "# Largest difference of each case, view less flat",
               "level_corner\tcase\terror_ps\tport\tcheck"] + summary
    Path(args.out).write_text("\n".join(report + [f"FAIL {failure}" for failure in failures]) + "\n")
    print("\n".join(report))
    if failures:
        for failure in failures[:100]:
            print(f"FAIL {failure}")
        fail(f"FAIL {len(failures)} findings, tolerance {tolerance} ps")
    print(f"check views: PASS, every port within {tolerance} ps in every case")


def plant(args):
    text = Path(args.lib).read_text()
    pin = text.find(f'pin("{args.pin}")')
    if pin < 0:
        fail(f"no pin {args.pin} in {args.lib}")
    pin_end = text.find("\n    }\n", pin)
    if args.arc == "setup":
        arc = text.find("timing_type : setup_rising;", pin)
        end = text.find("\n      }\n", arc)
        if arc < 0 or end < 0 or pin_end < arc:
            fail(f"pin {args.pin} has no setup arc in {args.lib}")
        spans = [(arc, end)]
    else:
        spans = [(match.start() + pin, text.find("\n        }\n", match.start() + pin))
                 for match in re.finditer(r"cell_(rise|fall)\(", text[pin:pin_end])]
        if not spans:
            fail(f"pin {args.pin} has no delay table in {args.lib}")

    def shifted(match):
        numbers = [float(number) for number in match.group(1).split(",")]
        first = len(numbers) - 1 if args.last_column else 0
        numbers[first:] = [number + args.shift for number in numbers[first:]]
        return f'"{",".join(f"{number:.2f}" for number in numbers)}"'

    for start, end in reversed(spans):
        block = re.sub(r'"([-0-9.,]+)"', shifted, text[start:end])
        text = text[:start] + block + text[end:]
    Path(args.out).write_text(text)
    where = "the largest load of the delay tables" if args.last_column else f"the {args.arc} arc"
    print(f"check views: {where} of {args.pin} shifted by {args.shift} ps in {args.out}")


def table_ends(args):
    """Slew and load ends of each port's own tables"""
    text = Path(args.lib).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d) : (\w+);", match.group(2)))
        indices = {number: [float(item) for item in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\("([^"]+)"\)', match.group(2))}
        templates[match.group(1)] = (variables, indices)
    if not templates:
        fail(f"no table template in {args.lib}")

    slews = {}
    loads = {}
    capacitance = {}
    pin = related = None
    table = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\) \{$', stripped)
        if match:
            pin, related = match.group(1), None
            continue
        match = re.match(r"capacitance : ([0-9.eE+-]+);", stripped)
        if match and pin and table is None:
            capacitance.setdefault(pin, float(match.group(1)))
        match = re.match(r'related_pin : "([^"]+)";', stripped)
        if match:
            related = match.group(1)
        match = re.match(r"\w+\((\w+)\) \{$", stripped)
        if match and match.group(1) in templates and pin:
            variables, indices = templates[match.group(1)]
            table = (variables, dict(indices))
            continue
        if table is not None:
            match = re.match(r'index_(\d)\("([^"]+)"\);', stripped)
            if match:
                table[1][match.group(1)] = [float(item) for item in match.group(2).split(",")]
            elif stripped == "}":
                for number, variable in table[0].items():
                    axis = table[1].get(number)
                    if not axis:
                        continue
                    if variable == "constrained_pin_transition":
                        slews.setdefault(pin, []).append(axis)
                    elif variable in ("related_pin_transition", "input_net_transition"):
                        slews.setdefault(related or pin, []).append(axis)
                    elif variable == "total_output_net_capacitance":
                        loads.setdefault(pin, []).append(axis)
                table = None
    if not slews or not loads:
        fail(f"no slew or no load axis in {args.lib}")

    # Take the ends that every table of the port holds, so none is read beyond
    # its range. A load counts beyond the view's own pin capacitance.
    rows = []
    widest = {"slew": 0.0, "load": 0.0}
    for kind, axes_of in (("slew", slews), ("load", loads)):
        for port, axes in sorted(axes_of.items()):
            low = max(axis[0] for axis in axes)
            high = min(axis[-1] for axis in axes)
            widest[kind] = max(widest[kind], max(axis[-1] for axis in axes) - high)
            if kind == "load":
                low = max(0.0, low - capacitance.get(port, 0.0))
                high = high - capacitance.get(port, 0.0)
            rows.append(f"{port}\t{kind}\t{low:.4f}\t{high:.4f}\t{len(axes)}")
    Path(args.out).write_text("# Table ends of each port, written by scripts/check_views.py from "
                              f"{Path(args.lib).name}\nport\tkind\tlow\thigh\ttables\n" + "\n".join(rows) + "\n")
    print(f"check views: ends of {len(slews)} slews and {len(loads)} loads in {args.out}; "
          f"the largest ends lie up to {widest['slew']:.1f} ps and {widest['load']:.2f} fF beyond those taken")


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
    spoil = commands.add_parser("plant", help="a view with one arc shifted")
    spoil.add_argument("--lib", required=True)
    spoil.add_argument("--pin", required=True)
    spoil.add_argument("--arc", choices=("setup", "delay"), default="setup")
    spoil.add_argument("--last-column", action="store_true", help="shift only the largest load")
    spoil.add_argument("--shift", type=float, required=True)
    spoil.add_argument("--out", required=True)
    ends = commands.add_parser("ends", help="the slew and load ends of each port's tables")
    ends.add_argument("--lib", required=True)
    ends.add_argument("--out", required=True)
    args = parser.parse_args()
    {"wrapper": write_wrapper, "compare": compare, "plant": plant, "ends": table_ends}[args.command](args)


if __name__ == "__main__":
    main()
