"""Spare groups drawn in magenta over the layout picture, which spans the die exactly, and the
picture written again with a palette of at most 16 colours.

python3 flow/picture_spares.py FINAL.def IMAGE.png
"""

import os
import re
import struct
import sys
import zlib

import klayout.lay as lay

MAGENTA = (255, 0, 255)
MARGIN = 1.0
COLOURS = 16
# palette entries closer than this in RGB are one colour, so that the viewer's blending of
# overlapping shapes collapses into flat areas, while each routing layer keeps its own colour
SPACING = 48

def_file, image_file = sys.argv[1:3]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
sizes = {}
for vt in ("R", "L", "SL"):
    lef = open(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")).read()
    for name, width, height in re.findall(r"^MACRO (\S+)\n(?:.*\n)*?\s*SIZE (\S+) BY (\S+)", lef, re.M):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
groups = {}
for name, master, x, y in re.findall(r"^\s*- (spare_g\d+)_\S+ (\S+) \+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", text, re.M):
    x0, y0 = int(x) / units, int(y) / units
    width, height = sizes[master]
    box = groups.setdefault(name, [x0, y0, x0 + width, y0 + height])
    box[0], box[1] = min(box[0], x0), min(box[1], y0)
    box[2], box[3] = max(box[2], x0 + width), max(box[3], y0 + height)
if not groups:
    sys.exit(f"picture_spares: no spare groups in {def_file}")

# spare marks
image = lay.PixelBuffer.read_png(image_file)
width, height = image.width(), image.height()
pixels = [image.pixel(column, row) & 0xFFFFFF for row in range(height) for column in range(width)]
scale_x = width / (die[2] - die[0])
scale_y = height / (die[3] - die[1])
magenta = (MAGENTA[0] << 16) | (MAGENTA[1] << 8) | MAGENTA[2]
for x0, y0, x1, y1 in groups.values():
    left, right = int((x0 - MARGIN - die[0]) * scale_x), int((x1 + MARGIN - die[0]) * scale_x)
    top, bottom = int((die[3] - y1 - MARGIN) * scale_y), int((die[3] - y0 + MARGIN) * scale_y)
    for row in range(max(top, 0), min(bottom + 1, height)):
        for column in range(max(left, 0), min(right + 1, width)):
            pixels[row * width + column] = magenta

# palette from the most common colours, in bins 32 levels wide on each channel, each at its mean
bins = {}
for pixel in pixels:
    key = (pixel >> 21, (pixel >> 13) & 7, (pixel >> 5) & 7)
    total = bins.setdefault(key, [0, 0, 0, 0])
    total[0] += 1
    total[1] += pixel >> 16
    total[2] += (pixel >> 8) & 255
    total[3] += pixel & 255
palette = [MAGENTA]
for count, red, green, blue in sorted(bins.values(), reverse=True):
    colour = (red // count, green // count, blue // count)
    if min(sum((a - b) ** 2 for a, b in zip(colour, entry)) for entry in palette) >= SPACING ** 2:
        palette.append(colour)
    if len(palette) == COLOURS:
        break

nearest = {magenta: 0}
def index(pixel):
    if pixel not in nearest:
        colour = (pixel >> 16, (pixel >> 8) & 255, pixel & 255)
        nearest[pixel] = min(range(len(palette)), key=lambda entry: sum((a - b) ** 2 for a, b in zip(colour, palette[entry])))
    return nearest[pixel]

# indexed PNG, two pixels a byte
rows = bytearray()
for row in range(height):
    line = [index(pixel) for pixel in pixels[row * width:(row + 1) * width]] + [0]
    rows.append(0)
    rows.extend((line[column] << 4) | line[column + 1] for column in range(0, width, 2))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

with open(image_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 4, 3, 0, 0, 0)))
    out.write(chunk(b"PLTE", bytes(value for colour in palette for value in colour)))
    out.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
    out.write(chunk(b"IEND", b""))
print(f"picture_spares: {len(groups)} groups drawn on {image_file}, {len(palette)} colours, {os.path.getsize(image_file)} bytes")
