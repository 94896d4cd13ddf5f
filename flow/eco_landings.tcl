# One M2 track held over each free spare output, as the route stage of the start held it, so that the
# ECO's new wires leave the next change its landings. Sets landing_holds for their release.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m2 [[ord::get_db_tech] findLayer M2]
set m2_tracks [[$block findTrackGrid $m2] getGridY]
set landing [expr {round($spare_landing * $dbu)}]
set half_width [expr {[$m2 getWidth] / 2}]
set landing_holds {}
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] ne "NULL"} continue
        set bar ""
        foreach mpin [[$term getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $rect
                if {$bar eq "" || [$rect dy] > [$bar dy]} { set bar $rect }
            }
        }
        set middle [expr {([$bar yMin] + [$bar yMax]) / 2}]
        set track [lindex [lsort -integer -index 1 [lmap y $m2_tracks { list $y [expr {abs($y - $middle)}] }]] 0 0]
        set centre [expr {([$bar xMin] + [$bar xMax]) / 2}]
        lappend landing_holds [odb::dbObstruction_create $block $m2 [expr {$centre - $landing / 2}] \
            [expr {$track - $half_width}] [expr {$centre + $landing / 2}] [expr {$track + $half_width}]]
    }
}
puts "eco landings: [llength $landing_holds] free spare outputs held clear on M2"
