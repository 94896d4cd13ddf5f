import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design as flow

def_path, plan_path = sys.argv[1:3]
pending_path = sys.argv[3] if len(sys.argv) > 3 else None
clock_path = sys.argv[4] if len(sys.argv) > 4 else None
drc_path = sys.argv[5] if len(sys.argv) > 5 else None
cfg = flow.settings()
block = flow.read_layout(def_path)
with open(plan_path) as text:
    plan = json.load(text)
dbu = block.getDbUnitsPerMicron()
failures = []
listed = []

# a miss passes only where signoff/pending lists its key
pending = set()
if pending_path:
    with open(pending_path) as text:
        pending = {line.split()[0] for line in text if line.strip() and not line.startswith("#")}


def check(ok, message, key="floorplan"):
    if ok:
        print("ok    " + message)
    elif key in pending:
        print(f"open  {message} (pending as {key})")
        listed.append(message)
    else:
        print(f"FAIL  {message} (key {key})")
        failures.append(message)


def box_um(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


# the layout's rows are cut round the macros, so the core is the plan's, held to the layout's die
die = box_um(block.getDieArea())
core = plan["core"]
core_area = (core[2] - core[0]) * (core[3] - core[1])
check(all(abs(a - b) < 1e-3 for a, b in zip(die, plan["die"])), f"die as planned, {die}")

# utilization: synthesized cells and macros over the core
check(abs(cfg["utilization"] - 0.63) < 1e-9, f"utilization target in the settings is {cfg['utilization']}")
planned = (plan["cell_area"] + plan["macro_area"]) / core_area
check(abs(planned - 0.63) <= 0.005, f"planned utilization {100 * planned:.2f}% (63 +- 0.5)", "utilization")
insts = list(block.getInsts())
filling = ("FILLER", "DECAP")
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
                  if not inst.getMaster().getName().startswith(filling)) / dbu ** 2
print(f"info  utilization {100 * placed_area / core_area:.2f}% of the core with macros, taps, scan flops, "
      f"clock tree and repair (fillers and decaps left out)")

# outline: 3:2, long edge west
width, height = die[2] - die[0], die[3] - die[1]
check(abs(height / width - 1.5) <= 0.0075, f"die {width:.3f} x {height:.3f} um, height/width {height / width:.4f}", "outline")

# macros: bands, orientation and keep-outs
macros = [inst for inst in insts if inst.getMaster().isBlock()]
check(len(macros) == 26, f"{len(macros)} macros")
halo = cfg["macro_halo"]
expected = {}
for band, at_top, orients in ((cfg["north_store"], True, ("MY", "R0")), (cfg["south_store"], False, ("R180", "MX"))):
    band_macros = sorted((m for m in macros if flow.unit(m) == band and m.getMaster().getName() == "fakeram_256x128"),
                         key=lambda m: m.getBBox().xMin())
    check(len(band_macros) == 10, f"{band}: {len(band_macros)} macros in its band")
    for index, inst in enumerate(band_macros):
        box = box_um(inst.getBBox())
        row = 0.27
        edge_ok = 0 <= core[3] - box[3] < row if at_top else abs(box[1] - core[1]) < 1e-3
        if not edge_ok:
            check(False, f"{flow.plain_name(inst.getName())} off its band edge")
        expected[inst.getName()] = orients[index % 2]
for inst in macros:
    if inst.getMaster().getName() in ("fakeram_256x64", "fakeram7_128x64"):
        expected[inst.getName()] = "R0"
        box = box_um(inst.getBBox())
        if not (plan["middle_band"][0] <= box[1] and box[3] <= plan["middle_band"][1] and box[0] > (core[0] + core[2]) / 2):
            check(False, f"{flow.plain_name(inst.getName())} outside the east end of the middle band")
wrong = [flow.plain_name(m.getName()) for m in macros if m.getOrient() != expected.get(m.getName())]
check(not wrong, f"macro orientation ({len(wrong)} wrong{': ' + ', '.join(wrong[:4]) if wrong else ''})")

boxes = [(m, box_um(m.getBBox())) for m in macros]
close = []
for i, (first, a) in enumerate(boxes):
    if a[0] < core[0] - 1e-3 or a[1] < core[1] - 1e-3 or a[2] > core[2] + 1e-3 or a[3] > core[3] + 1e-3:
        close.append(flow.plain_name(first.getName()) + " outside the core")
    for second, b in boxes[i + 1:]:
        gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
        if gap < halo - 1e-3:
            close.append(f"{flow.plain_name(first.getName())} and {flow.plain_name(second.getName())} {gap:.3f} um apart")
check(not close, f"macros at least the {halo} um keep-out apart ({len(close)} not{': ' + close[0] if close else ''})")

intruders = 0
for inst in insts:
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    c = box_um(inst.getBBox())
    for _, b in boxes:
        if c[0] < b[2] + halo and c[2] > b[0] - halo and c[1] < b[3] + halo and c[3] > b[1] - halo:
            intruders += 1
            break
check(intruders == 0, f"{intruders} cells inside a macro keep-out")

# pins
def bus(name, count):
    return [f"{name}[{bit}]" for bit in range(count)]


orders = {
    "grid": ["grid_valid", "grid_ready", "grid_first", "grid_last"] + bus("grid_sym", 4) + bus("grid_data", 64),
    "llr": ["llr_valid", "llr_ready"] + bus("llr_count", 6) + ["llr_last"] + bus("llr_data", 192),
}
places = {}
for term in block.getBTerms():
    shapes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not shapes:
        places[term.getName()] = None
        continue
    box = shapes[0]
    places[term.getName()] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu,
                              box.getTechLayer().getName())
unplaced = [name for name, place in places.items() if place is None]
check(not unplaced, f"{len(unplaced)} unplaced pins", "pins")
middle = (die[1] + die[3]) / 2
for label, order in orders.items():
    upper = label == "grid"
    ys = [places[name][1] for name in order if places.get(name)]
    side_ok = all(abs(places[name][0] - die[0]) < 0.5 and (places[name][1] > middle) == upper for name in order)
    check(side_ok, f"{label}_* on the {'upper' if upper else 'lower'} half of the west edge", "pins")
    check(all(a > b for a, b in zip(ys, ys[1:])), f"{label}_* in the team's order, north to south", "pins")
north_groups = [
    ("ahb_*", lambda n: n.startswith("ahb_"), 0, 1 / 3),
    ("clocks and resets", lambda n: n in ("clk_fast", "clk_slow", "hclk", "scan_clk", "rst_n", "hresetn"), 1 / 3, 2 / 3),
    ("test and scan", lambda n: n == "test_mode" or (n.startswith("scan_") and n != "scan_clk"), 2 / 3, 1),
]
for label, member, begin, end in north_groups:
    names = [n for n in places if member(n) and places[n]]
    low, high = die[0] + begin * width, die[0] + end * width
    bad = [n for n in names if abs(places[n][1] - die[3]) > 0.5 or not low <= places[n][0] <= high]
    check(names and not bad, f"{label} on the north edge, {low:.0f} to {high:.0f} um ({len(bad)} of {len(names)} off)", "pins")

# layers: M1 to M7, signals from M2
tech = block.getDataBase().getTech()
rank = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
low_layer, high_layer = cfg["signal_layers"].split("-")
check(cfg["rail_layer"] == "M1" and cfg["top_layer"] == "M7" and rank[low_layer] >= rank["M1"]
      and high_layer == "M7", f"routing layers in the settings: rails {cfg['rail_layer']}, signals {cfg['signal_layers']}")
high_pins = sorted({p[2] for p in places.values() if p and rank.get(p[2], 0) > rank["M7"]})
check(not high_pins, f"pin layers within M7 ({', '.join(high_pins) or 'none above'})")
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    supply_layers.add(wire.getTechLayer().getName())
top_supply = max(supply_layers, key=lambda name: rank.get(name, 0)) if supply_layers else "none"
check(top_supply == "M7", f"supply straps up to {top_supply}, rails on {'M1' if 'M1' in supply_layers else 'nothing'}")

# threshold voltages: SLVT at most 28% of the logic cells (taps, fillers and decaps left out)
physical = ("TAPCELL", "FILLER", "DECAP")
flavors = {"R": 0, "L": 0, "SL": 0}
for inst in insts:
    name = inst.getMaster().getName()
    match = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", name)
    if match and not match.group(1).startswith(physical):
        flavors[match.group(2)] += 1
logic = sum(flavors.values())
share = flavors["SL"] / logic if logic else 1.0
check(logic > 0 and share <= 0.28, f"SLVT {flavors['SL']} of {logic} logic cells, {100 * share:.1f}% (at most 28%), "
      f"LVT {flavors['L']}, RVT {flavors['R']}", "slvt-share")

# clk_core skew over every sink, the memories' clock pins included, and insertion, from the clock
# report of the same layout
if clock_path:
    lines = [line.split() for line in open(clock_path) if line.split()[:1] in (["fast"], ["slow"])]
    check(len(lines) == 2, f"clock report {os.path.basename(clock_path)} gives {len(lines)} of 2 functional modes", "clock")
    for words in lines:
        skew, insertion = float(words[words.index("skew") + 1]), float(words[words.index("insertion") + 1])
        flops, macros = int(words[words.index("flops") - 1]), int(words[words.index("macros") - 1])
        check(macros == 26, f"clock report counts {macros} memory clock pins in {words[0]} mode (26 memories)", "clock")
        check(skew <= 60.0, f"clk_core skew {skew:.1f} ps over {flops} flops and {macros} memory clock pins in {words[0]} "
              f"mode (at most 60)", "clock-skew")
        check(insertion <= 380.0, f"clk_core insertion {insertion:.1f} ps from {words[1]} (at most 380)", "clock-insertion")

# the router's own check of the filled layout
if drc_path:
    with open(drc_path) as text:
        violations = sum(1 for line in text if line.strip().startswith("violation type"))
    check(violations == 0, f"{violations} routing violations in {os.path.basename(drc_path)}", "router-drc")

print(f"check_floorplan: {len(failures)} failed, {len(listed)} open and pending")
sys.exit(1 if failures else 0)
