import os
import re

import odb
from openroad import Design, Tech

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")

# the database lives as long as its Tech and Design objects
_loaded = []


def settings(path=os.path.join(FLOW_DIR, "settings.tcl")):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if not match:
                continue
            name, word = match.groups()
            for kind in (int, float):
                try:
                    values[name] = kind(word)
                    break
                except ValueError:
                    pass
            else:
                values[name] = word
    return values


def lef_files():
    lef = os.path.join(PLATFORM, "lef")
    cells = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    macros = [f"{name}.lef" for name in MACRO_MASTERS]
    return [os.path.join(lef, name) for name in ["asap7_tech_1x_201209.lef"] + cells + macros]


def liberty_files(corner="SS"):
    lib = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, stamp in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")):
            files.append(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{stamp}.lib.gz")
        files.append(f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    files += [f"{name}.lib" for name in MACRO_MASTERS]
    return [os.path.join(lib, name) for name in files]


def read_netlist(netlist, top):
    tech = Tech()
    for path in lef_files():
        tech.readLef(path)
    for path in liberty_files():
        tech.readLiberty(path)
    design = Design(tech)
    design.readVerilog(netlist)
    design.link(top)
    _loaded.append((tech, design))
    return design.getBlock()


def read_layout(def_path):
    tech = Tech()
    for path in lef_files():
        tech.readLef(path)
    design = Design(tech)
    design.readDef(def_path)
    _loaded.append((tech, design))
    return design.getBlock()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def macros(block, master):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    return sorted(found, key=lambda inst: natural_key(plain_name(inst.getName())))


def plain_name(name):
    return name.replace("\\", "")


def unit(inst):
    return plain_name(inst.getName()).split("/")[0]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()
