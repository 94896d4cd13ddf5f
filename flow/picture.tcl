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

# macros, standard cells and the clock tree over the die exactly, without signal and supply routes
# or instance names; the display controls go with save_image, since the viewer's own settings need
# the graphical mode
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 1000 -area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($v) / $dbu} }] \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Reset false} -display_option {Nets/Scan false} -display_option {{Nets/Tie off} false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {Instances/Physical/Welltap false} \
    -display_option {Misc/Instances/Names false} \
    $image
