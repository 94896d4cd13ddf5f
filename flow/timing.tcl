# setup and hold of every scene, to the log and to STAGE/timing.txt; paths to STAGE/timing_SCENE.rpt
proc report_scenes {stage_dir stage} {
    set out [open $stage_dir/timing.txt w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set wns [worst_slack -max -scene $scene]
        set tns [total_negative_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        set hold_tns [total_negative_slack -min -scene $scene]
        puts "timing $stage $scene: setup wns [format %.1f $wns] ps tns [format %.1f $tns] ps,\
            hold wns [format %.1f $hold] ps tns [format %.1f $hold_tns] ps"
        puts $out "scene $scene wns $wns tns $tns hold $hold hold_tns $hold_tns"
        set report $stage_dir/timing_$scene.rpt
        report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $report
        report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
    }
    close $out
}
