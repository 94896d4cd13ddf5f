# Agusan-SLRX block limits, from the block implementation specification
kind = "block"
kit = "asap7"
cells = 85000                        # planned size; the size check allows 1.5 times

[limits]
ir_drop_pct = 3                      # static drop per rail

# setup at SS (0.63 V, 100 C), hold at FF as well
[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = ["clk_fast"]
modes = ["fast", "slow", "shift"]
period_ns = 0.95238
uncertainty_ns = [0.008, 0.02858]

[[timing.clock]]
name = ["clk_slow"]
modes = ["fast", "slow", "shift"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name = ["clk_core"]
modes = ["fast"]
period_ns = 0.95238
uncertainty_ns = [0.008, 0.02858]

[[timing.clock]]
name = ["clk_core"]
modes = ["slow"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name = ["hclk"]
modes = ["fast", "slow", "shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# grid input and LLR output budgets, synchronous to clk_core
[[timing.port]]
name = ["grid_*", "llr_*"]
modes = ["fast"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["grid_*", "llr_*"]
modes = ["slow"]
input_ns = [0.0, 0.815]
output_ns = [0.0, 0.915]

[[timing.port]]
name = ["ahb_*"]
modes = ["fast", "slow"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# scan shift: 5 ns on every port that is timed
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# drop analysis at the targets' corner, with macro power at 1.05 GHz
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram_256x64 = 0.7
macro_mw.fakeram7_128x64 = 0.4

# first LLR of a span within 34 cycles of the closing DMRS symbol's last RE
[[goal]]
figure = "bench_max_latency_cycles"
max = 34

# one RE per lane per cycle over a four-symbol span of 5,088 REs
[[goal]]
figure = "re_per_lane_cycle"
value = "5088 / (bench_span_cycles * bench_lanes)"
min = 0.98

# the span drains inside one 120 kHz symbol (8.92 us at 1.05 GHz)
[[goal]]
figure = "bench_span_cycles"
max = 9366

# outline at RTL freeze: 3:2, 63% utilization of the frozen netlist's 12,082 um2 of cells
# and 31,621 um2 of macros (core 69,370 um2), with a margin of four rows
[[goal]]
figure = "die_area_um2"
max = 70600
