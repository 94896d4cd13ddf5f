# static timing of the edited netlist before routing, or of the routed ECO layout, one corner a session, every mode
set corners [list $::env(CORNER)]
source flow/read.tcl
source flow/timing.tcl
set build $::env(STAGE_DIR)

if {[info exists ::env(SPEF)]} {
    # the routed ECO layout on its extracted parasitics
    read_db $::env(LAYOUT_DB)
    source flow/scenes.tcl
    read_spef $::env(SPEF)
} else {
    read_def $::env(APPLIED_DEF)
    source $platform/setRC.tcl
    source flow/scenes.tcl
    estimate_parasitics -placement
}

# paths through the used spares first, hold before setup; then the whole design
set pins {}
foreach name [split [string trim [read [open $::env(SPARES_USED)]]] \n] {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
}
set out [open $build/timing_$::env(CORNER).txt w]
foreach check {min max} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set path [find_timing_paths -scenes $scene -path_delay $check -through $pins -group_path_count 1]
        set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
        set whole [expr {$check eq "min" ? [worst_slack -min -scene $scene] : [worst_slack -max -scene $scene]}]
        puts "eco timing $scene [expr {$check eq "min" ? "hold" : "setup"}]: through the edit [format %.1f $slack] ps, whole design [format %.1f $whole] ps"
        puts $out "$scene $check $slack $whole"
        report_checks -scenes $scene -path_delay $check -through $pins -group_path_count 3 -format full_clock_expanded \
            > $build/paths_${scene}_$check.rpt
    }
}
close $out
