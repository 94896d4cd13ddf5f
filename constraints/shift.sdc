# scan shift: scan_clk on the clk_core and hclk roots

source constraints/common.sdc

create_clock -name scan_clk -period [dict get $period scan_clk] [get_ports scan_clk]
set_clock_uncertainty -setup [setup_uncertainty scan_clk] [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# the test muxes put scan_clk on both roots and bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n released while the chains shift. Its combinational path to grid_ready and
# llr_valid could not fit the two 5 ns port budgets in one scan_clk period.
set_case_analysis 1 [get_ports rst_n]
# hresetn is held released while the chains shift, as rst_n
set_case_analysis 1 [get_ports hresetn]

# every port but the clocks, scan_en and the resets included
set shift_reference [at_mean_arrival scan_clk]
set_input_delay {*}$shift_reference -max 5000.0 [all_inputs -no_clocks]
set_input_delay {*}$shift_reference -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$shift_reference -max 5000.0 [all_outputs]
set_output_delay {*}$shift_reference -min 0.0 [all_outputs]

# clock mux and scan clock
# The mux synchronizers keep their board clocks while the rate sequencer runs on scan_clk. Select and
# status are single bits into two-stage synchronizers, bounded by the faster period with no hold check.
set_max_delay -ignore_clock_latency [crossing_bound scan_clk clk_fast] -from [get_clocks scan_clk] -to [get_clocks clk_fast]
# select crossing, no hold relation
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_fast]
# select into the slow gate
set_max_delay -ignore_clock_latency [crossing_bound scan_clk clk_slow] -from [get_clocks scan_clk] -to [get_clocks clk_slow]
# select crossing, no hold relation
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_slow]
# fast gate status into the sequencer
set_max_delay -ignore_clock_latency [crossing_bound clk_fast scan_clk] -from [get_clocks clk_fast] -to [get_clocks scan_clk]
# status crossing, no hold relation
set_false_path -hold -from [get_clocks clk_fast] -to [get_clocks scan_clk]
# slow gate status into the sequencer
set_max_delay -ignore_clock_latency [crossing_bound clk_slow scan_clk] -from [get_clocks clk_slow] -to [get_clocks scan_clk]
# status crossing, no hold relation
set_false_path -hold -from [get_clocks clk_slow] -to [get_clocks scan_clk]
