source flow/read.tcl
set build $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design $top
read_sdc constraints/fast.sdc
source $platform/setRC.tcl

# outline
source $build/plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
write_db $build/2_1_floorplan.odb

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y orient} $macro_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus LOCKED
}

# keep-out halo round every macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The channels between facing macros are kept for pin access and hold buffers. Soft blockages keep
# the global placer's logic out and still let repair and legalization put buffers there.
set channels 0
set store_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend store_boxes [$inst getBBox] }
}
foreach left $store_boxes {
    foreach right $store_boxes {
        set gap [expr {[$right xMin] - [$left xMax]}]
        if {[$left yMin] == [$right yMin] && $gap >= round($pair_channel_min * $dbu) && $gap < 2 * round($pair_channel_min * $dbu)} {
            set blockage [odb::dbBlockage_create $block [expr {[$left xMax] + $halo}] [$left yMin] \
                [expr {[$right xMin] - $halo}] [$left yMax]]
            $blockage setSoft
            incr channels
        }
    }
}
puts "floorplan: $channels macro channels held for pin access"

# rows and taps
tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo
write_db $build/2_2_macros.odb

# pins
source $build/pins.tcl
set die_west [expr {[[$block getDieArea] xMin] / double($dbu)}]
foreach {name y} $west_pins {
    place_pin -pin_name $name -layer $west_pin_layer -location [list $die_west $y] -force_to_die_boundary
}

# North pins stand where release 1.3 placed them, so that the outline, pins and pin order hold for
# the chip across a new base layout. Their groups still bound them in the floorplan check.
source flow/north_pins.tcl
set die_north [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach {name layer x width height} $north_pin_places {
    place_pin -pin_name $name -layer $layer -location [list $x $die_north] -pin_size [list $width $height] \
        -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "floorplan: pin [$bterm getName] is not placed" }
}
write_db $build/2_3_pins.odb

# power grid
source flow/pdn.tcl
write_db $build/2_4_pdn.odb

# scan flops
source flow/scan_swap.tcl
write_db $build/2_5_scan.odb
write_def $build/floorplan.def
