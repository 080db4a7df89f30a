#!/usr/bin/env python3
"""Congestion picture of a globally routed level."""

import argparse
import re
import struct
import zlib

import numpy


def read_def(path):
    """Die, macro outlines and units of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = {}
    for lef in ARGS.lef:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
            sizes[name] = (float(width), float(height))
    macros = []
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("N", "S", "FN", "FS"):
            box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        else:
            box = (int(x) / units, int(y) / units, int(x) / units + height, int(y) / units + width)
        macros.append(box)
    return die, macros


def read_report(path):
    """Gcells over capacity, as (box, usage over capacity)."""
    found = []
    capacity = usage = None
    for line in open(path):
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            capacity, usage = map(int, match.groups())
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and usage is not None:
            found.append((tuple(map(float, match.groups())), usage / max(capacity, 0.5)))
            usage = None
    return found


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--height", type=float, help="show the die up to this height in um")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--out", required=True)
ARGS = parser.parse_args()

die, macros = read_def(ARGS.def_file)
x0, y0, x1, y1 = die
if ARGS.height:
    y1 = min(y1, y0 + ARGS.height)
scale = ARGS.width / (x1 - x0)
height = int(round((y1 - y0) * scale))
image = numpy.zeros((height, ARGS.width, 3), numpy.uint8)
image[:] = (24, 24, 24)


def pixels(box):
    left = int(max(0, (box[0] - x0) * scale))
    right = int(min(ARGS.width, (box[2] - x0) * scale + 1))
    top = int(max(0, (y1 - box[3]) * scale))
    bottom = int(min(height, (y1 - box[1]) * scale + 1))
    return slice(top, bottom), slice(left, right)


# Paint the die, then the macros
image[pixels(die)] = (60, 60, 60)
for box in macros:
    image[pixels(box)] = (70, 90, 120)

# Paint each crowded gcell by how far it is over capacity
for box, ratio in read_report(ARGS.report):
    level = min(1.0, max(0.0, (ratio - 1.0) / 4.0))
    image[pixels(box)] = (255, int(220 * (1 - level)), 0)

# Outline the macros
for box in macros:
    rows, cols = pixels(box)
    for edge in ((slice(rows.start, rows.start + 2), cols), (slice(rows.stop - 2, rows.stop), cols),
                 (rows, slice(cols.start, cols.start + 2)), (rows, slice(cols.stop - 2, cols.stop))):
        image[edge] = (200, 200, 200)

write_png(ARGS.out, image)
print(f"picture: wrote {ARGS.out}, {len(read_report(ARGS.report))} crowded gcells")
