#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("out_model")
damage = parser.add_mutually_exclusive_group(required=True)
damage.add_argument("--empty", action="store_true", help="write an empty file")
damage.add_argument("--cell", help="rename the cell iqc to this name")
damage.add_argument("--drop-pin", help="leave out the pin group of this name")
arguments = parser.parse_args()

# Deliberate test bug: a model that is empty, names another cell, or lacks a pin.

text = open(arguments.model).read()
if arguments.empty:
    text = ""
elif arguments.cell:
    text, count = re.subn(r'cell \("iqc"\)', f'cell ("{arguments.cell}")', text)
    if count != 1:
        sys.exit(f"no cell iqc in {arguments.model}")
else:
    lines = text.split("\n")
    start = next((number for number, line in enumerate(lines)
                  if re.match(rf'\s*pin\("{re.escape(arguments.drop_pin)}"\)', line)), None)
    if start is None:
        sys.exit(f"no pin {arguments.drop_pin} in {arguments.model}")
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    text = "\n".join(lines[:start] + lines[end + 1:])
open(arguments.out_model, "w").write(text)
