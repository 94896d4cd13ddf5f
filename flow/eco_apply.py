"""The ECO's netlist edit applied to the start layout, with each new cell placed beside its loads.

openroad -python -no_init -exit flow/eco_apply.py START.def PLAN.json OUT.def NETS.txt

No start cell moves. New cells take free sites, where only fill stands, in the rows nearest the
pins that they connect; the fill under them is removed. NETS.txt lists every net whose pins
changed, which the route stage rebuilds while every other wire stays.
"""
import bisect
import json
import sys

import odb

sys.path.insert(0, "flow")
import design as flow

start_def, plan_path, out_def, nets_path = sys.argv[1:5]
plan = json.load(open(plan_path))
block = flow.read_layout(start_def)
database = block.getDataBase()
FILL = ("FILLER", "DECAP")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


insts = {plain(inst.getName()): inst for inst in block.getInsts()}
nets = {net.getName(): net for net in block.getNets()}
changed = set()

# cells and nets
for name in plan["nets"]:
    nets[name] = odb.dbNet_create(block, name)
for name, cell in plan["cells"].items():
    master = database.findMaster(cell["master"])
    if master is None:
        sys.exit(f"eco apply: no master {cell['master']}")
    inst = odb.dbInst_create(block, master, escaped(name))
    insts[name] = inst
    for pin, net in cell["pins"].items():
        inst.findITerm(pin).connect(nets[net])
        changed.add(net)
for name, pin, old, new in plan["rewires"]:
    iterm = insts[name].findITerm(pin)
    if iterm.getNet() is None or iterm.getNet().getName() != old:
        sys.exit(f"eco apply: {name}/{pin} is not on {old}")
    iterm.disconnect()
    iterm.connect(nets[new])
    changed.update((old, new))

# free sites: rows less the cells that are not fill and the macros' keep-outs
rows = []
for row in block.getRows():
    site = row.getSite()
    origin = row.getOrigin()
    rows.append({"y": origin[1], "x0": origin[0], "count": row.getSiteCount(), "width": site.getWidth(),
                 "height": site.getHeight(), "orient": row.getOrient(), "used": []})
rows.sort(key=lambda row: row["y"])
by_y = {row["y"]: row for row in rows}
keep_out = 1000
blocked = []
fill = []
for inst in block.getInsts():
    if plain(inst.getName()) in plan["cells"]:
        continue
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if inst.getMaster().isBlock():
        blocked.append((rect[0] - keep_out, rect[1] - keep_out, rect[2] + keep_out, rect[3] + keep_out))
    elif inst.getMaster().getName().startswith(FILL):
        fill.append((rect, inst))
    else:
        blocked.append(rect)
for rect in blocked:
    for row in rows:
        if row["y"] < rect[3] and row["y"] + row["height"] > rect[1]:
            row["used"].append((rect[0], rect[2]))


# Wires of other nets on M1, V1 and M2 over a site shut its pins in, so the router would find
# no access point: a site is taken only with no M1 or V1 shape over it and at most two M2 wires.
low_metal = {}
row_ys = [row["y"] for row in rows]
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getName() in changed:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer = "V1" if via.getName().startswith("VIA12") else None
            else:
                layer = shape.getTechLayer().getName()
            if layer not in ("M1", "V1", "M2"):
                continue
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax(), layer)
            index = max(bisect.bisect_right(row_ys, rect[1]) - 1, 0)
            while index < len(rows) and rows[index]["y"] < rect[3]:
                if rows[index]["y"] + rows[index]["height"] > rect[1]:
                    low_metal.setdefault(rows[index]["y"], []).append(rect)
                index += 1


def free(row, x0, x1):
    if x0 < row["x0"] or x1 > row["x0"] + row["count"] * row["width"]:
        return False
    if not all(x1 <= a or x0 >= b for a, b in row["used"]):
        return False
    over = [rect for rect in low_metal.get(row["y"], []) if rect[0] < x1 and rect[2] > x0]
    return not any(rect[4] != "M2" for rect in over) and len(over) <= 2


def anchor(name):
    points = []
    # a branch buffer stands among the new cells that it drives
    if "anchor_cells" in plan["cells"][name]:
        boxes = [insts[cell].getBBox() for cell in plan["cells"][name]["anchor_cells"]]
        if not all(insts[cell].isPlaced() for cell in plan["cells"][name]["anchor_cells"]):
            return None
        return (sum((b.xMin() + b.xMax()) // 2 for b in boxes) // len(boxes),
                sum((b.yMin() + b.yMax()) // 2 for b in boxes) // len(boxes))
    for pin, net_name in plan["cells"][name]["pins"].items():
        if pin == "CLK" or pin == "SE":
            continue
        for iterm in nets[net_name].getITerms():
            inst = iterm.getInst()
            if plain(inst.getName()) == name or not inst.isPlaced():
                continue
            box = inst.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if not points:
        return None
    return (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))


def place(name):
    inst = insts[name]
    width = inst.getMaster().getWidth()
    target = anchor(name)
    best = None
    for row in rows:
        if abs(row["y"] - target[1]) > 40000:
            continue
        step = row["width"]
        centre = (target[0] - width // 2 - row["x0"]) // step
        for offset in range(0, 400):
            for index in (centre - offset, centre + offset):
                x0 = row["x0"] + index * step
                if free(row, x0, x0 + width):
                    cost = abs(x0 + width // 2 - target[0]) + abs(row["y"] + row["height"] // 2 - target[1])
                    if best is None or cost < best[0]:
                        best = (cost, row, x0)
                    break
            else:
                continue
            break
    if best is None:
        sys.exit(f"eco apply: no free site near {name}")
    cost, row, x0 = best
    inst.setOrient(row["orient"])
    inst.setLocation(x0, row["y"])
    inst.setPlacementStatus("PLACED")
    row["used"].append((x0, x0 + width))
    return cost


# cells with placed neighbours first, then those that connect only to new cells
waiting = list(plan["cells"])
moves = []
while waiting:
    ready = [name for name in waiting if anchor(name) is not None]
    if not ready:
        sys.exit(f"eco apply: {len(waiting)} cells have no placed neighbour")
    for name in ready:
        moves.append(place(name))
        waiting.remove(name)

# fill under the new cells goes
removed = 0
new_boxes = [insts[name].getBBox() for name in plan["cells"]]
for rect, inst in fill:
    for box in new_boxes:
        if rect[0] < box.xMax() and rect[2] > box.xMin() and rect[1] < box.yMax() and rect[3] > box.yMin():
            odb.dbInst_destroy(inst)
            removed += 1
            break

# the changed nets lose their wires, for the route stage to rebuild
for name in sorted(changed):
    net = nets[name]
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
open(nets_path, "w").write("".join(f"{name}\n" for name in sorted(changed)))
odb.write_def(block, out_def)
average = sum(moves) / len(moves) / 1000 if moves else 0.0
print(f"eco apply: {len(plan['cells'])} cells placed, {average:.1f} um from their pins on average, largest "
      f"{max(moves, default=0) / 1000:.1f} um; {removed} fill cells removed; {len(changed)} nets to route")
