#!/usr/bin/env python3
"""Black box parameters in a synthesized netlist.

The layout and timing tools read no parameter on an instance, so a netlist
whose hardened blocks are given parameters can't be laid out. A hardened block
is built at one set of values, and each value given to one of its instances
must be that value. The script checks this and writes the netlist back without
the parameters; a value that differs, or one it can't read, stops it with the
instance named.
"""
import argparse
import re
import sys
from pathlib import Path

BASES = {"h": 16, "d": 10, "b": 2, "o": 8}


def literal(text):
    match = re.fullmatch(r"(?:\d+)?'s?([hdbo])([0-9a-fA-F_]+)|(\d+)", text.strip())
    if not match:
        return None
    if match.group(3):
        return int(match.group(3))
    return int(match.group(2).replace("_", ""), BASES[match.group(1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--box", action="append", default=[], required=True,
                        help="a hardened block's module")
    parser.add_argument("--built", action="append", default=[],
                        help="NAME=VALUE, a parameter value at which the blocks are built")
    args = parser.parse_args()

    built = {}
    for pair in args.built:
        name, value = pair.split("=", 1)
        built[name] = int(value)

    text = args.netlist.read_text()
    errors = []
    stripped = 0

    # Check each instance's values, then drop them
    def strip(match):
        nonlocal stripped
        box, values, instance = match.group(1), match.group(2), match.group(3)
        for name, value in re.findall(r"\.(\w+)\(([^()]*)\)", values):
            number = literal(value)
            if number is None:
                errors.append(f"{instance} ({box}): {name} = {value}, a value that can't be read")
            elif built.get(name) != number:
                at = built.get(name, "its default, which no --built names")
                errors.append(f"{instance} ({box}): {name} = {number}, and {box} is built at {at}")
        stripped += 1
        return f"{box} {instance} ("

    boxes = "|".join(re.escape(box) for box in args.box)
    text = re.sub(rf"\b({boxes}) #\((.*?)\) (\S+) \(", strip, text)
    if errors:
        for error in errors:
            print(f"box parameters: FAIL {error}")
        return 1
    if stripped:
        args.netlist.write_text(text)
    print(f"box parameters: {stripped} instances of {', '.join(args.box)} at their built values, "
          f"parameters taken off {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
