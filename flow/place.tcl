source flow/read.tcl
set build $::env(STAGE_DIR)

read_db $::env(FLOORPLAN_DB)
read_sdc constraints/fast.sdc
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# The clock mux and both test muxes stand fixed at the die centre, so that the tree has the same
# reach to every corner of the core. They go in signal order, so each NAND drives the one beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clock_insts [lmap cell [get_cells $clock_mux_cells] { sta::sta_to_db_inst $cell }]
set width [tcl::mathop::+ {*}[lmap inst $clock_insts { [$inst getMaster] getWidth }]]
set centre_y [expr {([$die yMax] + [$die yMin]) / 2}]
foreach row [$block getRows] {
    set origin [lindex [$row getOrigin] 1]
    if {$origin <= $centre_y && $centre_y < $origin + [[$row getSite] getHeight]} break
}
set site_width [[$row getSite] getWidth]
set row_x [lindex [$row getOrigin] 0]
set x [expr {$row_x + (([$die xMax] + [$die xMin] - $width) / 2 - $row_x) / $site_width * $site_width}]
foreach inst $clock_insts {
    place_inst -name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($origin) / $dbu}]] \
        -orientation [$row getOrient] -status FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
}
puts "place: [llength $clock_insts] clock mux cells fixed at the die centre"

# global placement
global_placement -timing_driven -routability_driven -density $place_density
write_db $build/3_1_global.odb

# spare groups, before the scan stitch so that their registers join the chains
source flow/spares.tcl

# scan chains by place
source flow/scan_stitch.tcl

# each port gets its own buffer, which the later repairs keep
buffer_ports -inputs -outputs
set_opt_config -keep_port_buffers 1

# scan_out is constant under the functional modes' case analysis, so buffer_ports passes it by
foreach port [get_ports scan_out*] {
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_out_buffer \
        -net_name scan_out_net
}

# electrical and setup repair, then legalization
# Repair keeps each cell's threshold voltage. Free swaps had doubled the SLVT share to 34% at
# placement, over the 28% target, for 10 ps of fast-mode slack.
estimate_parasitics -placement
repair_design
set_opt_config -keep_sizing_vt 1

# Before the tree the repair reads the clock mux's gating checks as failing, which it cannot mend,
# and stopped there with the DMRS smoothing products 5.5 ps short. Those two checks are left out of
# this repair alone. The placement report and sign-off time them from the constraints as written.
set_false_path -to [get_pins [lmap gate $clock_mux_gates { string cat $gate /B }]]
repair_timing -setup -setup_margin $place_setup_margin -skip_vt_swap
detailed_placement
improve_placement
check_placement -verbose

write_db $build/3_2_detail.odb
write_def $build/placed.def
write_verilog $build/placed.v

report_design_area
