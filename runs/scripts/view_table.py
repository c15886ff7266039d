#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^(\S+) (setup|hold|clock to output) \((rise|fall)\)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)")
VERDICT = re.compile(r"\[INFO FLW-1053\] (\S+) matches the block within ([0-9.]+) ps on (\d+) arcs")

parser = argparse.ArgumentParser()
parser.add_argument("logs", help="the build's flow/logs/asap7/iqc/base folder")
arguments = parser.parse_args()

logs = sorted(pathlib.Path(arguments.logs).glob("7_view_compare_*.log"))
if not logs:
    sys.exit(f"no comparison logs in {arguments.logs}")

# MODELS
print("=========================  =====  ================================================  ==========")
print("model                      arcs   largest difference (arc)                          verdict")
print("=========================  =====  ================================================  ==========")
for log in logs:
    text = log.read_text(errors="replace")
    rows = [match.groups() for match in map(ROW.match, text.splitlines()) if match]
    verdict = VERDICT.search(text)
    if not rows or not verdict or int(verdict.group(3)) != len(rows):
        sys.exit(f"{log.name}: no verdict, or rows and verdict disagree")
    worst = max(rows, key=lambda row: abs(float(row[7])))
    arc = f"{float(worst[7]):+.2f} ps ({worst[0]} {worst[1]}, {worst[2]})"
    print(f"{'``' + verdict.group(1) + '``':25s}  {len(rows):5d}  {arc:48s}  within {verdict.group(2)}")
print("=========================  =====  ================================================  ==========")
