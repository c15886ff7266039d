#!/usr/bin/env python3
"""Summarize a detailed router violation report (the flow's 5_route_drc.rpt
and the per-pass reports that DETAILED_ROUTE_ARGS asks for).

    python3 scripts/drc_summary.py REPORT [--bin UM] [--tiles N]

Prints the count by violation type and layer, the count in columns of BIN um
across the die (default 20), and the N tiles of 5 x 5 um with most
violations. Any line that it cannot read stops it with an error, and so does
a report with no violation in it that is not empty.
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type:\s*(.+?)\s*$")
BBOX = re.compile(r"^\s*bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*"
                  r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)\s*$")
KNOWN = re.compile(r"^\s*(srcs:|congestion information:|comment:)")


def parse(path):
    violations = []
    current = None
    lines = 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            lines += 1
            match = TYPE.match(line)
            if match:
                current = match.group(1)
                continue
            match = BBOX.match(line)
            if match:
                if current is None:
                    raise SystemExit(f"{path}:{number}: bbox before any violation type")
                x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
                violations.append((current, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                continue
            if KNOWN.match(line):
                continue
            raise SystemExit(f"{path}:{number}: unread line: {line.rstrip()}")
    if lines and not violations:
        raise SystemExit(f"{path}: {lines} lines and no violation read")
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--tiles", type=int, default=10)
    args = parser.parse_args()

    violations = parse(args.report)
    print(f"{len(violations)} violations in {args.report}")
    if not violations:
        return

    by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in violations)
    print("\nby type and layer:")
    for (kind, layer), count in by_kind.most_common():
        print(f"  {count:7d}  {layer:5s} {kind}")

    columns = collections.Counter(int(x // args.bin) for _, _, x, _ in violations)
    print(f"\nby column of {args.bin:g} um:")
    for column in sorted(columns):
        x0 = column * args.bin
        print(f"  x {x0:6.1f} to {x0 + args.bin:6.1f}  {columns[column]:7d}")

    tiles = collections.Counter((int(x // 5), int(y // 5)) for _, _, x, y in violations)
    print(f"\n{args.tiles} tiles of 5 x 5 um with most violations:")
    for (tx, ty), count in tiles.most_common(args.tiles):
        print(f"  x {tx * 5:6.1f} y {ty * 5:6.1f}  {count:6d}")


if __name__ == "__main__":
    main()
