source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
# placement times at SS alone; stages behind the tree set corners first
if {![info exists corners]} { set corners SS }

set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

# cells at each corner, SS first; the macros have one view, which serves every corner
set liberty {}
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach {group stamp} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            dict lappend liberty $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
        }
        dict lappend liberty $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}
foreach corner $corners {
    foreach file [dict get $liberty $corner] { read_liberty $file }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
    foreach corner $corners { dict lappend liberty $corner $platform/lib/NLDM/$macro.lib }
}
