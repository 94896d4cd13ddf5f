# Release 2.3: a slot claims a committed set only with the request that clk_core had seen when the
# port accepted its first RE, as a metal-only ECO on release 2.2's routed database, from the
# patched copy of the RTL and bench that the build makes under build/eco4/src
include = "signoff/agusan_slrx.limits.toml"
design = "build/eco4/src/design.json"
patience = 3

[vars]
layout = "build/eco4/final/agusan_slrx"

[files]
synth = "build/eco4/synth/agusan_slrx.v"
def = "$layout.def"
gds = "$layout.gds"

# modes, main first
[[mode]]
name = "fast"
sdc = ["constraints/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the project's own simulation model
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram_model.sv", "tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram_model.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram_model.sv", "tb/fakeram7_128x64.sv"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.commit_req", "u_ahb.store_req", "u_grid_in.commit_ack", "u_grid_in.frame_err",
        "u_grid_in.hold_ack", "u_rate_seq.hold_req", "u_weights.store_ack"]
reason = "four-phase handshake levels and the frame-error toggle, each into its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn", "rst_n", "u_clk_rst.u_core_rst_sync.q"]
reason = "resets assert asynchronously and release through the two-stage reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.store_word"]
reason = "the store word is copied into its own register before the request and held from the request until the acknowledge, through a bus reset too, and clk_core writes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cset"]
reason = "the committed set is frozen in hclk from the commit request until the acknowledge, and clk_core copies it only after the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_clk_rst.u_clk_mux.fast_on", "u_clk_rst.u_clk_mux.slow_on", "u_rate_seq.rate_slow"]
to = ["u_clk_rst.u_clk_mux.fast_meta", "u_clk_rst.u_clk_mux.slow_meta"]
reason = "glitch-free clock mux: each side's first enable stage takes the select and the other side's enable, both levels that change once per switch while the sequencer holds the select; the clock unit bench checks every clk_core phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.u_clk_mux.fast_on", "u_clk_rst.u_clk_mux.slow_on"]
to = ["u_rate_seq.u_fast_sync.meta", "u_rate_seq.u_slow_sync.meta"]
reason = "the mux reports each side's enable to the sequencer through a two-stage synchronizer"

# structure
[[allow]]
what = "latch"
names = ["u_clk_rst.u_clk_mux.u_fast_latch", "u_clk_rst.u_clk_mux.u_slow_latch"]
reason = "each clock mux enable passes a latch that is open while its clock is low, so its NAND gate sees it change only in the low phase"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes SEQ and NONSEQ alike, so only htrans[1] is read"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_out is gated by test_mode"

# scan inputs in the functional modes, where scan_en at 0 turns their chain's first data pin off;
# each keeps the budget of its chain's clock (chain 0 is the hclk chain)
[[timing.port]]
name = ["scan_in[0]"]
modes = ["fast", "slow"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = ["scan_in*"]
modes = ["fast"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_in*"]
modes = ["slow"]
input_ns = [0.0, 0.815]

# workload power at SS in FAST, 10% below release 1.1's 137.8 mW
[[goal]]
figure = "power_mw"
max = 124.0

# the start is release 2.2's routed layout as the build makes it; only metal and vias may change
[frozen]
start = "build/eco3/final/agusan_slrx.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# the ECO's own targets: no cell added, moved or removed, and no net rerouted beyond the edit's list
# of changed nets (ECO record of release 2.3)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
