import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design as flow

netlist, out_dir = sys.argv[1:3]
cfg = flow.settings()
block = flow.read_netlist(netlist, cfg["top"])
site = next(s for lib in block.getDataBase().getLibs() for s in lib.getSites() if s.getName() == cfg["site"])
site_width = flow.microns(block, site.getWidth())
row_height = flow.microns(block, site.getHeight())


def area(inst):
    master = inst.getMaster()
    return flow.microns(block, master.getWidth()) * flow.microns(block, master.getHeight())


# outline from the synthesized area at the RTL freeze
instances = list(block.getInsts())
macro_area = sum(area(inst) for inst in instances if inst.getMaster().isBlock())
cell_area = sum(area(inst) for inst in instances if not inst.getMaster().isBlock())
core_target = (cfg.get("outline_cell_area", cell_area) + macro_area) / cfg["utilization"]

# (w - 2m)(a w - 2m) = core area, for die width w, die height a w and margin m
margin, aspect = cfg["core_margin"], cfg["aspect"]
b = 2 * margin * (1 + aspect)
die_width = (b + math.sqrt(b * b - 4 * aspect * (4 * margin * margin - core_target))) / (2 * aspect)
core_width = round((die_width - 2 * margin) / site_width) * site_width
core_height = round((aspect * die_width - 2 * margin) / row_height) * row_height
die = [0.0, 0.0, core_width + 2 * margin, core_height + 2 * margin]
core = [margin, margin, margin + core_width, margin + core_height]


def snap(value, step, origin=0.0):
    return round(origin + math.floor((value - origin) / step + 1e-6) * step, 4)


# grid buffer north and H store south, each five facing pairs that fill the core's width
store_master = "fakeram_256x128"
stores = flow.macros(block, store_master)
north = [inst for inst in stores if flow.unit(inst) == cfg["north_store"]]
south = [inst for inst in stores if flow.unit(inst) == cfg["south_store"]]
if len(north) != 10 or len(south) != 10 or len(stores) != 20:
    sys.exit(f"floorplan: expected 10 + 10 {store_master}, found {len(north)} + {len(south)} of {len(stores)}")

width = flow.microns(block, north[0].getMaster().getWidth())
height = flow.microns(block, north[0].getMaster().getHeight())
pair_gap = 2 * cfg["macro_halo"]
channel = snap((core_width - 10 * width - 4 * pair_gap) / 5, site_width)
if channel < cfg["pair_channel_min"]:
    sys.exit(f"floorplan: pair channel {channel:.3f} um is under {cfg['pair_channel_min']} um")

# macros sit on the row and site grid, so the north band ends up to a row below the core's top
places = []
north_y = snap(core[3] - height, row_height, core[1])
for band, y, orients in ((north, north_y, ("MY", "R0")), (south, core[1], ("R180", "MX"))):
    for pair in range(5):
        left = core[0] + pair * (2 * width + channel + pair_gap)
        for side, inst in enumerate(band[2 * pair:2 * pair + 2]):
            x = snap(left + side * (width + channel), site_width, core[0])
            places.append((inst.getName(), x, y, orients[side]))

# weights and taps in two columns at the east end of the middle band, pins west
weights = flow.macros(block, "fakeram_256x64")
taps = flow.macros(block, "fakeram7_128x64")
if len(weights) != 4 or len(taps) != 2:
    sys.exit(f"floorplan: expected 4 weight and 2 tap macros, found {len(weights)} and {len(taps)}")
columns = [[weights[0], taps[0], weights[1]], [weights[2], taps[1], weights[3]]]
middle = (core[1] + core[3]) / 2
for index, column in enumerate(columns):
    coef_width = flow.microns(block, column[0].getMaster().getWidth())
    x = core[2] - coef_width - (1 - index) * (coef_width + cfg["coef_channel"])
    heights = [flow.microns(block, inst.getMaster().getHeight()) for inst in column]
    top = middle + (sum(heights) + 2 * cfg["coef_gap"]) / 2
    for inst, macro_height in zip(column, heights):
        top -= macro_height
        places.append((inst.getName(), snap(x, site_width, core[0]), snap(top, row_height, core[1]), "R0"))
        top -= cfg["coef_gap"]

middle_band = [core[1] + height + cfg["macro_halo"], north_y - cfg["macro_halo"]]
plan = {
    "die": die,
    "core": core,
    "cell_area": round(cell_area, 3),
    "macro_area": round(macro_area, 3),
    "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
    "pair_channel": channel,
    "middle_band": middle_band,
    "macros": [{"name": n, "x": x, "y": y, "orient": o} for n, x, y, o in places],
}
os.makedirs(out_dir, exist_ok=True)
with open(os.path.join(out_dir, "plan.json"), "w") as out:
    json.dump(plan, out, indent=1)

with open(os.path.join(out_dir, "plan.tcl"), "w") as out:
    out.write(f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
    out.write(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
    out.write(f"set pair_channel {channel}\n")
    out.write("set macro_places {\n")
    for name, x, y, orient in places:
        out.write(f"    {{{name}}} {x} {y} {orient}\n")
    out.write("}\n")

print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, die {die[2]:.3f} x {die[3]:.3f} um, "
      f"core {core_width:.3f} x {core_height:.3f} um, utilization {100 * plan['utilization']:.2f}%, "
      f"pair channel {channel:.3f} um")
