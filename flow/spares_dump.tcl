# A test may load and change a layout first, then source this script without LAYOUT_DB.
if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
}
set block [ord::get_db_block]
set dump [open $::env(SPARES_DUMP) w]
puts $dump "units [$block getDefUnits]"

# M2 and its tracks
set m2 [[ord::get_db_tech] findLayer M2]
puts $dump "layer M2 [$m2 getWidth] [$m2 getSpacing]"
foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] eq $m2} {
        for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
            puts $dump "track M2 Y [$grid getGridPatternY $index]"
        }
    }
}

# masters and their pins
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        puts $dump "master $name [$master getType] [$master getWidth] [$master getHeight]"
        foreach mterm [$master getMTerms] {
            puts $dump "mterm $name [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
        }
    }
}

# instances, with the pin shapes of the spares
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    puts $dump "inst $name [[$inst getMaster] getName] [$inst getPlacementStatus] [$box xMin] [$box yMin]\
        [$box xMax] [$box yMax] [$inst isDoNotTouch]"
    if {[string match spare_g* $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                puts $dump "rect $name [[$iterm getMTerm] getName] [$layer getName] [$rect xMin] [$rect yMin]\
                    [$rect xMax] [$rect yMax]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    puts $dump "port [$bterm getName] [$bterm getIoType]"
}

# Nets with their members and M2 shapes. The supplies list no members: every cell is on them.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    set members {}
    if {[$net getSigType] ni {POWER GROUND}} {
        foreach iterm [$net getITerms] {
            lappend members [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend members PIN [$bterm getName]
    }
    puts $dump "net $name [expr {$wire ne "NULL" || [llength [$net getSWires]] > 0}] [join $members]"

    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                if {[$shape getTechLayer] eq $m2} {
                    puts $dump "m2 $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            # the shape is the via's box where it stands, so its origin follows from the via's own box
            set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $m2} {
                    puts $dump "m2 $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}]\
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $m2} {
                    puts $dump "m2 $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
                continue
            }
            foreach via_box [$box getViaBoxes] {
                if {[$via_box getTechLayer] eq $m2} {
                    puts $dump "m2 $name [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]"
                }
            }
        }
    }
}
close $dump
