"""Spare groups drawn in magenta over the layout picture, which spans the die exactly.

python3 flow/picture_spares.py FINAL.def IMAGE.png
"""

import os
import re
import sys

import klayout.lay as lay

def_file, image_file = sys.argv[1:3]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
widths = {}
for vt in ("R", "L", "SL"):
    lef = open(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")).read()
    widths.update((name, float(width)) for name, width in re.findall(r"^MACRO (\S+)\n(?:.*\n)*?\s*SIZE (\S+) BY", lef, re.M))

text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
groups = {}
for name, master, x, y in re.findall(r"^\s*- (spare_g\d+)_\S+ (\S+) \+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", text, re.M):
    x0, y0 = int(x) / units, int(y) / units
    box = groups.setdefault(name, [x0, y0, x0, y0])
    box[0], box[1] = min(box[0], x0), min(box[1], y0)
    box[2], box[3] = max(box[2], x0 + widths[master]), max(box[3], y0 + 0.27)
if not groups:
    sys.exit(f"picture_spares: no spare groups in {def_file}")

image = lay.PixelBuffer.read_png(image_file)
scale_x = image.width() / (die[2] - die[0])
scale_y = image.height() / (die[3] - die[1])
for x0, y0, x1, y1 in groups.values():
    left, right = int((x0 - 1 - die[0]) * scale_x), int((x1 + 1 - die[0]) * scale_x)
    top, bottom = int((die[3] - y1 - 1) * scale_y), int((die[3] - y0 + 1) * scale_y)
    for column in range(max(left, 0), min(right + 1, image.width())):
        for row in range(max(top, 0), min(bottom + 1, image.height())):
            image.set_pixel(column, row, 0xffff00ff)
image.write_png(image_file)
print(f"picture_spares: {len(groups)} groups drawn on {image_file}")
