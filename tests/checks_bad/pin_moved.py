#!/usr/bin/env python3
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("pins")
parser.add_argument("out_pins")
parser.add_argument("name")
parser.add_argument("--um", type=float, default=0.1, help="move along the pin's edge")
arguments = parser.parse_args()

# Deliberate test bug: one pin of the list is moved along its edge, as a list
# kept by hand after a pin change would have it.

with open(arguments.pins, newline="") as handle:
    rows = list(csv.DictReader(handle))
moved = 0
for row in rows:
    if row["name"] == arguments.name:
        axis = "x_um" if row["edge"] in ("N", "S") else "y_um"
        row[axis] = f"{float(row[axis]) + arguments.um:.3f}"
        moved += 1

if moved == 0:
    sys.exit(f"no pin {arguments.name} in {arguments.pins}")
with open(arguments.out_pins, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"{moved} shapes of {arguments.name} moved by {arguments.um} um")
