"""Nets whose wiring differs between the start layout and the ECO layout.

python3 flow/eco_wires.py START.def ECO.def ALLOWED.txt REPORT.txt [MOVED_CLOCKS.txt]

Lists every rerouted net, and those outside ALLOWED (the nets that the ECO routes), and fails when
a clock net changed that is not a leaf which gained a register.
"""
import re
import sys

start_path, eco_path, allowed_path, report_path = sys.argv[1:5]
moved_path = sys.argv[5] if len(sys.argv) > 5 else None
allowed = set(open(allowed_path).read().split())


def wiring(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for entry in re.findall(r"^ *- .*?;[ \t]*$", text[start:end + 1], re.S | re.M):
        name = entry.split(None, 2)[1]
        routed = entry.find("+ ROUTED")
        nets[name] = " ".join(entry[routed:].split()) if routed >= 0 else ""
    return nets


before = wiring(start_path)
after = wiring(eco_path)
changed = sorted(name for name in before if name in after and before[name] != after[name])
added = sorted(name for name in after if name not in before)
outside = [name for name in changed if name not in allowed]
clocks = [name for name in changed if name.startswith("clknet")]
lines = [f"eco wires: {len(changed)} start nets rerouted, {len(added)} new nets routed, "
         f"{len(outside)} rerouted outside the ECO's nets, {len(clocks)} clock nets rerouted ({' '.join(clocks)})"]
lines += [f"rerouted {name}" for name in changed]
open(report_path, "w").write("\n".join(lines) + "\n")
print(lines[0])
# The router's repair may reroute a neighbouring signal net; a clock net must not move unless it
# is a leaf that gained a register.
moved_clocks = [name for name in clocks if name not in allowed or not name.startswith("clknet_leaf_")]
if moved_path:
    # a round of the route stage takes these back from the start layout
    open(moved_path, "w").write("".join(f"{name}\n" for name in moved_clocks))
elif moved_clocks:
    sys.exit(f"eco wires: FAIL, clock nets rerouted beyond the leaves that gained registers: {moved_clocks[:5]}")
