# Spare groups on a regular grid over the standard-cell band, for later metal-only changes. Gates
# and ties are dont_touch from here on. The registers stay free until the tree is built, since the
# scan stitch and the tree builder must connect their pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_box_hits {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# keep-outs: macros with their halo and clearance, and the held pin-access channels
set keepouts {}
set band_bottom [$core yMin]
set band_top [$core yMax]
set margin [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $south_store/* $name]} { set band_bottom [expr {max($band_bottom, [$box yMax])}] }
    if {[string match $north_store/* $name]} { set band_top [expr {min($band_top, [$box yMin])}] }
}
set clearance [expr {round($spare_clearance * $dbu)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

# grid points, centred on the band, enough that no edge lies more than half a pitch out
set pitch [expr {round($spare_pitch * $dbu)}]
set half_width [expr {round($spare_group_width * $dbu / 2)}]
set half_height [expr {round($spare_group_height * $dbu / 2)}]
proc spare_axis {low high pitch} {
    set count [expr {($high - $low + $pitch - 1) / $pitch}]
    set first [expr {$low + (($high - $low) - ($count - 1) * $pitch) / 2}]
    set points {}
    for {set index 0} {$index < $count} {incr index} { lappend points [expr {$first + $index * $pitch}] }
    return $points
}
set points {}
foreach y [spare_axis $band_bottom $band_top $pitch] {
    foreach x [spare_axis [$core xMin] [$core xMax] $pitch] {
        set box [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]]
        if {[spare_box_hits $box $keepouts]} continue
        lappend points [list $x $y]
    }
}
puts "spares: band [expr {double($band_bottom) / $dbu}] to [expr {double($band_top) / $dbu}] um, [llength $points] grid points"

# The hclk groups are the ones nearest the bus registers, so that an ECO in the AHB slave finds
# registers of its own domain.
set hclk_net [[[$block findInst u_clk_rst/u_hclk_tmux] findITerm Y] getNet]
set core_net [[[$block findInst u_clk_rst/u_core_tmux] findITerm Y] getNet]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {![string match u_ahb/* [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
}
set bus_x [expr {$sum_x / $count}]
set bus_y [expr {$sum_y / $count}]
set by_distance [lsort -real -index 1 [lmap point $points {
    list $point [expr {hypot([lindex $point 0] - $bus_x, [lindex $point 1] - $bus_y)}]
}]]
set hclk_points [lmap item [lrange $by_distance 0 [expr {$spare_hclk_groups - 1}]] { lindex $item 0 }]

# rows by their bottom edge
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_row {y} {
    global rows row_height
    set bottom [expr {$y - ($y - [lindex [lsort -integer [dict keys $rows]] 0]) % $row_height}]
    return [dict get $rows $bottom]
}

# cells that legalization cannot move, by row
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

proc spare_free_x {bottom left width} {
    global fixed
    if {![dict exists $fixed $bottom]} { return $left }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $fixed $bottom] {
            lassign $span x0 x1
            if {$left < $x1 && $x0 < $left + $width} { set left $x1; set moved 1 }
        }
    }
    return $left
}

# Each group stands in four rows around its point, cells side by side from the left, registers
# first, on free sites. They are FIRM from here on, so that legalization moves the logic round them
# and the groups keep the grid.
set scan_enable [$block findNet scan_en]
set db [ord::get_db]
set masters {}
foreach {master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} { lappend masters $master }
}
set report [open $build/spares.txt w]
set group 0
set cells 0
foreach point [lsort -index 1 -integer [lsort -index 0 -integer $points]] {
    lassign $point x y
    set prefix [format "spare_g%03d" $group]
    set domain [expr {$point in $hclk_points ? "hclk" : "clk_core"}]
    set clock_net [expr {$domain eq "hclk" ? $hclk_net : $core_net}]
    set high [odb::dbNet_create $block ${prefix}_hi]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set kinds [dict create]
    set instances {}
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        set kind [string tolower [lindex [split [string map {_ASAP7_75t_R {}} $master_name] x] 0]]
        set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        dict set kinds $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        lappend instances $inst
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            if {[$term isInputSignal]} {
                switch -- $pin {
                    CLK { $term connect $clock_net }
                    SE { $term connect $scan_enable }
                    SI {}
                    default { $term connect [expr {$kind in $spare_high_kinds ? $high : $low}] }
                }
            }
        }
        if {$kind eq "tiehi"} { [$inst findITerm H] connect $high }
        if {$kind eq "tielo"} { [$inst findITerm L] connect $low }
    }

    # four rows, two below the point and two above
    set lines [list {} {} {} {}]
    set widths {0 0 0 0}
    foreach inst $instances {
        set line [lindex [lsort -integer -index 1 [lmap index {0 1 2 3} { list $index [lindex $widths $index] }]] 0 0]
        lset lines $line [concat [lindex $lines $line] [list $inst]]
        lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
    }
    set row [spare_row $y]
    set base [expr {[lindex [$row getOrigin] 1] - 2 * $row_height}]
    set site_width [[$row getSite] getWidth]
    set row_x [lindex [$row getOrigin] 0]
    foreach line {0 1 2 3} {
        set line_row [spare_row [expr {$base + $line * $row_height}]]
        set left [expr {$x - [lindex $widths $line] / 2}]
        set left [expr {$row_x + ($left - $row_x) / $site_width * $site_width}]
        set bottom [lindex [$line_row getOrigin] 1]
        foreach inst [lindex $lines $line] {
            set width [[$inst getMaster] getWidth]
            set left [spare_free_x $bottom $left $width]
            $inst setOrient [$line_row getOrient]
            $inst setLocation $left $bottom
            $inst setPlacementStatus FIRM
            dict lappend fixed $bottom [list $left [expr {$left + $width}]]
            set left [expr {$left + $width}]
        }
    }

    foreach inst $instances {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
        incr cells
    }
    set_dont_touch [get_nets [list ${prefix}_hi ${prefix}_lo]]
    puts $report "$prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $domain [llength $instances]"
    incr group
}
close $report
puts "spares: $group groups, $cells cells, [llength $hclk_points] groups on hclk"
