source flow/read.tcl
set build $::env(STAGE_DIR)

# The router keeps no end-of-line rule against special wiring, so a few new wires break it beside
# held ones. Those nets are routed again here as ordinary nets, with every other wire in place.
read_def $::env(SPLICED_DEF)
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
set names [split [string trim [read [open $::env(VIOLATION_NETS)]]] \n]
source flow/eco_landings.tcl
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco cleanup: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build/drc_cleanup.rpt -verbose 1
foreach hold $landing_holds { odb::dbObstruction_destroy $hold }
drt::check_drc -output_file $build/drc_cleanup_check.rpt
set report [open $build/drc_cleanup_check.rpt]
puts "eco cleanup: [llength $names] nets routed again, [regexp -all -line {^\s*violation type} [read $report]] routing violations"
close $report
write_def $::env(CLEAN_DEF)
