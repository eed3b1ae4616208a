#!/usr/bin/env python3
"""Port-net delay in the setup tables of a view"""

import argparse
import re
from pathlib import Path


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d) : (\w+);", match.group(2)))
        indices = {n: [float(x) for x in v.split(",")] for n, v in re.findall(r'index_(\d)\("([^"]+)"\)', match.group(2))}
        found[match.group(1)] = (variables, indices)
    return found


def setup_slews(text):
    """Constrained slews of every input's setup tables"""
    slews = set()
    table = templates(text)
    for match in re.finditer(r"timing_type : setup_rising;\s*(rise|fall)_constraint\((\w+)\)", text):
        variables, indices = table[match.group(2)]
        for number, variable in variables.items():
            if variable == "constrained_pin_transition":
                slews.update(indices[number])
    return sorted(slews)


def patch(args):
    text = Path(args.lib).read_text()
    table = templates(text)
    wire = {}
    for line in Path(args.wires).read_text().splitlines():
        port, rf, slew, delay = line.split("\t")
        wire[(port, rf, round(float(slew), 3))] = float(delay)
    out = []
    position = 0
    changed = 0
    largest = (0.0, "")
    for pin in re.finditer(r'pin\("([^"]+)"\) \{\n      direction : input;', text):
        name = pin.group(1)
        end = text.find('\n    }\n', pin.start())
        block = text[pin.start():end]
        for arc in re.finditer(r"timing_type : setup_rising;(.*?)\n      \}", block, re.S):
            for group in re.finditer(r"(rise|fall)_constraint\((\w+)\) \{\s*values\((.*?)\);", arc.group(1), re.S):
                rf, template = group.group(1), group.group(2)
                variables, indices = table[template]
                number = next((n for n, v in variables.items() if v == "constrained_pin_transition"), None)
                if number is None or (name, rf, 0.0) not in wire:
                    continue
                axis = indices[number]
                deltas = [wire[(name, rf, round(s, 3))] - wire[(name, rf, 0.0)] for s in axis]
                rows = re.findall(r'"([^"]+)"', group.group(3))
                new_rows = []
                for row in rows:
                    values = [float(x) for x in row.split(",")]
                    if number == "2":
                        values = [v + d for v, d in zip(values, deltas)]
                    else:
                        values = [v + deltas[len(new_rows)] for v in values]
                    new_rows.append(",".join(f"{v:.2f}".rstrip("0").rstrip(".") for v in values))
                start = pin.start() + arc.start(1) + group.start(3)
                stop = pin.start() + arc.start(1) + group.end(3)
                out.append((start, stop, ",\\\n ".join(f'"{r}"' for r in new_rows)))
                changed += 1
                if max(deltas) > largest[0]:
                    largest = (max(deltas), f"{name} {rf}")
    for start, stop, new in sorted(out, reverse=True):
        text = text[:start] + new + text[stop:]
    Path(args.out).write_text(text)
    print(f"patch setup: {changed} tables, largest correction {largest[0]:.2f} ps at {largest[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    slews = sub.add_parser("slews")
    slews.add_argument("--lib", required=True)
    fix = sub.add_parser("patch")
    fix.add_argument("--lib", required=True)
    fix.add_argument("--wires", required=True)
    fix.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "slews":
        print(" ".join(f"{s:g}" for s in setup_slews(Path(args.lib).read_text())))
    else:
        patch(args)


if __name__ == "__main__":
    main()
