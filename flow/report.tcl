# timing of a placed database in one mode, at SS, from placement parasitics
source flow/read.tcl
set build $::env(STAGE_DIR)
set mode $::env(MODE)

read_db $::env(PLACED_DB)
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $build/timing_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts "timing $mode: setup wns [format %.1f $wns] ps tns [format %.1f $tns] ps hold wns [format %.1f $hold] ps"
set out [open $build/timing_$mode.txt w]
puts $out "mode $mode wns $wns tns $tns hold $hold"
close $out
