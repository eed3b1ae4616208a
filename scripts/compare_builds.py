#!/usr/bin/env python3
"""Compare the finished layouts of two build folders.

For each level named, the DEF and netlist must be equal byte for byte, and
the GDS record for record. The GDS writer stamps the library and each
structure with the time of writing, so only those dates are left out. A file
missing on either side, or a GDS that can't be read, fails.
"""
import argparse
import sys
from pathlib import Path

# GDSII record types whose body holds only dates
DATED = {0x01, 0x05}


def gds_records(path):
    data = path.read_bytes()
    records = []
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"record at byte {position} of length {length}")
        kind = data[position + 2]
        body = data[position + 4:position + length]
        records.append((kind, b"" if kind in DATED else body))
        position += length
        if kind == 0x04:
            break
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=Path)
    parser.add_argument("reference", type=Path)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    failures = 0
    for level in args.levels:
        for name in ("final.def", "final.v", "final.gds"):
            ours, theirs = args.build / level / name, args.reference / level / name
            if not ours.is_file() or not theirs.is_file():
                print(f"compare builds: FAIL {level}/{name} missing")
                failures += 1
                continue
            try:
                same = (gds_records(ours) == gds_records(theirs)) if name.endswith(".gds") \
                    else ours.read_bytes() == theirs.read_bytes()
            except ValueError as error:
                print(f"compare builds: FAIL {level}/{name} unreadable: {error}")
                failures += 1
                continue
            print(f"compare builds: {'same' if same else 'FAIL differs'} {level}/{name}")
            failures += not same
    print(f"compare builds: {failures} of {3 * len(args.levels)} files differ or are missing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
