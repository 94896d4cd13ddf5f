# repair on extracted parasitics after detailed routing, sourced by flow/eco.tcl
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -repair_args {-skip_vt_swap} -route_args [list -output_drc $build/drc_eco.rpt]
