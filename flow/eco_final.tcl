set corners {SS FF}
source flow/read.tcl
source flow/timing.tcl
set build $::env(STAGE_DIR)

if {[info exists ::env(FILL_DB)]} {
    read_db $::env(FILL_DB)
} else {
    # a metal-only change: the routed DEF keeps the start's cells and fill
    read_def $::env(ROUTED_DEF)
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}
if {[info exists ::env(SPARES_USED)]} {
    # a DEF holds no dont_touch, so the free spares take theirs again
    set used [split [string trim [read [open $::env(SPARES_USED)]]] \n]
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_g* [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "final: $held free spare cells dont_touch, [llength $used] used"
}
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
drt::check_drc -output_file $build/drc.rpt
set report [open $build/drc.rpt]
puts "final: [regexp -all -line {^\s*violation type} [read $report]] routing violations"
close $report

write_db $build/6_final.odb
write_def $build/$top.def
write_verilog $build/$top.v
write_verilog -include_pwr_gnd $build/${top}_pg.v

# timing on extracted parasitics, scenes first as in the final stage
source flow/scenes.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$top.spef
report_scenes $build final
report_design_area
