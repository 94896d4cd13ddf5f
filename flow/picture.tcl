source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(FINAL_DEF)
set image $::env(IMAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file

# cells, macros and the clock nets over the routing, small enough for the documents
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
save_image -width 360 $image
