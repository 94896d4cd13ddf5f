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

# Spare outputs have no net, so the router would run M2 over them. One M2 track is held over the
# middle of each output's tallest M1 bar, wide enough for a via landing of minimum length, so that
# the ECO that uses the spare can reach it without moving other wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m2 [[ord::get_db_tech] findLayer M2]
set m2_grid [$block findTrackGrid $m2]
set m2_tracks [$m2_grid getGridY]
set landing [expr {round($spare_landing * $dbu)}]
set half_width [expr {[$m2 getWidth] / 2}]
set held 0
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] ne "NULL"} continue
        set bar ""
        foreach mpin [[$term getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $rect
                if {$bar eq "" || [$rect dy] > [$bar dy]} { set bar $rect }
            }
        }
        set middle [expr {([$bar yMin] + [$bar yMax]) / 2}]
        set track [lindex [lsort -integer -index 1 [lmap y $m2_tracks { list $y [expr {abs($y - $middle)}] }]] 0 0]
        set centre [expr {([$bar xMin] + [$bar xMax]) / 2}]
        odb::dbObstruction_create $block $m2 [expr {$centre - $landing / 2}] [expr {$track - $half_width}] \
            [expr {$centre + $landing / 2}] [expr {$track + $half_width}]
        incr held
    }
}
puts "route: $held spare outputs held clear on M2"

# global route; it stops with an error on overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $build global

# repair on global routes
global_route -start_incremental
repair_design
set_opt_config -keep_sizing_vt 1 -area_per_period $repair_area_per_period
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
