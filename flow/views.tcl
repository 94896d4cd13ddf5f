set corners [list $::env(CORNER)]
source flow/read.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

read_db $::env(FINAL_DB)
source $platform/setRC.tcl

# One mode at one corner a session, so that no corner's delays reach another's view. The model is
# written without the driving cell of the constraints, which would count into every arc.
set ::clock_tree_built 1
set_mode $mode
define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty $corner]
read_sdc -mode $mode constraints/$mode.sdc
read_spef $::env(SPEF)
set_drive 0 [all_inputs]
write_timing_model -scene ${mode}_$corner -library_name ${top}_${mode}_$corner $views/${top}_${mode}_$corner.lib

# the abstract and the constraints once, with the slow corner's session
if {$corner eq "SS"} {
    write_sdc -mode $mode -map_hpins $views/${top}_$mode.sdc
    if {$mode eq "fast"} {
        write_abstract_lef -bloat_occupied_layers $views/$top.lef
    }
}
