# Every scan flop goes on one of sixteen chains, ordered by its place after global placement. The
# hclk flops fill the first chains and the clk_core flops the rest, so that no chain mixes domains.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

# the test mux that drives a flop's clock, behind clock gates and buffers
proc scan_clock_root {inst} {
    set term [$inst findITerm CLK]
    while {[$term getNet] ne "NULL"} {
        set driver [scan_driver [$term getNet]]
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set term [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set term [$driver findITerm A]
        } else {
            return [string map {\\ {}} [$driver getName]]
        }
    }
    return ""
}

# Flops split into equal shares by x, then by y, and each region is walked as a U: down its west
# half in serpentine bands and up its east half. Both ends of a chain then lie at the region's
# north edge, the side of the scan ports.
proc scan_split {items count key} {
    set items [lsort -integer -index $key $items]
    set parts {}
    set start 0
    for {set part 0} {$part < $count} {incr part} {
        set end [expr {($part + 1) * [llength $items] / $count}]
        lappend parts [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $parts
}

proc scan_serpentine {items downward} {
    if {[llength $items] == 0} { return {} }
    set ys [lmap item $items { lindex $item 2 }]
    set xs [lmap item $items { lindex $item 1 }]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
    set bands [expr {max(1, round(sqrt([llength $items] * double($height) / $width / 2)))}]
    set rows [dict create]
    foreach item $items {
        set band [expr {min($bands - 1, ([lindex $item 2] - $bottom) * $bands / $height)}]
        if {$downward} { set band [expr {$bands - 1 - $band}] }
        dict lappend rows $band $item
    }
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        if {![dict exists $rows $band]} continue
        set row [lsort -integer -index 1 [dict get $rows $band]]
        if {$band % 2} { set row [lreverse $row] }
        lappend order {*}$row
    }
    return $order
}

proc scan_regions {items chains width height} {
    set columns 1
    set best 1e9
    for {set count 1} {$count <= $chains} {incr count} {
        if {$chains % $count} continue
        set error [expr {abs(log($count / sqrt($chains * double($width) / $height)))}]
        if {$error < $best} { set best $error; set columns $count }
    }
    set regions {}
    set start 0
    set items [lsort -integer -index 1 $items]
    for {set column 0} {$column < $columns} {incr column} {
        set end [expr {($column + 1) * [llength $items] / $columns}]
        set strip [lrange $items $start [expr {$end - 1}]]
        set start $end
        foreach region [lreverse [scan_split $strip [expr {$chains / $columns}] 2]] {
            set halves [scan_split $region 2 1]
            lappend regions [concat [scan_serpentine [lindex $halves 0] 1] \
                [lreverse [scan_serpentine [lindex $halves 1] 1]]]
        }
    }
    return $regions
}

# scan flops by domain
set domains [dict create hclk {} core {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    switch -- [scan_clock_root $inst] {
        u_clk_rst/u_hclk_tmux { set domain hclk }
        u_clk_rst/u_core_tmux { set domain core }
        default { error "scan stitch: [$inst getName] has no test mux on its clock" }
    }
    set box [$inst getBBox]
    dict lappend domains $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set hclk_chains 1
set core_chains 15
set core [$block getCoreArea]
set chains [concat \
    [lmap chain [scan_regions [dict get $domains hclk] $hclk_chains [$core dx] [$core dy]] { list hclk $chain }] \
    [lmap chain [scan_regions [dict get $domains core] $core_chains [$core dx] [$core dy]] { list core $chain }]]

# stitch
set test_mode [$block findNet test_mode]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set map [open $build/scan_chains.map w]
set order [open $build/scan_chains.order w]
set index 0
set wire 0.0
foreach chain $chains {
    lassign $chain domain items
    set previous [$block findNet "scan_in\[$index\]"]
    set position 0
    set last_place {}
    foreach item $items {
        lassign $item inst x y
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
        if {$last_place ne ""} {
            set wire [expr {$wire + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
        }
        set last_place [list $x $y]
        puts $order "$index $position [string map {\\ {}} [$inst getName]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
        incr position
    }

    # The synthesized tie reaches scan_out through buffers. They go, back to the first net with
    # other loads, and the gate with test_mode takes their place, so the port stays at 0 in the
    # functional modes.
    set out [$block findNet "scan_out\[$index\]"]
    set driver [scan_driver $out]
    while {$driver ne ""} {
        set input [lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? [$term getNet] : [continue]} }] 0]
        odb::dbInst_destroy $driver
        set driver ""
        if {$input ne "" && $input ne "NULL" && [llength [$input getITerms]] == 1} {
            set driver [scan_driver $input]
            if {$driver ne ""} { odb::dbNet_destroy $input }
        }
    }
    set gate [odb::dbInst_create $block $and_master scan_out_and_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out
    # placed on the last flop, for legalization to move
    $gate setLocation {*}$last_place
    $gate setPlacementStatus PLACED

    set first [string map {\\ {}} [[lindex $items 0 0] getName]]
    set last [string map {\\ {}} [[lindex $items end 0] getName]]
    puts $map "$index $domain [llength $items] [expr {[llength $items] % 2}] $first $last"
    puts "scan stitch: chain $index, $domain, [llength $items] flops"
    incr index
}
close $map
close $order
puts [format "scan stitch: %d chains, %d flops, %.0f um of links" $index \
    [expr {[llength [dict get $domains hclk]] + [llength [dict get $domains core]]}] [expr {$wire / $dbu}]]
