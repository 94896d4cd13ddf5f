source flow/read.tcl
set build $::env(STAGE_DIR)

read_db $::env(FLOORPLAN_DB)
read_sdc constraints/fast.sdc
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# global placement
global_placement -timing_driven -routability_driven -density $place_density
write_db $build/3_1_global.odb

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
write_db $build/3_2_detail.odb
write_def $build/placed.def

report_design_area
