import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# the platform's layer map, with the LEF files given by full path, so the DEF may lie anywhere
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef")]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The SRAMs have no layout. The LEF reader draws their abstracts (signal pins, and the supply pins
# that run as M4 straps across the array), which are no layout of theirs: in all three memories a
# strap starts 24 nm from the signal pin on its track, and an unread output pin is a lone 24 nm
# square, so the deck read the abstracts as M4 end-to-end spacing (M4.S.2) and width (M4.W.5)
# faults of the block. Each SRAM stays an empty cell of its name, a black box, whose pins sign-off
# draws and checks against the block's own metal.
def is_sram(cell):
    return cell.name.startswith(("fakeram_", "fakeram7_"))


for cell in layout.each_cell():
    if is_sram(cell):
        cell.clear_shapes()
        cell.clear_insts()

# Cells take their drawn layout from the kit's GDS.
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# the kit's files bring every cell of the library; those the design does not use are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
missing = [name for name in empty if not is_sram(layout.cell(name))]
srams = sorted({cell.name for cell in layout.each_cell() if is_sram(cell)})
if srams != sorted(name for name in empty if is_sram(layout.cell(name))):
    sys.exit(f"gds: SRAM cells with shapes left: {srams}")
if missing:
    sys.exit(f"gds: {len(missing)} cells without layout, first {missing[:5]}")
if len(layout.top_cells()) != 1:
    sys.exit(f"gds: {len(layout.top_cells())} top cells after the merge")

layout.write(gds_file)
print(f"gds: {top.name} with {layout.cells()} cells written to {gds_file}, {len(empty)} SRAM cells without layout")
