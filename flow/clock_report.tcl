source flow/read.tcl
set layout $::env(LAYOUT_DB)
set out_file $::env(CLOCK_REPORT)

read_db $layout
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# functional modes at SS, behind the tree
set ::clock_tree_built 1
set functional {fast slow}
foreach mode $functional {
    set_mode $mode
    define_scene ${mode}_SS -mode $mode -liberty [dict get $liberty SS]
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -$::env(PARASITICS)
}
foreach mode $functional {
    read_sdc -mode $mode constraints/$mode.sdc
}

# Arrival of the rising edge at each clk_core register, from the board clock pin at time zero,
# halfway between early and late as the port budgets count it; the late arrival gives insertion.
set lines {}
set failed 0
foreach mode $functional {
    set_mode $mode
    set master [dict get {fast clk_fast slow clk_slow} $mode]
    set head "(clk_core ^) r "
    set flops {}
    set macros {}
    set latest 0.0
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
        with_output_to_variable text { report_arrival -scene ${mode}_SS -digits 3 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        set middle [expr {($early + $late) / 2}]
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} { lappend macros $middle } else { lappend flops $middle }
        set latest [expr {max($latest, $late)}]
    }
    set flop_skew [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
    set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set everything [concat $flops $macros]
    set all_skew [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
    set macro_range [lmap bound {min max} {
        expr {[llength $macros] ? [tcl::mathfunc::$bound {*}$macros] - $flop_mean : 0.0}
    }]
    # the target holds over every clk_core sink, the memories' clock pins included
    set skew_state [expr {[llength $macros] && $all_skew <= $clock_skew_limit ? "pass" : "FAIL"}]
    set insertion_state [expr {$latest <= $clock_insertion_limit ? "pass" : "FAIL"}]
    if {$skew_state ne "pass" || $insertion_state ne "pass"} { incr failed }
    lappend lines [format "%-5s %-9s %6d flops %3d macros  skew %6.1f ps %s (limit %.0f) over all sinks\
        flops alone %6.1f ps  macros %+6.1f to %+6.1f ps from the flop mean  insertion %6.1f ps %s (limit %.0f)" \
        $mode $master [llength $flops] [llength $macros] $all_skew $skew_state $clock_skew_limit $flop_skew \
        {*}$macro_range $latest $insertion_state $clock_insertion_limit]
}

set out [open $out_file w]
puts $out "clk_core at SS, [file tail $layout], parasitics [expr {[info exists ::env(SPEF)] ? "from [file tail $::env(SPEF)]" : "estimated from $::env(PARASITICS)"}]"
foreach line $lines { puts $out $line; puts "clock: $line" }
close $out
if {$failed} { error "clock: $failed mode(s) miss the skew or insertion target" }
