#!/usr/bin/env python3
"""Short excerpt of sign-off runs for the run records.

For each sign-off folder given (build/signoff/NAME), prints the status of
every check with its item count, the slack, IR and port register items of the
runs named under --detail, and the verdict, from the run's report.json.
Fails on a folder without one.
"""
import argparse
import json
import sys
from pathlib import Path

ITEMS = ("setup/", "hold/", "port_skew/func/SS/core_clk", "drop/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders")
    parser.add_argument("--title", required=True, help="first line: what ran, where")
    parser.add_argument("--detail", nargs="*", default=[], help="runs whose slack, port register and IR items are given")
    options = parser.parse_args()
    print(options.title)
    for folder in options.runs:
        path = folder / "report.json"
        if not path.is_file():
            sys.exit(f"signoff excerpt: {path} not found")
        report = json.loads(path.read_text())
        print(f"\n== {report['name']}")
        passed = 0
        skipped = []
        for name, check in report["checks"].items():
            items = check.get("items", [])
            good = sum(item["status"] == "pass" for item in items)
            status = check["status"].upper().replace("NA", "N/A")
            passed += check["status"] == "pass"
            if check["status"] not in ("pass", "fail", "error"):
                skipped.append(name)
            print(f"{status:5} {name:12} {good} of {len(items)} items passed")
            for item in items:
                if report["name"] in options.detail and item["name"].startswith(ITEMS) \
                        and name in ("slack", "clocks", "ir"):
                    print(f"        {item['name']}: {item['text'][:150]}")
        print(f"verdict {report['verdict']} {report['name']}: {passed} checks passed"
              + (f"; not applicable: {', '.join(skipped)}" if skipped else ""))


if __name__ == "__main__":
    main()
