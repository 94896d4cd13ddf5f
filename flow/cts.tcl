set corners {SS FF}
source flow/read.tcl
source flow/timing.tcl
set build $::env(STAGE_DIR)

read_db $::env(PLACED_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# The tree is built in shift mode alone. There scan_clk drives both the clk_core and the hclk
# trees, so the builder balances them against each other and the scan paths between them need
# no hold buffers. The functional modes define clk_core on the mux pin from either board clock,
# and two generated clocks on one pin would stop the builder.
set ::clock_tree_built 0
set_mode $tree_mode
foreach corner $corners {
    define_scene ${tree_mode}_$corner -mode $tree_mode -liberty [dict get $liberty $corner]
}
read_sdc -mode $tree_mode constraints/$tree_mode.sdc

# Clock gates in the slower threshold voltage, before the tree is built so that it balances them.
# The faster gate rises later than it falls at FF, which shortened clk_core's low phase behind it
# below release 1.1's 471.6 ps.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [string map {\\ {}} [$inst getName]]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
        incr swapped
    }
}
puts "cts: $swapped clock gates in $clock_gate_master"

# Clock tree, SRAMs included. The builder keeps the macros' clock pins within a few ps of the
# mean flop arrival; hanging them on register leaves after the tree put them up to 112 um from
# the nearest leaf and 250 ps late.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
source flow/clock_pairs.tcl

# The tree builder balances the clock mux's flip-flops and enable latches with the registers, 250 ps
# behind their NAND gates, which leaves the gating check 124 ps at SS in every mode. Their inputs are
# asynchronous but for the paths among them, so each side's flops and latch take its gate's clock net
# instead, as inside a clock gate cell, and buffers left without a load go.
set removed 0
foreach {gate patterns} $clock_mux_islands {
    set gate_net [[[$block findInst $gate] findITerm A] getNet]
    set island {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend island $inst }
        }
    }
    foreach inst $island {
        set clock_pin [$inst findITerm CLK]
        set old_net [$clock_pin getNet]
        if {$old_net eq $gate_net} continue
        $clock_pin disconnect
        $clock_pin connect $gate_net
        puts "cts: [$inst getName] clocked from [$gate_net getName]"
        while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            set driver [[lindex [$old_net getITerms] 0] getInst]
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
            incr removed
            set old_net $input
        }
    }
}
puts "cts: $removed clock buffers left without a load removed"
write_db $build/4_1_tree.odb

# every mode at every corner, port budgets behind the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc -mode $tree_mode constraints/$tree_mode.sdc
foreach mode [lsearch -all -inline -not -exact $modes $tree_mode] {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty $corner]
    }
    read_sdc -mode $mode constraints/$mode.sdc
}
report_scenes $build tree

# setup, then hold at both corners
set_opt_config -keep_sizing_vt 1 -area_per_period $repair_area_per_period
repair_timing -setup -setup_margin $cts_setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes $build cts

# spare registers, now on their leaves and chains
set spare_registers [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_g*_sdfh_*]
set_dont_touch [get_cells $spare_registers]
puts "cts: [llength $spare_registers] spare registers dont_touch"
write_db $build/4_2_cts.odb
write_def $build/cts.def
report_design_area
