# gatesyn tools/synth.tcl flat|units OUT_DIR SDC RTL_FILES..
# units keeps the top's units apart, for a count of cells by unit

lassign $argv build out_dir sdc
set rtl_files [lrange $argv 3 end]
set top agusan_slrx
set threads 8
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# cells at SS, LVT first so that it sets the flops and clock buffers, macros last
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_[expr {$group eq "INVBUF" ? "220122" : "211120"}].lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates go in only where the flow or RTL puts them
set_dont_use {*/DFFHQx4_ASAP7_75t_* */DFFLQx4_ASAP7_75t_* */SDF*_ASAP7_75t_* */ICG*_ASAP7_75t_*}

# registers as the RTL names them, so the layout can be checked register by register
# SLVT twins are priced up (0.04 by default) to hold them under 28% of the cells
set_layout_estimate -figures {leak_price 0.05}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

if {$build eq "units"} {
    set_keep_hierarchy clk_rst ahb_slave rate_seq grid_in dmrs_est doppler hstore gridbuf weights taps lane llr_pack
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# the stages folder feeds the equivalence check and leaves the netlist as it is
if {$build eq "flat"} {
    synthesize -stages $out_dir/stages
} else {
    synthesize
}
write_netlist $out_dir/$top.v

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
