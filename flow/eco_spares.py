"""The netlist edit of flow/eco_edit.py applied to the start layout's spare cells, in metal only.

openroad -python -no_init -exit flow/eco_spares.py START.def EDIT.json OUT.def NETS.txt

A used spare keeps its name, master, site and orientation. Its inputs leave the tie nets for the
edit's nets, its output joins its new net, and a spare register keeps its clock, scan input and
scan enable, so that only D and QN change. No instance is created or removed, and the start's
scan chain table stands. NETS.txt lists every net whose pins changed, for the route stage.
"""
import json
import sys

import odb

sys.path.insert(0, "flow")
import design as flow

start_def, edit_path, out_def, nets_path = sys.argv[1:5]
edit = json.load(open(edit_path))
block = flow.read_layout(start_def)
KEPT_PINS = ("CLK", "SE", "SI")


def plain(name):
    return name.replace("\\", "")


def base_layers():
    return {(plain(inst.getName()), inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
             inst.getPlacementStatus()) for inst in block.getInsts()}


before = base_layers()
insts = {plain(inst.getName()): inst for inst in block.getInsts()}
nets = {}


def net_of(name):
    net = nets.get(name) or block.findNet(name)
    if net is None:
        if name not in edit["new_nets"]:
            sys.exit(f"eco spares: no net {name}")
        net = nets[name] = odb.dbNet_create(block, name)
    return net


def tied(net):
    if net is None:
        return False
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst().getMaster().getName().startswith(("TIEHI", "TIELO"))
    return False


changed = set()
untied = 0
for name, node in edit["nodes"].items():
    inst = insts.get(node["spare"])
    if inst is None:
        sys.exit(f"eco spares: no spare {node['spare']}")
    for pin, net_name in sorted(node["pins"].items()):
        if pin in KEPT_PINS:
            continue
        iterm = inst.findITerm(pin)
        if iterm is None:
            sys.exit(f"eco spares: {node['spare']} has no pin {pin}")
        old = iterm.getNet()
        if iterm.isInputSignal():
            if not tied(old):
                sys.exit(f"eco spares: {node['spare']}/{pin} is not on a tie net")
            changed.add(old.getName())
            iterm.disconnect()
            untied += 1
        elif old is not None:
            sys.exit(f"eco spares: {node['spare']}/{pin} already drives {old.getName()}")
        net = net_of(net_name)
        iterm.connect(net)
        changed.add(net.getName())
    if node["kind"] == "sdfh":
        output = inst.findITerm("QN").getNet()
        if output is None:
            sys.exit(f"eco spares: {node['spare']}/QN has no net")
        changed.add(output.getName())
    inst.setDoNotTouch(False)
for cell, pin, old, new in edit["drives"]:
    iterm = insts[plain(cell)].findITerm(pin)
    if iterm.getNet() is None or plain(iterm.getNet().getName()) != plain(old):
        sys.exit(f"eco spares: {cell}/{pin} is not on {old}")
    changed.add(iterm.getNet().getName())
    iterm.disconnect()
    iterm.connect(net_of(new))
    changed.add(net_of(new).getName())

# the base layers must stay as they were
after = base_layers()
if after != before:
    difference = sorted(before ^ after)
    sys.exit(f"eco spares: FAIL, the base layers changed at {len(difference)} instances, first {difference[0]}")
expected = {plain(name) for name in edit["changed_nets"]}
found = {plain(name) for name in changed}
if found != expected:
    sys.exit(f"eco spares: the changed nets differ from the edit's list: {sorted(found ^ expected)[:6]}")

for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
open(nets_path, "w").write("".join(f"{name}\n" for name in sorted(changed)))
odb.write_def(block, out_def)
print(f"eco spares: {len(edit['nodes'])} spares used, {untied} inputs taken off their ties, {len(edit['drives'])} "
      f"register pins rewired, {len(nets)} nets created; base layers unchanged ({len(after)} instances); "
      f"{len(changed)} nets to route")
