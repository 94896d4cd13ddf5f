import sys

import klayout.db as db

TOP = "agusan_slrx"
MEMORIES = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")
MEMORY_COUNT = 26

gds, def_file = sys.argv[1], sys.argv[2]
with open(def_file) as stream:
    units = area = None
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            area = [float(value) for value in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            break
if not units or not area:
    sys.exit(f"views: FAIL no DIEAREA in {def_file}")
width, height = (area[2] - area[0]) / units, (area[3] - area[1]) / units
layout = db.Layout()
layout.read(gds)
failures = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    failures.append(f"top cells {tops}, expected {TOP} alone")
top = layout.cell(TOP)
if top is None:
    sys.exit(f"views: FAIL no cell {TOP} in {gds}")

# the die is the bounding box of every drawn shape
box = top.dbbox()
print(f"views: GDS top {TOP}, {layout.dbu * 1000:g} nm grid, box {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um, "
      f"{layout.cells()} cells")
if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6 or abs(box.top - height) > 1e-6:
    failures.append(f"box {box} against the die 0 0 {width} {height}")

# the memories are empty cells of their macro's name, placed as in the layout
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in MEMORIES:
        placed.setdefault(name, []).append(instance)
        if not instance.cell.is_empty() or instance.cell.child_cells():
            failures.append(f"memory cell {name} is not empty")
count = sum(len(instances) for instances in placed.values())
print("views: GDS memories " + ", ".join(f"{name} {len(instances)}" for name, instances in sorted(placed.items())))
if count != MEMORY_COUNT:
    failures.append(f"{count} memory instances, expected {MEMORY_COUNT}")

for line in failures:
    print(f"views: FAIL {line}")
sys.exit(1 if failures else 0)
