"""Cells by unit from the kept-hierarchy synthesis report, beside the flat netlist's total."""
import re
import sys

report, netlist = sys.argv[1:3]
text = open(report).read()
modules = {name: (int(count), float(area)) for name, count, area in
           re.findall(r"=== (\S+) ===\s*\n(?:.*\n)*?\s*(\d+)\s+([\d.]+) cells", text)}
netlist_text = open(netlist).read()
top = re.search(r"^module (\w+)", netlist_text, re.M).group(1)
# lane is the only unit built more than once; its copies are the u_lane[i] of the flat netlist
instances = {"lane": len(set(re.findall(r"u_lane\[(\d+)\]", netlist_text)))}

hierarchy = modules.pop("design hierarchy", None)
flat_cells = len(re.findall(r"^\s+\w+_ASAP7_75t_\w+\s+\S+\s*\(|^\s+fakeram\w*\s+\S+\s*\(", netlist_text, re.M))
print(f"{'unit':<12} {'instances':>9} {'cells':>8} {'area um2':>10}")
for name, (count, area) in sorted(modules.items(), key=lambda item: -item[1][0]):
    copies = instances.get(name, 1)
    print(f"{name:<12} {copies:>9} {count * copies:>8} {area * copies:>10.1f}")
if hierarchy:
    print(f"{'kept total':<12} {'':>9} {hierarchy[0]:>8} {hierarchy[1]:>10.1f}")
print(f"{'flat ' + top:<12} {'':>9} {flat_cells:>8}")
