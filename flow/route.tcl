set corners {SS FF}
source flow/read.tcl
source flow/timing.tcl
set build $::env(STAGE_DIR)

read_db $::env(CTS_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}
estimate_parasitics -placement
source flow/scenes.tcl

# global route; it stops with an error on overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $build global

# repair on global routes
global_route -start_incremental
repair_design
set_opt_config -keep_sizing_vt 1
repair_timing -setup -setup_margin $route_setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes $build repaired
puts "route: [check_antennas -report_file $build/antenna_global.rpt] antenna violations on global routes"
write_db $build/5_1_global.odb

# detailed route
detailed_route -output_drc $build/drc.rpt -verbose 1
puts "route: [check_antennas -report_file $build/antenna.rpt] antenna violations after detailed routing"
write_db $build/5_2_route.odb
