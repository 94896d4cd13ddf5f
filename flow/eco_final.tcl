set corners {SS FF}
source flow/read.tcl
source flow/timing.tcl
set build $::env(STAGE_DIR)

read_db $::env(FILL_DB)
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
