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
puts "final: [drt::check_drc -output_file $build/drc.rpt] routing violations"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/$top.def
write_verilog $build/$top.v
write_verilog -include_pwr_gnd $build/${top}_pg.v

# timing on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/scenes.tcl
report_scenes $build final
report_design_area
