"""The ECO's netlist edit made on the spare cells of the start layout, for a change in metal only.

openroad -python -no_init -exit flow/eco_spares.py START.def PLAN.json OUT.def NETS.txt MAP.json --limit UM

Every new cell of the plan takes a free spare of its function (the same master, or one of the same
pins and functions at unit strength or more) in the spare group nearest the pins that it connects,
groups taken in order of distance, and no further from them than the limit. A spare keeps its name,
site and master. A spare register is taken only on an ungated leaf of its register's clock root. It
keeps its leaf and its scan link, and its output net takes the name of the register that it stands
for. The inputs that the edit uses come off the tie net, the others stay tied. No instance is
created, so the start's scan chain table stands. NETS.txt lists every net whose pins changed, tie
nets included, for the route stage. MAP.json records the spare that each new cell took.
"""
import argparse
import json
import re
import sys

import odb

sys.path.insert(0, "flow")
import design as flow
import eco_logic as logic

parser = argparse.ArgumentParser()
parser.add_argument("start_def")
parser.add_argument("plan")
parser.add_argument("out_def")
parser.add_argument("nets")
parser.add_argument("map")
parser.add_argument("--limit", type=float, required=True, help="largest distance from a cell's pins to its group, um")
arguments = parser.parse_args()

plan = json.load(open(arguments.plan))
library = logic.read_cells()
block = flow.read_layout(arguments.start_def)
dbu = block.getDbUnitsPerMicron()
SPARE = re.compile(r"spare_g\d+_[a-z0-9]+_\d+$")
BUFFERS = ("BUF", "INV", "CKINV", "HB")
KEPT_PINS = ("CLK", "SE", "SI")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def base_layers():
    return {(plain(inst.getName()), inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
             inst.getPlacementStatus()) for inst in block.getInsts()}


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def strength(master):
    match = re.search(r"x(p?\d+(?:p\d+)?)[a-z]*_ASAP7", master)
    if match is None:
        return 0.0
    size = match.group(1)
    return float("0." + size[1:]) if size.startswith("p") else float(size.replace("p", "."))


def family(master):
    info = library.get(master)
    if info is None:
        sys.exit(f"eco spares: no library cell {master}")
    return (info["kind"], tuple(sorted(info["pins"].items())), tuple(sorted(info["functions"].items())))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def tied(net):
    if net is None:
        return False
    found = driver(net)
    if found is None:
        return False
    functions = library.get(found.getInst().getMaster().getName(), {"functions": {}})["functions"]
    return functions.get(found.getMTerm().getName()) in ("0", "1")


def clock_root(net):
    gated = False
    while True:
        found = driver(net)
        if found is None:
            return net.getName(), gated
        inst = found.getInst()
        master = inst.getMaster().getName()
        kind = library.get(master, {"kind": "macro"})["kind"]
        if kind == "gate":
            gated = True
            net = inst.findITerm("CLK").getNet()
        elif kind == "comb" and master.startswith(BUFFERS):
            net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
        else:
            return plain(inst.getName()), gated


before = base_layers()
insts = {plain(inst.getName()): inst for inst in block.getInsts()}

# free spares by group
groups = {}
spares = {}
for name, inst in insts.items():
    if not SPARE.match(name):
        continue
    master = inst.getMaster().getName()
    info = library.get(master)
    if info is None or not any(direction == "input" for direction in info["pins"].values()):
        continue
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if info["kind"] == "ff":
        output = inst.findITerm("QN").getNet()
        free = tied(inst.findITerm("D").getNet()) and (output is None or not output.getBTerms())
    else:
        free = all(tied(iterm.getNet()) for iterm in inputs) and all(iterm.getNet() is None for iterm in outputs)
    group = name.rsplit("_", 2)[0]
    groups.setdefault(group, []).append(name)
    if free:
        spares[name] = {"group": group, "master": master, "family": family(master), "at": centre(inst)}
group_centres = {}
for group, names in groups.items():
    points = [centre(insts[name]) for name in names]
    group_centres[group] = (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))
print(f"eco spares: {len(spares)} free spares in {len(groups)} groups")
if not spares:
    sys.exit("eco spares: the start layout has no free spare")

# The scan link that the plan made for each new register is dropped, since a spare register is
# already on its chain.
registers = {name: key for key, name in plan["new_registers"].items()}
dropped = set()
for key, (previous, following) in plan.get("scan_inserts", {}).items():
    output = plan["cells"][plan["new_registers"][key]]["pins"]["QN"]
    link = [index for index, rewire in enumerate(plan["rewires"])
            if rewire[0] == following and rewire[1] == "SI" and rewire[3] == output]
    if len(link) != 1:
        sys.exit(f"eco spares: no single scan link for {key} at {following}/SI")
    dropped.update(link)
rewires = [rewire for index, rewire in enumerate(plan["rewires"]) if index not in dropped]

# clock root of each new register
wanted_roots = {}
for key, name in plan["new_registers"].items():
    leaf = plan.get("clock_pins", {}).get(key)
    if leaf:
        net = block.findNet(leaf)
    elif key in plan.get("siblings", {}):
        net = insts[plan["siblings"][key]].findITerm("CLK").getNet()
    else:
        net = None
    if net is None:
        sys.exit(f"eco spares: no clock known for the new register {key}")
    wanted_roots[name] = clock_root(net)[0]


def partners(cell_name, net_name, mapping):
    """Where the other pins of a plan net stand: start pins, rewired pins and mapped new cells."""
    points = []
    moved_off = {(rewire[0], rewire[1]) for rewire in rewires if rewire[2] == net_name}
    net = block.findNet(net_name)
    if net is not None:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if (plain(inst.getName()), iterm.getMTerm().getName()) not in moved_off and inst.isPlaced():
                points.append(centre(inst))
    points += [centre(insts[rewire[0]]) for rewire in rewires if rewire[3] == net_name]
    for other, cell in plan["cells"].items():
        if other != cell_name and other in mapping and net_name in cell["pins"].values():
            points.append(spares[mapping[other]]["at"])
    return points


def anchor(name, mapping):
    cell = plan["cells"][name]
    if "anchor_cells" in cell:
        if not all(other in mapping for other in cell["anchor_cells"]):
            return None
        points = [spares[mapping[other]]["at"] for other in cell["anchor_cells"]]
    else:
        points = []
        for pin, net_name in cell["pins"].items():
            if pin not in KEPT_PINS:
                points += partners(name, net_name, mapping)
    if not points:
        return None
    return (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))


def fits(name, spare):
    master = plan["cells"][name]["master"]
    info = spares[spare]
    if info["family"] != family(master) or strength(info["master"]) < 1:
        return False
    if name in registers:
        root, gated = clock_root(insts[spare].findITerm("CLK").getNet())
        return root == wanted_roots[name] and not gated
    return True


def choose(name, target, mapping):
    taken = set(mapping.values())
    master = plan["cells"][name]["master"]
    for group in sorted(groups, key=lambda group: (distance(group_centres[group], target), group)):
        options = [spare for spare in groups[group] if spare in spares and spare not in taken and fits(name, spare)]
        if not options:
            continue
        reach = distance(group_centres[group], target) / dbu
        if reach > arguments.limit:
            sys.exit(f"eco spares: FAIL, no free spare for {name} ({master}) within {arguments.limit:g} um of its "
                     f"pins; the nearest, in {group}, is {reach:.1f} um away")
        options.sort(key=lambda spare: (spares[spare]["master"] != master, distance(spares[spare]["at"], target),
                                        spare))
        return options[0], reach
    sys.exit(f"eco spares: FAIL, no group has a free spare of the function of {master} for {name}")


# cells beside start pins first, then those that reach only new cells
mapping = {}
reaches = {}
waiting = list(plan["cells"])
while waiting:
    ready = [(name, anchor(name, mapping)) for name in waiting]
    ready = [(name, target) for name, target in ready if target is not None]
    if not ready:
        sys.exit(f"eco spares: {len(waiting)} cells have no placed neighbour, first {waiting[0]}")
    for name, target in ready:
        mapping[name], reaches[name] = choose(name, target, mapping)
        waiting.remove(name)

# register outputs renamed after the registers
aliases = {}
renamed = {}
changed = set()
for name, key in sorted(registers.items()):
    inst = insts[mapping[name]]
    new_name = escaped(key)
    if block.findNet(new_name) is not None:
        sys.exit(f"eco spares: a net named {key} already exists")
    output = inst.findITerm("QN")
    if output.getNet() is None:
        output.connect(odb.dbNet_create(block, new_name))
        renamed[mapping[name]] = [None, new_name]
    else:
        renamed[mapping[name]] = [output.getNet().getName(), new_name]
        output.getNet().rename(new_name)
    aliases[plan["cells"][name]["pins"]["QN"]] = new_name
    changed.add(new_name)

nets = {}
for name in plan["nets"]:
    if name in aliases:
        continue
    if block.findNet(name) is not None:
        sys.exit(f"eco spares: the new net {name} already exists")
    nets[name] = odb.dbNet_create(block, name)


def net_of(name):
    name = aliases.get(name, name)
    net = nets.get(name) or block.findNet(name)
    if net is None:
        sys.exit(f"eco spares: no net {name}")
    return net


# spare pins taken off their ties and onto the edit's nets
untied = {}
for name, spare in mapping.items():
    inst = insts[spare]
    for pin, net_name in sorted(plan["cells"][name]["pins"].items()):
        if name in registers and pin in KEPT_PINS + ("QN",):
            continue
        iterm = inst.findITerm(pin)
        if iterm is None:
            sys.exit(f"eco spares: {spare} has no pin {pin}")
        old = iterm.getNet()
        if iterm.isInputSignal():
            if not tied(old):
                sys.exit(f"eco spares: {spare}/{pin} is not tied")
            untied.setdefault(spare, []).append(pin)
            changed.add(old.getName())
            iterm.disconnect()
        elif old is not None:
            sys.exit(f"eco spares: {spare}/{pin} is already on {old.getName()}")
        net = net_of(net_name)
        iterm.connect(net)
        changed.add(net.getName())
for name, pin, old, new in rewires:
    iterm = insts[name].findITerm(pin)
    if iterm.getNet() is None or iterm.getNet().getName() != old:
        sys.exit(f"eco spares: {name}/{pin} is not on {old}")
    iterm.disconnect()
    iterm.connect(net_of(new))
    changed.update((old, net_of(new).getName()))

# The base layers must stay as they were, so the instances, masters, sites and orientations are
# compared with the start before anything is written.
after = base_layers()
if after != before:
    difference = sorted(before ^ after)
    sys.exit(f"eco spares: FAIL, the base layers changed at {len(difference)} instances, first {difference[0]}")

for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
open(arguments.nets, "w").write("".join(f"{name}\n" for name in sorted(changed)))
odb.write_def(block, arguments.out_def)

record = {"generated": "flow/eco_spares.py", "start": arguments.start_def, "plan": arguments.plan,
          "limit_um": arguments.limit,
          "cells": {name: {"spare": spare, "master": spares[spare]["master"], "plan_master": plan["cells"][name]["master"],
                           "group": spares[spare]["group"], "reach_um": round(reaches[name], 3),
                           "untied": untied.get(spare, [])} for name, spare in mapping.items()},
          "registers": {key: mapping[name] for name, key in registers.items()},
          "renamed_nets": renamed, "dropped_scan_links": [plan["rewires"][index] for index in sorted(dropped)]}
json.dump(record, open(arguments.map, "w"), indent=1)
for name, spare in mapping.items():
    print(f"eco spares: {name} ({plan['cells'][name]['master']}) on {spare} ({spares[spare]['master']}), "
          f"{reaches[name]:.1f} um, untied {' '.join(untied.get(spare, [])) or 'none'}")
for spare, (old, new) in renamed.items():
    print(f"eco spares: {spare}/QN net {old} renamed {new}")
used_groups = sorted({spares[spare]["group"] for spare in mapping.values()})
print(f"eco spares: {len(mapping)} cells on spares in {len(used_groups)} groups, largest reach "
      f"{max(reaches.values(), default=0.0):.1f} um; {sum(len(pins) for pins in untied.values())} inputs untied; "
      f"{len(rewires)} pins rewired; base layers unchanged ({len(after)} instances); {len(changed)} nets to route")
