#!/usr/bin/env python3
# Flat timing summary

import argparse
import re
import sys
from pathlib import Path

SUMMARY_KEYS = ["corner", "clocks", "top_netlist", "top_parasitics", "lanes", "sinks", "unannotated_drivers",
                "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
NUMERIC_KEYS = SUMMARY_KEYS[4:]
SECTIONS = ["inputs", "setup", "setup paths", "hold", "hold paths", "enables", "clock latency"]
SHIFT_SECTIONS = [name for name in SECTIONS if name != "enables"]


class InputError(Exception):
    pass


def read_summary(path, corner):
    if not path.is_file():
        raise InputError(f"{path} not found")
    summary = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (\S+)", line)
        if not match or match.group(1) not in SUMMARY_KEYS:
            raise InputError(f"{path}: unparsed line: {line}")
        summary[match.group(1)] = match.group(2)
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    if summary["corner"] != corner:
        raise InputError(f"{path} is of corner {summary['corner']}, not {corner}")
    for key in NUMERIC_KEYS:
        try:
            summary[key] = float(summary[key])
        except ValueError:
            raise InputError(f"{path}: {key} is not a number: {summary[key]}")
    return summary


# Split the report into its sections, which must all be there and not empty
def read_sections(path, wanted=SECTIONS):
    if not path.is_file():
        raise InputError(f"{path} not found")
    sections = {}
    name = None
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"== (.+)", line)
        if match:
            name = match.group(1)
            if name not in wanted or name in sections:
                raise InputError(f"{path}: unexpected section {name}")
            sections[name] = []
        elif name is None:
            if line.strip():
                raise InputError(f"{path}: unparsed line before the first section: {line}")
        else:
            sections[name].append(line)
    for name in wanted:
        if name not in sections or not any(line.strip() for line in sections[name]):
            raise InputError(f"{path}: section {name} is missing or empty")
    return sections


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold slack at SS and FF")
    parser.add_argument("--ss", type=Path, required=True, help="folder of the flat run at SS")
    parser.add_argument("--ff", type=Path, required=True, help="folder of the flat run at FF")
    parser.add_argument("--out", type=Path, required=True, help="report to write")
    parser.add_argument("--shift-ss", type=Path, help="folder of the flat run in shift mode at SS")
    parser.add_argument("--shift-ff", type=Path, help="folder of the flat run in shift mode at FF")
    options = parser.parse_args()
    if (options.shift_ss is None) != (options.shift_ff is None):
        print("flat timing: give the shift mode's runs at both corners or at neither")
        return 2

    # Read both corners, and the shift mode's where given
    runs = {}
    folders = [("SS", "SS", options.ss, SECTIONS), ("FF", "FF", options.ff, SECTIONS)]
    if options.shift_ss:
        folders += [("SS shift", "SS", options.shift_ss, SHIFT_SECTIONS),
                    ("FF shift", "FF", options.shift_ff, SHIFT_SECTIONS)]
    try:
        for label, corner, folder, wanted in folders:
            print(f"flat timing: reading {folder}")
            runs[label] = (read_summary(folder / "summary.txt", corner),
                           read_sections(folder / "timing.rpt", wanted))
    except InputError as error:
        print(f"flat timing: {error}")
        return 2

    # Write the report
    lines = ["Flat timing of rxbuf with its lanes", ""]
    width = max([8] + [len(label) + 2 for label in runs])
    lines.append(f"{'corner':{width}}{'clocks':12}{'setup WNS':>12}{'setup TNS':>14}{'hold WNS':>12}{'hold TNS':>14}")
    for corner, (summary, _) in runs.items():
        lines.append(f"{corner:{width}}{summary['clocks']:12}{summary['setup_wns_ps']:12.1f}{summary['setup_tns_ps']:14.1f}"
                     f"{summary['hold_wns_ps']:12.1f}{summary['hold_tns_ps']:14.1f}")
    lines.append("Slack in ps.")
    sections = [("SS", ["inputs", "setup", "setup paths", "enables"]),
                ("FF", ["inputs", "hold", "hold paths", "enables"])]
    if options.shift_ss:
        sections += [("SS shift", ["inputs", "setup", "setup paths"]), ("FF shift", ["inputs", "hold", "hold paths"])]
    for corner, wanted in sections:
        for name in wanted:
            lines += ["", f"== {corner} {name}"] + runs[corner][1][name]
    options.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:2 + len(runs) + 2]))
    print(f"flat timing: wrote {options.out}")

    # Fail on negative slack at either corner
    failed = False
    for corner, (summary, _) in runs.items():
        for side in ("setup", "hold"):
            wns = summary[f"{side}_wns_ps"]
            if wns < 0:
                failed = True
                print(f"flat timing: FAIL {side} at {corner}, worst slack {wns:.1f} ps, "
                      f"total {summary[f'{side}_tns_ps']:.1f} ps")
    if failed:
        return 1
    print(f"flat timing: setup and hold met at SS and FF{' in both modes' if options.shift_ss else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
