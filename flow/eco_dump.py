"""Connectivity of a layout (DEF) or a netlist as JSON, for the ECO's netlist comparison.

openroad -python -no_init -exit flow/eco_dump.py def|verilog INPUT OUTPUT.json
"""
import json
import sys

sys.path.insert(0, "flow")
import design as flow

kind, source, output = sys.argv[1:4]
block = flow.read_layout(source) if kind == "def" else flow.read_netlist(source, "agusan_slrx")

cells = {}
for inst in block.getInsts():
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins[iterm.getMTerm().getName()] = net.getName()
    location = inst.getLocation() if inst.isPlaced() else None
    cells[inst.getName()] = {"master": inst.getMaster().getName(), "pins": pins,
                             "at": list(location) if location else None}

ports = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is not None and net.getSigType() not in ("POWER", "GROUND"):
        ports[bterm.getName()] = {"net": net.getName(), "dir": bterm.getIoType()}

json.dump({"cells": cells, "ports": ports}, open(output, "w"))
print(f"eco dump: {len(cells)} cells, {len(ports)} ports from {source}")
