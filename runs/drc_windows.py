"""Which windows of the die each sign-off DRC draw checked, and the markers per rule in each.

Usage: drc_windows.py DIE_W DIE_H RUN_FOLDER... (each a sign-off --out folder with drc/)

Sign-off cuts a window of the die into drc/windowN.gds with every shape that touches it, a
0.6 um margin around it. The window is found as the cell of the die's 10 um grid (its edges
spread evenly over the die, as sign-off lays them) that holds the median via of the cut. The
script fails when a window can't be placed, or two cuts of one draw land on the same cell.
"""
import collections
import math
import pathlib
import sys

import klayout.db as db

WINDOW_UM = 10.0
VIA_LAYERS = (21, 25, 35, 45)

width, height = float(sys.argv[1]), float(sys.argv[2])
columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
step_x, step_y = width / columns, height / lines
seen, failed = set(), False
for run in sys.argv[3:]:
    folder = pathlib.Path(run) / "drc"
    cuts = sorted(folder.glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if not cuts:
        sys.exit(f"drc_windows: no windows in {folder}")
    cells = set()
    for cut in cuts:
        layout = db.Layout()
        layout.read(str(cut))
        top = layout.top_cell()
        xs, ys = [], []
        for number in VIA_LAYERS:
            index = layout.find_layer(number, 0)
            if index is None:
                continue
            for shape in top.begin_shapes_rec(index).each():
                centre = shape.shape().dbbox().transformed(shape.dtrans()).center()
                xs.append(centre.x)
                ys.append(centre.y)
        if len(xs) < 10:
            print(f"{cut}: too few vias to place the window")
            failed = True
            continue
        x, y = sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2]
        cell = (min(int(x / step_x), columns - 1), min(int(y / step_y), lines - 1))
        if cell in cells:
            print(f"{cut}: lands on cell {cell} twice")
            failed = True
        cells.add(cell)
    markers = collections.Counter(line.split()[0] for line in open(folder / "violations.txt"))
    new = len(cells - seen)
    seen |= cells
    print(f"{run}: {len(cuts)} windows, {new} not in an earlier draw; markers per rule:",
          ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items())) or "none")
print(f"distinct windows: {len(seen)} of {columns * lines}")
sys.exit(1 if failed else 0)
