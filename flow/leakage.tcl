set corners {SS FF}
source flow/read.tcl
source flow/timing.tcl
set build $::env(STAGE_DIR)
set start [clock seconds]

# slack steps for each swap, in ps, and the setup margin that every scene keeps
set leak_setup_margin 10.0
set leak_thresholds {150 80 50 35 25 18 14 12}
set leak_vt_steps {SL L L R}

read_db $::env(ROUTED_DB)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
source flow/scenes.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes $build routed

# leakage by cell group at SS; leakage does not depend on activity
proc report_leakage {stage} {
    report_power -scene fast_SS -format json -digits 4 > $::build/power_$stage.json
    set file [open $::build/power_$stage.json]
    set power [read $file]
    close $file
    set cells 0.0
    set line {}
    foreach group {Sequential Combinational Clock Macro} {
        regexp [format {"%s": \{[^\}]*"leakage": ([^,]+),} $group] $power -> leakage
        set leakage [expr {$leakage * 1e3}]
        lappend line "[string tolower $group] [format %.4f $leakage]"
        if {$group ne "Macro"} { set cells [expr {$cells + $leakage}] }
    }
    puts "leakage $stage: standard cells [format %.4f $cells] mW ([join $line {, }] mW)"
    return $cells
}

proc report_vt_share {stage} {
    set count {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} { continue }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr count $vt }
    }
    set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
    puts "vt $stage: RVT [dict get $count R] LVT [dict get $count L] SLVT [dict get $count SL] of $total logic cells,\
        SLVT share [format %.1f [expr {100.0 * [dict get $count SL] / $total}]]%"
}

set leakage_before [report_leakage routed]
report_vt_share routed
# Each scene must keep both margins, or its slack before the stage where that is lower. The
# incremental timer moves the worst slack by hundredths of a ps after swaps far from its path, so
# the scenes are held to 0.5 ps under that, though never below zero or below a slack that is
# already negative.
set targets {}
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    dict set targets $scene setup [expr {max(min($leak_setup_margin, $setup) - 0.5, min($setup, 0.0))}]
    dict set targets $scene hold [expr {max(min($eco_hold_margin, $hold) - 0.5, min($hold, 0.0))}]
}

# cells left alone: clock network, clock mux, sequential cells and dont_touch
set block [ord::get_db_block]
set fixed {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    foreach iterm [$net getITerms] { dict set fixed [[$iterm getInst] getName] clock_net }
}
foreach pattern [concat u_clk_rst/u_clk_mux/* u_clk_rst/u_core_tmux* u_clk_rst/u_hclk_tmux $clock_mux_cells] {
    foreach inst [get_cells -quiet $pattern] { dict set fixed [get_full_name $inst] clock_mux }
}

# Candidates keep their output pins for slack. A cell whose pins carry a clock in any mode stays,
# so that no clock arrival or skew moves, also where a clock is read as data.
set candidates {}
set pins {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[dict exists $fixed $name]} { continue }
    set db_inst [$block findInst $name]
    set master [$db_inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} { continue }
    if {[$master isSequential]} {
        dict set fixed $name sequential
        continue
    }
    if {[$db_inst isDoNotTouch]} {
        dict set fixed $name dont_touch
        continue
    }
    set outputs {}
    set clocked 0
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin clocks] ne ""} { set clocked 1 }
        if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
    if {$clocked} {
        dict set fixed $name clock_pin
        continue
    }
    dict set candidates $name [list $inst $base $vt]
    dict set pins $name $outputs
}
set excluded {}
dict for {name reason} $fixed { dict incr excluded $reason }
puts "leakage: [dict size $candidates] candidates, excluded by kind: $excluded"

# swapped masters must match in size, pins and obstructions
set db [ord::get_db]
proc same_footprint {from to} {
    set a [$::db findMaster $from]
    set b [$::db findMaster $to]
    if {$b eq "NULL" || [$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} { return 0 }
    foreach mterm [$a getMTerms] {
        set other [$b findMTerm [$mterm getName]]
        if {$other eq "NULL"} { return 0 }
        set shapes [lmap mpin [$mterm getMPins] { lmap box [$mpin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
        set others [lmap mpin [$other getMPins] { lmap box [$mpin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
        if {$shapes ne $others} { return 0 }
    }
    set routing [lmap box [$a getObstructions] { if {[[$box getTechLayer] getType] ne "ROUTING"} continue; list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set others [lmap box [$b getObstructions] { if {[[$box getTechLayer] getType] ne "ROUTING"} continue; list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    return [expr {$routing eq $others}]
}

proc instance_slack {name} {
    set setup 1e30
    set hold 1e30
    foreach pin [dict get $::pins $name] {
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {[string is double -strict $late]} { set setup [expr {min($setup, $late)}] }
        if {[string is double -strict $early]} { set hold [expr {min($hold, $early)}] }
    }
    return [list $setup $hold]
}

proc swap {names vt} {
    foreach name $names {
        lassign [dict get $::candidates $name] inst base
        replace_cell $inst ${base}_ASAP7_75t_$vt
        dict set ::candidates $name [list $inst $base $vt]
    }
}

proc scenes_missed {} {
    set missed {}
    foreach scene [dict keys $::targets] {
        if {[worst_slack -max -scene $scene] < [dict get $::targets $scene setup]} { lappend missed "$scene setup" }
        if {[worst_slack -min -scene $scene] < [dict get $::targets $scene hold]} { lappend missed "$scene hold" }
    }
    return $missed
}

# cells of a batch on the nets of paths that miss a scene's target, which a swap reaches through
# its pin capacitance too
proc near_missed_paths {batch missed} {
    set near {}
    foreach item $missed {
        lassign $item scene check
        set target [dict get $::targets $scene $check]
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -slack_max $target -group_path_count 50 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
                    dict set near [get_full_name [get_cells -of_objects $other]] 1
                }
            }
        }
    }
    return [lmap name $batch { if {![dict exists $near $name]} continue; set name }]
}

# Greedy passes, highest slack first. Each batch is timed, and the swapped cells that miss a margin
# go back, the worse half a round, until every swapped cell meets both. Cells sent back are tried
# again at a lower threshold, when the rest of their path is settled.
set checked {}
set swaps {}
foreach {from to} $leak_vt_steps {
    foreach threshold $leak_thresholds {
        set rejected {}
        set batch {}
        dict for {name candidate} $candidates {
            if {[lindex $candidate 2] ne $from} { continue }
            set pair [lindex $candidate 1]_ASAP7_75t_$from/$to
            if {![dict exists $checked $pair]} {
                dict set checked $pair [same_footprint [lindex $candidate 1]_ASAP7_75t_$from [lindex $candidate 1]_ASAP7_75t_$to]
            }
            if {![dict get $checked $pair]} { continue }
            if {[lindex [instance_slack $name] 0] >= $threshold} { lappend batch $name }
        }
        set tried [llength $batch]
        swap $batch $to
        set rounds 0
        while 1 {
            set missed {}
            foreach name $batch {
                lassign [instance_slack $name] setup hold
                set short [expr {min($setup - $leak_setup_margin, $hold - $eco_hold_margin)}]
                if {$short < 0} { lappend missed [list $name $short] }
            }
            if {![llength $missed]} { break }
            set back [lmap item [lrange [lsort -real -index 1 $missed] 0 [expr {max(0, [llength $missed] / 2 - 1)}]] { lindex $item 0 }]
            swap $back $from
            foreach name $back { dict set rejected $name 1 }
            set batch [lmap name $batch { if {[dict exists $rejected $name]} continue; set name }]
            incr rounds
        }
        while {[llength $batch] && [llength [set missed [scenes_missed]]]} {
            set back [near_missed_paths $batch $missed]
            puts "leakage: $from to $to at $threshold ps misses [join $missed {, }], [llength $back] cells beside its paths go back"
            if {![llength $back]} { set back $batch }
            swap $back $from
            foreach name $back { dict set rejected $name 1 }
            set batch [lmap name $batch { if {[dict exists $rejected $name]} continue; set name }]
            incr rounds
        }
        foreach name $batch { dict lappend swaps $name $to }
        puts "leakage: $from to $to at slack >= $threshold ps: $tried tried, [llength $batch] kept, $rounds revert rounds,\
            fast_SS wns [format %.1f [worst_slack -max -scene fast_SS]] ps, [expr {[clock seconds] - $start}] s"
    }
}

# swaps by kind, from each cell's first threshold voltage to its last
set kinds {}
set out [open $build/leakage_swaps.txt w]
dict for {name steps} $swaps {
    lassign [dict get $candidates $name] inst base vt
    set kind [expr {[string match BUF* $base] ? "buffer" : [string match INV* $base] ? "inverter" : "logic"}]
    set first [expr {[lindex $steps 0] eq "L" ? "SL" : "L"}]
    dict incr kinds "$kind $first>$vt"
    puts $out "$name $base $first $vt"
}
close $out
dict for {kind count} $kinds { puts "leakage swaps: $kind $count" }
puts "leakage: [dict size $swaps] cells swapped, [llength [lsearch -all [dict values $checked] 0]] master pairs differ in footprint"

drt::check_drc -output_file $build/drc.rpt
set report [open $build/drc.rpt]
puts "leakage: [regexp -all -line {^\s*violation type} [read $report]] routing violations"
close $report
write_db $build/5_4_leakage.odb

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes $build leakage
set leakage_after [report_leakage leakage]
report_vt_share leakage
puts "leakage: standard-cell leakage at SS [format %.4f $leakage_before] to [format %.4f $leakage_after] mW,\
    saved [format %.4f [expr {$leakage_before - $leakage_after}]] mW, [expr {[clock seconds] - $start}] s"
