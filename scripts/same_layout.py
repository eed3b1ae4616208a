#!/usr/bin/env python3
"""Check that two sign-off runs judged the same layout files.

Reads each run's report.json and compares the recorded digest of every
named input. Both runs must have passed and must name each input. A missing
report, a missing input or a differing digest fails.
"""
import argparse
import json
import sys
from pathlib import Path


def read_report(path):
    if not path.is_file():
        sys.exit(f"same layout: FAIL {path} not found")
    try:
        report = json.loads(path.read_text())
        return report["verdict"], report["inputs"]
    except (ValueError, KeyError) as error:
        sys.exit(f"same layout: FAIL {path} cannot be read: {error}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--run", type=Path, required=True, help="report.json of the run under check")
parser.add_argument("--reference", type=Path, required=True, help="report.json of the earlier run")
parser.add_argument("--inputs", nargs="+", required=True, help="input paths as the reports name them")
options = parser.parse_args()

run_verdict, run_inputs = read_report(options.run)
reference_verdict, reference_inputs = read_report(options.reference)
failures = []
for name, verdict in ((options.run, run_verdict), (options.reference, reference_verdict)):
    if verdict != "PASS":
        failures.append(f"{name} says {verdict}")
for path in options.inputs:
    run_digest = run_inputs.get(path)
    reference_digest = reference_inputs.get(path)
    if run_digest is None or reference_digest is None:
        failures.append(f"{path} is not an input of both runs")
    elif run_digest != reference_digest:
        failures.append(f"{path} differs: {run_digest[:12]} against {reference_digest[:12]}")
    else:
        print(f"same layout: ok   {path} {run_digest[:12]}")
for failure in failures:
    print(f"same layout: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"same layout: {options.run} and {options.reference} judged the same {len(options.inputs)} files")
