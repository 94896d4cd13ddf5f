set corners {SS FF}
source flow/read.tcl
set_thread_count 2
read_db $::env(LAYOUT_DB)

# fast mode at SS and FF with the layout's parasitics, derates off as in the clock duty report
set ::clock_tree_built 1
set_mode fast
foreach corner $corners {
    define_scene fast_$corner -mode fast -liberty [dict get $liberty $corner]
}
read_sdc -mode fast constraints/fast.sdc
read_spef $::env(SPEF)
unset_timing_derate

# latest rise arrival and both phases at a clock pin, late at SS and early at FF
proc edges {scene pin} {
    set index [expr {[string match *_SS $scene] ? 1 : 0}]
    set clock ""
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name edge rise_early rise_late fall_early fall_late]} {
            if {$name eq "clk_fast" && $clock eq "clk_core"} continue
            set clock $name
            if {$edge eq "^"} { set rise [lindex [list $rise_early $rise_late] $index] }
            if {$edge eq "v"} { set fall [lindex [list $fall_early $fall_late] $index] }
        }
    }
    if {![info exists rise] || ![info exists fall]} { error "eco leaves: no arrival at [get_full_name $pin] in $scene" }
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    list $clock $rise [expr {$fall - $half - $rise}] $half
}

# each candidate leaf: sinks, latest rise at SS, shortest high and low phase at SS and FF
set out [open $::env(LEAF_REPORT) w]
foreach leaf [split [string trim [read [open $::env(LEAF_LIST)]]] \n] {
    set pins [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
    set latest 0.0
    set short_high 1e9
    set short_low 1e9
    set clock ""
    foreach pin $pins {
        foreach corner $corners {
            lassign [edges fast_$corner $pin] clock rise distortion half
            if {$corner eq "SS" && $rise > $latest} { set latest $rise }
            set high [expr {$half + $distortion}]
            set low [expr {$half - $distortion}]
            set short_high [expr {min($short_high, $high)}]
            set short_low [expr {min($short_low, $low)}]
        }
    }
    puts $out [format "%s %s %d %.2f %.2f %.2f" $leaf $clock [llength $pins] $latest $short_high $short_low]
}
close $out
puts "eco leaves: [llength [split [string trim [read [open $::env(LEAF_REPORT)]]] \n]] leaves timed"
