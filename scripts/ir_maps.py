#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib

import numpy

SUPPLY = 0.7           # V, every power rail
LIMIT_PCT = 2.4        # at the peak workload, 3% at 1.25 times it
WIDTH = 1200           # pixels
SPREAD_UM = 30.0       # at least half the widest spacing between nodes
SCALE_ROWS = 24        # pixels under the map for the colour scale

# Column names, lower case with units and spaces removed, as they may appear
X_NAMES = {"x", "x_location", "xlocation", "x_um"}
Y_NAMES = {"y", "y_location", "ylocation", "y_um"}
SEGMENT_NAMES = {"x0": 0, "y0": 1, "x1": 2, "y1": 3}
VOLTAGE_NAMES = {"voltage", "v", "voltage_v"}
LABEL_NAMES = ("instance", "terminal", "layer")
UNITS = {"": 1.0, "um": 1.0, "v": 1.0, "mv": 1e-3}

# One sign-off source: layer and box in database units
SOURCE = re.compile(r' \[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
SOURCES = re.compile(r'set ::so::sources \[list((?:' + SOURCE.pattern + r')*)\]')


class Failure(Exception):
    pass


def column(name):
    text = name.strip().lower()
    unit = ""
    match = re.fullmatch(r"(.*?)\s*[\(\[]\s*(\w+)\s*[\)\]]", text)
    if match:
        text, unit = match.group(1), match.group(2)
    if unit not in UNITS:
        raise Failure(f"unknown unit {unit} in column {name!r}")
    return re.sub(r"\s+", "_", text), UNITS[unit]


def read_rail(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise Failure(f"{path} is empty")
        names = [column(name) for name in header]

        voltage = [index for index, (name, _) in enumerate(names) if name in VOLTAGE_NAMES]
        x = [index for index, (name, _) in enumerate(names) if name in X_NAMES]
        y = [index for index, (name, _) in enumerate(names) if name in Y_NAMES]
        ends = {SEGMENT_NAMES[name]: index for index, (name, _) in enumerate(names) if name in SEGMENT_NAMES}
        if len(voltage) != 1 or not ((len(x) == 1 and len(y) == 1) or len(ends) == 4):
            raise Failure(f"{path}: unknown header {','.join(header)}; expected one voltage column "
                          f"and x, y (or x0, y0, x1, y1)")
        voltage = voltage[0]
        labels = [[index for index, (name, _) in enumerate(names) if name == label] for label in LABEL_NAMES]

        points = []
        texts = []
        for number, row in enumerate(rows, 2):
            if not row or all(not field.strip() for field in row):
                continue
            if len(row) != len(header):
                raise Failure(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
            try:
                values = {index: float(row[index]) * names[index][1]
                          for index in set([voltage] + x + y + list(ends.values()))}
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {','.join(row)[:80]}")
            if x:
                points.append((values[x[0]], values[y[0]], values[voltage]))
            else:
                points.append(((values[ends[0]] + values[ends[2]]) / 2,
                               (values[ends[1]] + values[ends[3]]) / 2, values[voltage]))
            texts.append(tuple(row[found[0]].strip() if found else "" for found in labels))
    if not points:
        raise Failure(f"{path} has no rows")
    return numpy.array(points), texts


def read_die(path):
    units = None
    corners = None
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                if re.match(r"\s*DIEAREA\b", line):
                    corners = [(int(a), int(b)) for a, b in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    break
                if re.match(r"\s*(COMPONENTS|NETS|PINS)\b", line):
                    break
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not units or not corners or len(corners) < 2:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA line before the components")
    xs = [corner[0] / units for corner in corners]
    ys = [corner[1] / units for corner in corners]
    return units, (min(xs), min(ys), max(xs), max(ys))


def read_sources(path, units, frame):
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    lines = [line for line in text.splitlines() if line.startswith("set ::so::sources ")]
    if len(lines) != 1:
        raise Failure(f"{path}: {len(lines)} lines set ::so::sources, expected one")
    if not SOURCES.fullmatch(lines[0]):
        raise Failure(f"{path}: sources not understood: {lines[0][:80]}")
    sources = [(layer, *(int(value) / units for value in box)) for layer, *box in SOURCE.findall(lines[0])]
    if not sources:
        raise Failure(f"{path}: no bump sources, so the rail was fed over its pins")
    left, bottom, right, top = frame
    for layer, x0, y0, x1, y1 in sources:
        if not (left <= (x0 + x1) / 2 <= right and bottom <= (y0 + y1) / 2 <= top):
            raise Failure(f"{path}: source {layer} {x0:.3f} {y0:.3f} lies outside the die")
    return sources


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(rows, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def colour(share):
    stops = numpy.array([0.0, 0.33, 0.66, 1.0])
    colours = numpy.array([[40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 30, 30]])
    return numpy.stack([numpy.interp(share, stops, colours[:, channel]) for channel in range(3)], axis=-1)


def draw(path, points, drops, limit, frame, sources=None):
    left, bottom, right, top = frame
    span_x = max(right - left, 1e-9)
    span_y = max(top - bottom, 1e-9)
    height = max(int(WIDTH * span_y / span_x), 8)
    columns = numpy.clip(((points[:, 0] - left) / span_x * (WIDTH - 1)).astype(int), 0, WIDTH - 1)
    rows = numpy.clip(((top - points[:, 1]) / span_y * (height - 1)).astype(int), 0, height - 1)

    # Worst drop per pixel, spread into empty pixels up to SPREAD_UM from a node
    grid = numpy.full((height, WIDTH), numpy.nan)
    order = numpy.argsort(drops)
    grid[rows[order], columns[order]] = drops[order]
    for _ in range(int(SPREAD_UM / span_x * WIDTH)):
        empty = numpy.isnan(grid)
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + WIDTH]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with numpy.errstate(all="ignore"):
            spread = numpy.nanmax(numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours), axis=0)
        grid = numpy.where(empty & numpy.isfinite(spread), spread, grid)

    # Blue at no drop, green, yellow, red at the limit, white above it
    pixels = colour(numpy.clip(numpy.nan_to_num(grid, nan=0.0) / limit, 0.0, 1.0))
    pixels[numpy.nan_to_num(grid, nan=0.0) > limit] = [255, 255, 255]
    pixels[numpy.isnan(grid)] = [128, 128, 128]

    # Bump sources in black
    if sources:
        for _, x0, y0, x1, y1 in sources:
            first = int((min(x0, x1) - left) / span_x * (WIDTH - 1))
            last = max(int((max(x0, x1) - left) / span_x * (WIDTH - 1)), first + 3)
            upper = int((top - max(y0, y1)) / span_y * (height - 1))
            lower = max(int((top - min(y0, y1)) / span_y * (height - 1)), upper + 3)
            pixels[max(upper, 0):min(lower + 1, height), max(first, 0):min(last + 1, WIDTH)] = 0

    # Colour scale from 0 to the limit, with a tick every mV and a long one every 5 mV
    scale = numpy.full((SCALE_ROWS, WIDTH, 3), 255.0)
    scale[4:, :] = colour(numpy.linspace(0.0, 1.0, WIDTH))[numpy.newaxis, :, :]
    for millivolts in range(int(limit * 1000) + 1):
        place = min(int(millivolts / (limit * 1000) * (WIDTH - 1)), WIDTH - 1)
        scale[4:12 if millivolts % 5 else SCALE_ROWS, max(place - 1, 0):place + 1] = 0
    write_png(path, numpy.concatenate([pixels, scale]).astype(numpy.uint8))


def write_nodes(path, points, texts, drops):
    order = numpy.argsort(-drops, kind="stable")
    with open(path, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["instance", "terminal", "layer", "x_um", "y_um", "voltage_v", "drop_mv", "drop_pct"])
        for index in order:
            x, y, volts = points[index]
            table.writerow([*texts[index], f"{x:.4f}", f"{y:.4f}", f"{volts:.6f}",
                            f"{drops[index] * 1000:.3f}", f"{drops[index] / SUPPLY * 100:.4f}"])


def write_sources(path, sources):
    with open(path, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["layer", "x0_um", "y0_um", "x1_um", "y1_um", "x_um", "y_um"])
        for layer, x0, y0, x1, y1 in sources:
            table.writerow([layer] + [f"{value:.3f}" for value in (x0, y0, x1, y1, (x0 + x1) / 2, (y0 + y1) / 2)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="build/signoff/iqc/ir",
                        help="folder of NET.voltage.csv files")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VDD_EST", "VSS"])
    parser.add_argument("--out", default="build/checks/ir")
    parser.add_argument("--views", metavar="FOLDER",
                        help="write maps over the die, node tables and bump sources here instead")
    parser.add_argument("--def", dest="def_file", metavar="DEF",
                        help="DEF of the sign-off run, for the die and its units (default FOLDER/../layout/final.def)")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    out = pathlib.Path(arguments.views or arguments.out)
    limit = SUPPLY * LIMIT_PCT / 100
    failed = 0
    rails = {}
    frame = None

    # The hand-off views need the die and the sources that sign-off fed each rail from
    if arguments.views:
        try:
            units, frame = read_die(pathlib.Path(arguments.def_file or folder.parent / "layout/final.def"))
        except Failure as failure:
            print(f"ERROR {failure}")
            failed += 1

    for rail in arguments.rails:
        try:
            points, texts = read_rail(folder / f"{rail}.voltage.csv")
            ground = re.fullmatch(r"VSS\w*|GND\w*", rail) is not None
            drops = points[:, 2] if ground else SUPPLY - points[:, 2]
            if drops.min() < -0.001:
                raise Failure(f"{rail}: a node lies {-drops.min() * 1000:.1f} mV beyond the "
                              f"{'ground' if ground else f'{SUPPLY} V supply'}, so the file or corner is wrong")
            sources = read_sources(folder / f"{rail}.tcl", units, frame) if frame else None
            rails[rail] = (points, texts, drops, sources)
        except Failure as failure:
            print(f"ERROR {failure}")
            failed += 1

    # Views are written only when every rail was read, so that no partial set is handed off
    if arguments.views and failed:
        print("IR FAIL, no views written")
        return 1

    # Without a die, every map is drawn over the extent of all rails
    if rails and frame is None:
        every = numpy.concatenate([points for points, _, _, _ in rails.values()])
        frame = (every[:, 0].min(), every[:, 1].min(), every[:, 0].max(), every[:, 1].max())
    out.mkdir(parents=True, exist_ok=True)
    print(f"{'rail':<8} {'nodes':>7} {'worst drop':>11} {'share':>7} {'limit':>6}  at (um)")
    for rail, (points, texts, drops, sources) in rails.items():
        worst = int(numpy.argmax(drops))
        share = drops[worst] / SUPPLY * 100
        verdict = "over" if share > LIMIT_PCT else "ok"
        print(f"{rail:<8} {len(drops):>7} {drops[worst] * 1000:>8.2f} mV {share:>6.2f}% {LIMIT_PCT:>5.1f}%  "
              f"{points[worst, 0]:.2f} {points[worst, 1]:.2f}  {verdict}")
        draw(out / f"{rail}.png", points, drops, limit, frame, sources)
        if arguments.views:
            write_nodes(out / f"{rail}.nodes.csv", points, texts, drops)
            write_sources(out / f"{rail}.sources.csv", sources)
        failed += share > LIMIT_PCT

    if failed:
        print("IR FAIL")
        return 1
    print(f"IR PASS, {'views' if arguments.views else 'maps'} in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
