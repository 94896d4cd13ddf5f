# times in ps and capacitances in fF, the units of the ASAP7 libraries

source /opt/signoff/sdc.tcl

set period [dict create clk_fast 952.38 clk_slow 2034.5 hclk 2500.0 scan_clk 10000.0]

# 3% of the period, rounded up to 0.01 ps so that it never falls below the limit
proc setup_uncertainty {clock} {
    expr {ceil(0.03 * [dict get $::period $clock] * 100.0) / 100.0}
}

# board clocks
create_clock -name clk_fast -period [dict get $period clk_fast] [get_ports clk_fast]
create_clock -name clk_slow -period [dict get $period clk_slow] [get_ports clk_slow]
create_clock -name hclk -period [dict get $period hclk] [get_ports hclk]

foreach clock {clk_fast clk_slow hclk} {
    set_clock_uncertainty -setup [setup_uncertainty $clock] [get_clocks $clock]
    set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}

# clock mux output, where clk_core is defined, and its two inputs (A from the fast gate, B from the slow one)
set clk_core_pin u_clk_rst/u_clk_mux/u_mux_or/Y
set mux_cell [file dirname $clk_core_pin]
set mux_leg [dict create clk_fast $mux_cell/A clk_slow $mux_cell/B]

# port groups
set grid_inputs [get_ports {grid_valid grid_data[*] grid_sym[*] grid_first grid_last llr_ready}]
set llr_outputs [get_ports {llr_valid llr_data[*] llr_count[*] llr_last grid_ready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set clock_ports [get_ports {clk_fast clk_slow hclk scan_clk}]

# board drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# clock-mux synchronizers
# clk_fast, clk_slow and hclk are asynchronous. Each crossing between them is a single select or
# status bit into a two-stage synchronizer, so it is bounded by the faster period and has no hold
# check. A clock group would remove the bound, so none is used.
proc crossing_bound {from to} {
    expr {min([dict get $::period $from], [dict get $::period $to])}
}

# select from the rate sequencer into the fast gate
set_max_delay -ignore_clock_latency [crossing_bound hclk clk_fast] -from [get_clocks hclk] -to [get_clocks clk_fast]
# select crossing, no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_fast]
# select from the rate sequencer into the slow gate
set_max_delay -ignore_clock_latency [crossing_bound hclk clk_slow] -from [get_clocks hclk] -to [get_clocks clk_slow]
# select crossing, no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_slow]
# fast gate status into the rate sequencer
set_max_delay -ignore_clock_latency [crossing_bound clk_fast hclk] -from [get_clocks clk_fast] -to [get_clocks hclk]
# status crossing, no hold relation
set_false_path -hold -from [get_clocks clk_fast] -to [get_clocks hclk]
# slow gate status into the rate sequencer
set_max_delay -ignore_clock_latency [crossing_bound clk_slow hclk] -from [get_clocks clk_slow] -to [get_clocks hclk]
# status crossing, no hold relation
set_false_path -hold -from [get_clocks clk_slow] -to [get_clocks hclk]
# interlock from the fast gate to the slow one
set_max_delay -ignore_clock_latency [crossing_bound clk_fast clk_slow] -from [get_clocks clk_fast] -to [get_clocks clk_slow]
# interlock crossing, no hold relation
set_false_path -hold -from [get_clocks clk_fast] -to [get_clocks clk_slow]
# interlock from the slow gate to the fast one
set_max_delay -ignore_clock_latency [crossing_bound clk_slow clk_fast] -from [get_clocks clk_slow] -to [get_clocks clk_fast]
# interlock crossing, no hold relation
set_false_path -hold -from [get_clocks clk_slow] -to [get_clocks clk_fast]
