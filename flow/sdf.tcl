set corners [list $::env(CORNER)]
source flow/read.tcl
if {[info exists ::env(SDF_THREADS)]} { set_thread_count $::env(SDF_THREADS) }
set corner $::env(CORNER)

read_db $::env(FINAL_DB)

# fast mode at one corner, with the final layout's parasitics
set ::clock_tree_built 1
set_mode fast
define_scene fast_$corner -mode fast -liberty [dict get $liberty $corner]
read_sdc -mode fast constraints/fast.sdc
read_spef $::env(SPEF)

# The delays must hold in both rates and in test mode, so the constants of the fast mode are taken
# off and arcs that the mode leaves unused are written as well.
unset_case_analysis [get_pins [dict get $mux_leg $idle_master]]
unset_case_analysis [get_ports {test_mode scan_en}]
write_sdf -scene fast_$corner -divider / -digits 4 -compute_unused_arcs $::env(SDF)

# mean register arrivals, against which the port budgets launch
set arrivals [open $::env(SDF).arrival w]
foreach clock {clk_core hclk} {
    puts $arrivals "$clock [format %.1f [mean_clock_arrival $clock]]"
}
close $arrivals

puts "sdf: $corner written to $::env(SDF)"
