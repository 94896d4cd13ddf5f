set corners {SS FF}
source flow/read.tcl
source flow/timing.tcl
set build $::env(STAGE_DIR)

read_db $::env(ROUTED_DB)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# fill in every threshold voltage, since gaps lie beside cells of each
filler_placement [concat {*}[lmap vt {R L SL} { lmap master $fill_masters { string cat $master _ASAP7_75t_ $vt } }]]
global_connect
check_placement -verbose
drt::check_drc -output_file $build/drc.rpt
set report [open $build/drc.rpt]
puts "final: [regexp -all -line {^\s*violation type} [read $report]] routing violations"
close $report

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/$top.def
write_verilog $build/$top.v
write_verilog -include_pwr_gnd $build/${top}_pg.v

# Timing on extracted parasitics. The scenes must stand before the extraction, or the timer loses
# the parasitics and reads hold 70 ps worse and setup 35 ps better.
source flow/scenes.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$top.spef
report_scenes $build final
report_design_area
