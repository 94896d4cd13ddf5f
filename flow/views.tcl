set corners [list $::env(CORNER)]
source flow/read.tcl
if {[info exists ::env(VIEWS_THREADS)]} { set_thread_count $::env(VIEWS_THREADS) }
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

read_db $::env(FINAL_DB)
source $platform/setRC.tcl
source $::env(VIEWS_TIMER)

# One mode at one corner a session, so that no corner's delays reach another's view.
set ::clock_tree_built 1
set_mode $mode
define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty $corner]

# The board's driving cell is kept out of the session, so that it cannot count into the model's arcs
# (the clock ports' among them). A zero set_drive does not override a driving cell, and the chip
# drives the ports with its own cells.
proc set_driving_cell {args} {}
read_sdc -mode $mode constraints/$mode.sdc
read_spef $::env(SPEF)

# The constraints' derate stays loaded. The model's setup and hold arcs then include it on the paths
# inside the block, which no derate of the chip reaches, while its clock-to-output and clock tree
# arcs hold the block's own delays, which the chip derates as it does its own cells.
write_timing_model -scene ${mode}_$corner -library_name ${top}_${mode}_$corner $views/${top}_${mode}_$corner.lib

# the abstract and the constraints once, with the slow corner's session
if {$corner eq "SS"} {
    write_sdc -mode $mode -map_hpins $views/${top}_$mode.sdc
    if {$mode eq "fast"} {
        write_abstract_lef -bloat_occupied_layers $views/$top.lef
    }
}
