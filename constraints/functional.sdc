# clk_core and the ports of the two functional modes; the mode file names the selected board clock
# ($core_master) and the stream budgets

# the selected board clock leaves the clock mux here
create_generated_clock -name clk_core -source [get_ports $core_master] -master_clock $core_master \
    -divide_by 1 -combinational [get_pins $clk_core_pin]
set_clock_uncertainty -setup [setup_uncertainty $core_master] [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# test clocking and the reset bypass are off in functional modes
set_case_analysis 0 [get_ports test_mode]
# no scan shift in functional modes
set_case_analysis 0 [get_ports scan_en]
# The rate select is a register behind a synchronizer and a clock gate. The idle gate's output is held
# at 1, its value while its enable is low, where it enters the combining NAND. A constant on the gate's
# enable would stop OpenSTA from passing the live clock as well, and clock groups would need both clocks
# on the mux output, which the tree builder refuses.
set_case_analysis 1 [get_pins [dict get $mux_leg $idle_master]]

# stream ports, against the mean clk_core arrival at the registers
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max $stream_input_budget $grid_inputs
set_input_delay {*}$core_reference -min 0.0 $grid_inputs
set_output_delay {*}$core_reference -max $stream_output_budget $llr_outputs
set_output_delay {*}$core_reference -min 0.0 $llr_outputs

# AHB slave
set bus_reference [at_mean_arrival hclk]
set_input_delay {*}$bus_reference -max 1200.0 $ahb_inputs
set_input_delay {*}$bus_reference -min 0.0 $ahb_inputs
set_output_delay {*}$bus_reference -max 1200.0 $ahb_outputs
set_output_delay {*}$bus_reference -min 0.0 $ahb_outputs

# resets
# rst_n is asserted asynchronously and released through its synchronizer, so only its reach is bounded,
# to one core period (the synchronizer flops and the grid_ready and llr_valid gates)
set_max_delay -ignore_clock_latency [dict get $period $core_master] -from [get_ports rst_n]
# asynchronous assertion, no hold relation
set_false_path -hold -from [get_ports rst_n]
# hresetn likewise, bounded to one hclk period
set_max_delay -ignore_clock_latency [dict get $period hclk] -from [get_ports hresetn]
# asynchronous assertion, no hold relation
set_false_path -hold -from [get_ports hresetn]

# bus and core
# Configuration, stores and the rate hold cross by four-phase handshakes whose flags are synchronized,
# so the data is bounded by the faster period and has no hold check.
set_max_delay -ignore_clock_latency [crossing_bound hclk $core_master] -from [get_clocks hclk] -to [get_clocks clk_core]
# handshake crossing, no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# acknowledges, core reset and status back to the bus
set_max_delay -ignore_clock_latency [crossing_bound $core_master hclk] -from [get_clocks clk_core] -to [get_clocks hclk]
# handshake crossing, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# scan inputs
# Each scan_in reaches only the data pin of its chain's first scan flop, which scan_en at 0 turns off
# here; it keeps the budget of that chain's clock so that every input stays constrained. Chain 0
# holds the hclk flops.
set scan_core_inputs [get_ports [lmap chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { format {scan_in[%d]} $chain }]]
set_input_delay {*}$core_reference -max $stream_input_budget $scan_core_inputs
set_input_delay {*}$core_reference -min 0.0 $scan_core_inputs
set_input_delay {*}$bus_reference -max 1200.0 [get_ports {scan_in[0]}]
set_input_delay {*}$bus_reference -min 0.0 [get_ports {scan_in[0]}]
