source flow/read.tcl
set build $::env(STAGE_DIR)

# The scratch layout holds every unchanged net as special wiring, so the router sees those wires
# as fixed metal and routes only the changed nets.
read_def $::env(SCRATCH_DEF)
source flow/eco_landings.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/congestion_eco.rpt -verbose
detailed_route -output_drc $build/drc_route.rpt -verbose 1
foreach hold $landing_holds { odb::dbObstruction_destroy $hold }
write_def $::env(ROUTED_SCRATCH)
