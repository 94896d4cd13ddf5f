set corners {SS FF}
source flow/read.tcl
set_thread_count [expr {[info exists ::env(DUTY_THREADS)] ? $::env(DUTY_THREADS) : 2}]
set layout $::env(LAYOUT_DB)
set out_file $::env(DUTY_REPORT)
set min_phase [expr {[info exists ::env(MIN_PHASE)] ? $::env(MIN_PHASE) : 476.0}]

foreach file [list $layout $::env(SPEF)] {
    if {![file isfile $file] || [file size $file] == 0} { error "duty: $file is missing or empty" }
}
read_db $layout

# fast mode at SS and FF with the final layout's parasitics
set ::clock_tree_built 1
set_mode fast
foreach corner $corners {
    define_scene fast_$corner -mode fast -liberty [dict get $liberty $corner]
}
read_sdc -mode fast constraints/fast.sdc
read_spef $::env(SPEF)

# The derates are taken off so that the figures match the delay files of the timed simulation.
# The test mux keeps its worst arc over the states of its idle inputs, which the simulation does not.
unset_timing_derate

# arrival of the board clock's rising and falling edges at a pin, late at SS and early at FF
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
    if {![info exists rise] || ![info exists fall] || ![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "duty: no rise and fall arrival at [get_full_name $pin] in $scene"
    }
    # both clocks have the default waveform, which falls at half the period
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    list $rise [expr {$fall - $half}] $half
}

set sinks [all_registers -rise_clock clk_core -edge_triggered -clock_pins]
if {[llength $sinks] == 0} { error "duty: no clk_core sinks" }
set lines {}
set failed 0
foreach corner $corners {
    set scene fast_$corner
    foreach name {u_clk_rst/u_clk_mux/u_mux_or/Y u_clk_rst/u_core_tmux/Y} {
        lassign [edges $scene [get_pins $name]] rise fall half
        set distortion [expr {$fall - $rise}]
        lappend lines [format "%s %-30s rise %7.2f fall %7.2f  distortion %+6.2f ps  high %6.2f low %6.2f ps" \
            $corner $name $rise $fall $distortion [expr {$half + $distortion}] [expr {$half - $distortion}]]
    }

    # clk_core registers and macros
    set lowest {}
    set highest {}
    set total 0.0
    foreach pin $sinks {
        lassign [edges $scene $pin] rise fall half
        set distortion [expr {$fall - $rise}]
        set total [expr {$total + $distortion}]
        if {$lowest eq "" || $distortion < [lindex $lowest 0]} { set lowest [list $distortion [get_full_name $pin]] }
        if {$highest eq "" || $distortion > [lindex $highest 0]} { set highest [list $distortion [get_full_name $pin]] }
    }
    set short_high [expr {$half + [lindex $lowest 0]}]
    set short_low [expr {$half - [lindex $highest 0]}]
    set state [expr {min($short_high, $short_low) >= $min_phase ? "pass" : "FAIL"}]
    if {$state ne "pass"} { incr failed }
    lappend lines [format "%s %d sinks  distortion %+6.2f to %+6.2f ps, mean %+6.2f  shortest high %6.2f low %6.2f ps %s (limit %.2f)" \
        $corner [llength $sinks] [lindex $lowest 0] [lindex $highest 0] [expr {$total / [llength $sinks]}] \
        $short_high $short_low $state $min_phase]
    lappend lines "$corner   shortest high at [lindex $lowest 1], shortest low at [lindex $highest 1]"
}

set out [open $out_file w]
puts $out "clk_core duty in the fast mode, [file tail $layout], parasitics from [file tail $::env(SPEF)], no derate"
foreach line $lines { puts $out $line; puts "duty: $line" }
close $out
if {$failed} { error "duty: $failed corner(s) leave a clk_core phase under $min_phase ps" }
