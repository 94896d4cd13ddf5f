"""Scratch layout for the ECO route: every net but the changed ones becomes a special net, its
wires special wires, so that the router routes only the changed nets and moves no other wire.

openroad -python -no_init -exit flow/eco_hold.py APPLIED.def NETS.txt SCRATCH.def [CRITICAL.txt]
"""
import sys

import odb

sys.path.insert(0, "flow")
import design as flow

applied_def, nets_path, scratch_def = sys.argv[1:4]
routed = set(open(nets_path).read().split())
critical = set(open(sys.argv[4]).read().split()) if len(sys.argv) > 4 else set()
block = flow.read_layout(applied_def)

held = 0
shapes = 0
held_names = set()
for net in block.getNets():
    if net.getName() in routed:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        continue
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    # The clock tree above the leaves is held one track wider on M4 and up, so that no new wire runs
    # beside it: coupling to a trunk changes the phases at every register below it.
    trunk = net.getName().startswith("clknet") and "leaf" not in net.getName()
    # Nets of the start's least-slack setup paths are held one track wider from M2 up too: a new
    # wire beside one added 0.2 fF to a lane path with no slack to spare.
    lowest = 4 if trunk else 2 if net.getName().replace("\\", "") in critical else None
    held_names.add(net.getName().replace("\\", ""))
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held += 1
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                box = shape.getBox()
                layer = shape.getTechLayer()
                grow = layer.getPitch() if lowest and layer.getRoutingLevel() >= lowest else 0
                odb.dbSBox_create(swire, layer, box.xMin() - grow, box.yMin() - grow, box.xMax() + grow,
                                  box.yMax() + grow, "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
odb.write_def(block, scratch_def)
print(f"eco hold: {held} nets held as special wiring ({shapes} shapes, {len(critical & held_names)} of them critical and "
      f"held a track wider), {len(routed)} nets left to route")
