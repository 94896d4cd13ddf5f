# floorplan targets
set top agusan_slrx
set utilization 0.63
set aspect 1.5
set core_margin 1.08

# outline held at the RTL freeze (commit 1fd2598): sized from that netlist's cell area, so that a
# later fix does not move the die
set outline_cell_area 12081.921
set site asap7sc7p5t

# macros
set north_store u_gridbuf
set south_store u_hstore
set macro_halo 1.0
set pair_channel_min 6.0
set coef_channel 8.0
set coef_gap 2.0

# pins
set west_pin_layer M4
set north_pin_layer M5
set pin_spacing_min 0.192

# layers
set rail_layer M1
set signal_layers M2-M7
set top_layer M7

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# placement
set place_density 0.72
# placement repair keeps about 1% of the period in hand for the wires to come
set place_setup_margin 10.0
set clock_mux_gates {u_clk_rst/u_clk_mux/u_fast_nand u_clk_rst/u_clk_mux/u_slow_nand}
set clock_mux_cells {u_clk_rst/u_clk_mux/u_fast_latch u_clk_rst/u_clk_mux/u_slow_latch
    u_clk_rst/u_clk_mux/u_slow_nand u_clk_rst/u_clk_mux/u_fast_nand u_clk_rst/u_clk_mux/u_mux_or
    u_clk_rst/u_core_tmux_func u_clk_rst/u_core_tmux u_clk_rst/u_core_tmux_scan u_clk_rst/u_hclk_tmux}
set threads 8

# Spare groups, each sized for a third of release 1.3's class override ECO when four neighbouring
# groups serve it. The pitch sets the count, and the group box keeps each point clear of halos and
# channels by the clearance. The hclk groups are the four nearest the bus slave.
set spare_pitch 16.0
set spare_clearance 2.0
set spare_group_width 4.0
set spare_group_height 1.2
set spare_hclk_groups 4
set spare_landing 0.072
# reach of the grid: half its diagonal to one group, and a diagonal plus half to four, for all
# logic but the cells among the macros and in the weight column, about 2.4% of it
set spare_reach_one 11.3
set spare_reach_four 25.3
set spare_reach_share 0.97
# inputs of these kinds go to the group's TIEHI, the rest to its TIELO, so both ties share the load
set spare_high_kinds {nor2 oai22 inv buf}
set spare_mix {
    SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 AO22x1_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2
    BUFx4f_ASAP7_75t_R 6 TIEHIx1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1
}

# modes
set modes {fast slow shift}

# clock tree
set tree_mode shift
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_max_skew 50.0
set clock_pair_cells {BUFx16f_ASAP7_75t_SL INVx13_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL INVx11_ASAP7_75t_SL
    BUFx12_ASAP7_75t_SL INVx11_ASAP7_75t_SL BUFx8_ASAP7_75t_SL INVx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL INVx4_ASAP7_75t_SL}
set clock_pair_starts {clk_fast 0 clk_slow 0 u_clk_rst/u_core_tmux/Y 1}
set clock_narrow_start u_clk_rst/u_core_tmux/Y
set clock_narrow_cells {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_mux_islands {
    u_clk_rst/u_clk_mux/u_fast_nand {u_clk_rst/u_clk_mux/u_fast_latch u_clk_rst/u_clk_mux/fast_*}
    u_clk_rst/u_clk_mux/u_slow_nand {u_clk_rst/u_clk_mux/u_slow_latch u_clk_rst/u_clk_mux/slow_*}
}
set clock_gate_pattern */u_icg
set clock_gate_master ICGx1_ASAP7_75t_R
set clock_wire_layer M5
set clock_trunk_layers M5-M7
set cts_setup_margin 0.0
# Behind the tree the repairs may spend up to 10% more area for 1% of the period. With the default
# they stopped 22 to 30 ps short on lane paths between gated branches, 16,000 um2 of the core free.
set repair_area_per_period 10
set hold_margin 5.0

# routing
set route_adjustment 0.25
set route_setup_margin 0.0

# Repair on extracted parasitics. Sign-off reads hold at FF up to 6.4 ps below the flow's own
# timing, at SRAM data pins, so the routed repair keeps 10 ps.
set eco_hold_margin 10.0

# a register whose setup still misses after the routed repair may take its clock through a buffer
# of its own, where its hold and the paths it launches have this much room
set skew_buffer BUFx2_ASAP7_75t_SL
set skew_hold_room 25.0
set skew_setup_room 25.0
set skew_insertion_room 15.0

# fill
set fill_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# clock targets at SS, in ps
set clock_skew_limit 60.0
set clock_insertion_limit 380.0
