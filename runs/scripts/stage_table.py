#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PATTERN = re.compile(r"Elapsed time: ([0-9:.]+)\[h:\]min:sec\. CPU time: user ([0-9.]+) sys ([0-9.]+) "
                     r"\((\d+)%\)\. Peak memory: (\d+)KB\.")


def seconds(text):
    value = 0.0
    for part in text.split(":"):
        value = value * 60 + float(part)
    return value


parser = argparse.ArgumentParser()
parser.add_argument("logs", help="the build's flow/logs/asap7/iqc/base folder")
arguments = parser.parse_args()

folder = pathlib.Path(arguments.logs)
rows = []
previous = None
for log in sorted(folder.glob("[1-6]_*.log"), key=lambda path: path.stat().st_mtime):
    found = PATTERN.findall(log.read_text(errors="replace"))
    if found:
        total = sum(seconds(match[0]) for match in found)
        peak = max(int(match[4]) for match in found) / 1024 / 1024
        rows.append((log.stem, total, peak, ""))
    # The project's own steps print no time line: timed from their logs'
    # dates, marked ~, with no peak memory.
    elif previous is not None:
        rows.append((log.stem, log.stat().st_mtime - previous.stat().st_mtime, None, "~"))
    previous = log
if not rows:
    sys.exit(f"no step times in {folder}")



def clock(value):
    return f"{int(value // 3600)}:{int(value % 3600 // 60):02d}:{int(value % 60):02d}"


print(f"{'step':28s} {'time':>9s} {'peak GiB':>9s}")
for name, total, peak, mark in rows:
    memory = "-" if peak is None else f"{peak:.1f}"
    print(f"{name:28s} {mark:1s}{clock(total):>8s} {memory:>9s}")
print(f"{'total':28s} {clock(sum(row[1] for row in rows)):>9s} {max(row[2] or 0 for row in rows):9.1f}")
