#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("out_model")
parser.add_argument("pin")
parser.add_argument("--ps", type=float, default=10.0, help="shift of the pin's setup arc")
arguments = parser.parse_args()

# Deliberate test bug: the setup arc of one pin is moved, as a stale or
# hand-edited model would have it.

lines = open(arguments.model).read().split("\n")
pin = None
timing_type = None
edited = 0
for number, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.search(r"timing_type : (\w+);", line)
    if match:
        timing_type = match.group(1)
    match = re.match(r'(\s*values\(")([-0-9.]+)("\);)$', line)
    if match and pin == arguments.pin and timing_type == "setup_rising":
        lines[number] = f"{match.group(1)}{float(match.group(2)) + arguments.ps:.5f}{match.group(3)}"
        edited += 1

if edited == 0:
    sys.exit(f"no setup arc of {arguments.pin} in {arguments.model}")
open(arguments.out_model, "w").write("\n".join(lines))
print(f"{edited} values of the setup arc of {arguments.pin} moved by {arguments.ps} ps")
