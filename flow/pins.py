import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design as flow

netlist, plan_dir = sys.argv[1:3]
cfg = flow.settings()
block = flow.read_netlist(netlist, cfg["top"])
with open(os.path.join(plan_dir, "plan.json")) as text:
    plan = json.load(text)
ports = {term.getName() for term in block.getBTerms()}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# the FFT's order, from the north end of the grid span
grid_order = ["grid_valid", "grid_ready", "grid_first", "grid_last"] + bus("grid_sym", 4) + bus("grid_data", 64)

# the decoder's order: llr_data runs from LLR 0 (bits 5:0) up
llr_order = ["llr_valid", "llr_ready"] + bus("llr_count", 6) + ["llr_last"] + bus("llr_data", 192)

for prefix, order in (("grid_", grid_order), ("llr_", llr_order)):
    have = {name for name in ports if name.startswith(prefix)}
    if have != set(order):
        sys.exit(f"pins: {prefix}* ports and their order differ: {sorted(have ^ set(order))}")

# north edge, west to east: bus, clocks and resets, test and scan
clock_reset = ["clk_fast", "clk_slow", "hclk", "scan_clk", "rst_n", "hresetn"]
ahb = sorted((name for name in ports if name.startswith("ahb_")), key=flow.natural_key)
test_scan = ["test_mode", "scan_en"] + sorted((n for n in ports if n.startswith("scan_")
                                               and n != "scan_en" and n != "scan_clk"), key=flow.natural_key)
placed = set(grid_order) | set(llr_order) | set(ahb) | set(clock_reset) | set(test_scan)
if placed != ports:
    sys.exit(f"pins: ports without a side: {sorted(ports - placed)}, unknown: {sorted(placed - ports)}")

# west spans between the middle of the die and the macro bands
track = 0.048
die, core = plan["die"], plan["core"]
centre = (die[1] + die[3]) / 2
low, high = plan["middle_band"]
spans = (("grid", grid_order, high - 2.0, centre + 1.0), ("llr", llr_order, centre - 1.0, low + 2.0))

west = []
for label, order, top, bottom in spans:
    pitch = math.floor((top - bottom) / (len(order) - 1) / track) * track
    if pitch < cfg["pin_spacing_min"]:
        sys.exit(f"pins: {label} span of {top - bottom:.1f} um is too short for {len(order)} pins")
    for index, name in enumerate(order):
        west.append((name, round(top - index * pitch, 3)))

# north thirds of the die, kept 2 um from the corners
width = die[2] - die[0]
north = [
    ("ahb", ahb, die[0] + 2.0, die[0] + width / 3),
    ("clock_reset", clock_reset, die[0] + width / 3, die[0] + 2 * width / 3),
    ("test_scan", test_scan, die[0] + 2 * width / 3, die[2] - 2.0),
]

with open(os.path.join(plan_dir, "pins.tcl"), "w") as out:
    out.write("set west_pins {\n")
    for name, y in west:
        out.write(f"    {{{name}}} {y}\n")
    out.write("}\n")
    out.write("set north_groups {\n")
    for label, names, begin, end in north:
        out.write(f"    {label} {begin:.3f} {end:.3f} {{{' '.join(names)}}}\n")
    out.write("}\n")

print(f"pins: {len(grid_order)} grid and {len(llr_order)} llr pins west, "
      f"{sum(len(group[1]) for group in north)} north")
