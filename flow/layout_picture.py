import struct
import sys
import zlib

# Draws a placed database's instances, coloured by unit, as a PNG. The
# instance list comes from flow/layout_instances.tcl.

COLOURS = [
    ("u_corr0/", (66, 133, 244)),
    ("u_corr1/", (52, 168, 83)),
    ("u_est/u_qr/", (234, 67, 53)),
    ("u_est/u_bs/", (251, 188, 5)),
    ("u_est/", (171, 71, 188)),
    ("", (120, 120, 120)),
]
MACRO = (30, 30, 30)
BACKGROUND = (255, 255, 255)
WIDTH = 1200


def colour(name, macro):
    if macro:
        return MACRO
    for prefix, value in COLOURS:
        if name.startswith(prefix):
            return value


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(rows, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


listing, picture = sys.argv[1], sys.argv[2]
with open(listing) as handle:
    die = [float(value) for value in handle.readline().split()]
    instances = [line.split() for line in handle]
if not instances:
    sys.exit("no instances in " + listing)

scale = WIDTH / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
pixels = bytearray(BACKGROUND * (WIDTH * height))
for macro_first in (False, True):
    for name, kind, x0, y0, x1, y1 in instances:
        macro = kind == "macro"
        if macro != macro_first:
            continue
        value = colour(name, macro)
        left = int((float(x0) - die[0]) * scale)
        right = max(left + 1, int((float(x1) - die[0]) * scale))
        top = height - int((float(y1) - die[1]) * scale)
        bottom = max(top + 1, height - int((float(y0) - die[1]) * scale))
        for y in range(max(top, 0), min(bottom, height)):
            for x in range(max(left, 0), min(right, WIDTH)):
                pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(value)
write_png(picture, pixels, WIDTH, height)
print(f"{picture}: {len(instances)} instances, {WIDTH} x {height} pixels")
