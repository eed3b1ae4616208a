#!/usr/bin/env python3
# Cell models for gate-level simulation

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--flavors", default="R L SL")
parser.add_argument("--clock-to-output", default="0.01",
                    help="delay of every flop output, in the models' time unit")
parser.add_argument("models", nargs="+", type=pathlib.Path)
arguments = parser.parse_args()

# Read the kit's models of one threshold voltage
text = ""
for path in arguments.models:
    if not path.is_file():
        sys.exit(f"cell models: {path} not found")
    text += path.read_text() + "\n"
module_count = len(re.findall(r"^module\s", text, re.M))
if module_count == 0:
    sys.exit("cell models: no module in the kit's files")

# Delay each flop output
# Every other cell stays at zero delay. A flop clocked from a deeper branch of
# a clock tree or gate then still samples the data from before the edge.
def delay_flop(match):
    body = match.group(0)
    if "altos_dff" not in body:
        return body
    return re.sub(r"^(\s*)buf\s*\((QN?)\s*,",
                  rf"\1buf #({arguments.clock_to_output}) (\2,", body, flags=re.M)

text = re.sub(r"^module\s.*?^endmodule", delay_flop, text, flags=re.M | re.S)
delayed = len(re.findall(r"buf #\(", text))

# Write one copy for each threshold voltage
arguments.out.mkdir(parents=True, exist_ok=True)
for flavor in arguments.flavors.split():
    copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
    (arguments.out / f"cells_{flavor}.v").write_text(copy)
print(f"cell models: {module_count} cells, {delayed} flop outputs delayed, "
      f"flavors {arguments.flavors}")
