#!/usr/bin/env python3
# ==============================================================================
# ring_picture.py: round units or clock gates as a PNG
# ==============================================================================

import argparse
import re
import struct
import sys
import zlib

COLOURS = [(230, 60, 60), (60, 170, 60), (60, 110, 230), (230, 170, 30), (170, 70, 200),
           (40, 190, 200), (200, 120, 80), (120, 120, 120)]
BACKGROUND = (255, 255, 255)
MACRO = (215, 215, 215)
OTHER = (235, 235, 235)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--gates", action="store_true",
                    help="colour the clock gates and spare cells in place of the round units")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

try:
    with open(args.def_path) as def_file:
        text = def_file.read()
except OSError as error:
    sys.exit(f"ring_picture: cannot read {args.def_path}: {error}")

die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
if not die or not components:
    sys.exit(f"ring_picture: {args.def_path} has no DIEAREA or COMPONENTS")
x_low, y_low, x_high, y_high = (int(value) for value in die.groups())

cells = []
macros = []
for line in components.group(1).splitlines():
    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
    if not match:
        continue
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if master.startswith("fake"):
        macros.append((name, master, x, y))
        continue
    if args.gates:
        # 0: gates that synthesis inferred and the tree's copies, 1: the
        # RTL's own gates, 2: spare cells
        if master.startswith("ICG"):
            group = 0 if ("clockgate" in name or name.startswith("clone_")) else 1
        elif name.startswith("spare_"):
            group = 2
        else:
            group = -1
        cells.append((group, x, y))
        continue
    unit = re.match(r"u_pad_gen\.g_unit\\?\[(\d+)\\?\]\.", name)
    cells.append((int(unit.group(1)) if unit else -1, x, y))

units = sorted({unit for unit, _, _ in cells if unit >= 0})
if args.gates:
    if units != [0, 1, 2]:
        sys.exit(f"ring_picture: {args.def_path} lacks inferred gates, the RTL's gates or spare cells")
    COLOURS = [(220, 40, 40), (240, 160, 20), (40, 90, 220)]
elif len(units) < 2:
    sys.exit(f"ring_picture: found {len(units)} round units in {args.def_path}")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

width = args.width
scale = width / (x_high - x_low)
height = int((y_high - y_low) * scale) + 1
pixels = [[BACKGROUND] * width for _ in range(height)]


def paint(x, y, colour, size=1):
    column = int((x - x_low) * scale)
    row = height - 1 - int((y - y_low) * scale)
    for dy in range(size):
        for dx in range(size):
            if 0 <= row - dy < height and 0 <= column + dx < width:
                pixels[row - dy][column + dx] = colour


# Macros as outlines of their kit sizes, in microns times the DEF units
sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0), "fakeregfile_128x64": (8.36, 33.6)}
units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for name, master, x, y in macros:
    macro_width, macro_height = (value * units_per_micron for value in sizes[master])
    step = 1 / scale
    position = 0.0
    while position <= macro_width:
        paint(x + position, y, MACRO)
        paint(x + position, y + macro_height, MACRO)
        position += step
    position = 0.0
    while position <= macro_height:
        paint(x, y + position, MACRO)
        paint(x + macro_width, y + position, MACRO)
        position += step

for unit, x, y in cells:
    if unit < 0:
        paint(x, y, OTHER)
for unit, x, y in cells:
    if unit >= 0:
        paint(x, y, COLOURS[unit % len(COLOURS)], 2)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
with open(args.output, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))

label = ("inferred gates", "RTL gates", "spare cells") if args.gates else tuple(f"unit {unit}" for unit in units)
counts = ", ".join(f"{label[index]} {sum(1 for cell in cells if cell[0] == unit)}" for index, unit in enumerate(units))
print(f"ring_picture: {args.output} written, {width} x {height}, cells of {counts}")
