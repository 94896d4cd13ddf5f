set corners {SS FF}
source flow/read.tcl
source flow/timing.tcl
set build $::env(STAGE_DIR)

read_db $::env(ROUTED_DB)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}
set_opt_config -keep_sizing_vt 1
source flow/scenes.tcl

# timing on extracted parasitics before the repair
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes $build routed

# Hold is repaired on extracted parasitics, since the global-route estimate read port-to-register
# hold up to 50 ps better than extraction. The repair buffers, routes the touched nets again and
# extracts after each round.
source $::env(ROUTED_REPAIR)
drt::check_drc -output_file $build/drc.rpt
set report [open $build/drc.rpt]
puts "eco: [regexp -all -line {^\s*violation type} [read $report]] routing violations"
close $report

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes $build eco
write_db $build/5_3_eco.odb
report_design_area
