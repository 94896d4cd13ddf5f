set views $::env(VIEWS_DIR)
set step $::env(STEP)
set top agusan_slrx
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {text} {
    puts "views: FAIL $text"
    incr ::failures
}

proc need {path} {
    if {![file readable $path]} { error "views: no file $path" }
    return $path
}

# The routed database, read by the tool that wrote it, against the DEF. The file begins with its
# schema revision (major, minor), which an older OpenROAD refuses.
if {$step eq "database"} {
    set path [need $::env(FINAL_DB)]
    set stream [open $path rb]
    binary scan [read $stream 16] x8iuiu major minor
    close $stream
    if {[catch {read_db $path} message]} {
        puts "views: FAIL database $path: $message"
        exit 1
    }
    puts "views: database read by [ord::openroad_git_describe] [ord::openroad_version], schema revision $major.$minor"
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { incr nets }
    }
    set database [list [llength [$block getInsts]] $nets [llength [$block getBTerms]] \
        [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set stream [open [need $::env(LAYOUT_COUNTS)]]
    set layout [read -nonewline $stream]
    close $stream
    set names {instances {signal nets} pins {die x0} {die y0} {die x1} {die y1}}
    foreach name $names value $database expected $layout {
        if {$value != $expected} { fail "database $name $value, DEF $expected" }
    }
    lassign $database insts nets pins x0 y0 x1 y1
    puts "views: database $insts instances, $nets signal nets, $pins pins, die $x0 $y0 $x1 $y1 um"
    if {$failures} {
        puts "views: database and DEF differ in $failures of [llength $names] figures"
        exit 1
    }
    puts "views: database and DEF agree"
    exit 0
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

# instances and nets of the hand-off netlist
set counts $::env(NETLIST_COUNTS)
if {$step eq "netlist"} {
    read_verilog [need $views/$top.v]
    link_design $top
    set block [ord::get_db_block]
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { incr nets }
    }
    set stream [open $counts w]
    puts $stream [list [llength [$block getInsts]] $nets [llength [$block getBTerms]]]
    close $stream
    puts "views: netlist [llength [$block getInsts]] instances, $nets nets, [llength [$block getBTerms]] ports"
    exit 0
}

# abstract
read_lef [need $views/$top.lef]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "views: the abstract defines no $top" }
set lef_width [ord::dbu_to_microns [$master getWidth]]
set lef_height [ord::dbu_to_microns [$master getHeight]]
set lef_pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend lef_pins [$mterm getName] \
                [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set obstructions {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} continue
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "views: abstract $lef_width x $lef_height um, [dict size $lef_pins] pins, obstructions on [lsort [dict keys $obstructions]]"

# routed layout
read_def [need $views/$top.def]
set block [ord::get_db_block]
set die [$block getDieArea]
set def_width [ord::dbu_to_microns [$die dx]]
set def_height [ord::dbu_to_microns [$die dy]]
puts "views: layout die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] $def_width x $def_height um"
if {$lef_width != $def_width || $lef_height != $def_height} {
    fail "abstract size $lef_width x $lef_height, die $def_width x $def_height"
}
if {[$die xMin] != 0 || [$die yMin] != 0} { fail "die origin is not at 0 0" }

# pins, shape by shape; the abstract lies at the die origin
set def_pins {}
set used_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend def_pins [$bterm getName] \
                [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set matched 0
foreach name [lsort [dict keys $def_pins]] {
    if {![dict exists $lef_pins $name]} {
        fail "pin $name is in the layout, not in the abstract"
        continue
    }
    if {[lsort [dict get $def_pins $name]] ne [lsort [dict get $lef_pins $name]]} {
        fail "pin $name: layout [dict get $def_pins $name], abstract [dict get $lef_pins $name]"
        continue
    }
    incr matched
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} { fail "pin $name is in the abstract, not in the layout" }
}
set pin_layers {}
dict for {name boxes} $def_pins {
    foreach box $boxes { dict incr pin_layers [lindex $box 0] }
}
puts "views: pins layout [dict size $def_pins], abstract [dict size $lef_pins], $matched equal in layer and shape; shapes by layer $pin_layers"

# every layer that the layout draws on must be blocked over the whole die
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
                dict set used_layers [[$decoder getLayer] getName] 1
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set used_layers [[$box getTechLayer] getName] 1
        }
    }
}
foreach layer [lsort [dict keys $used_layers]] {
    set covered 0
    if {[dict exists $obstructions $layer]} {
        foreach rect [dict get $obstructions $layer] {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= [$die xMin] && $y0 <= [$die yMin] && $x1 >= [$die xMax] && $y1 >= [$die yMax]} { set covered 1 }
        }
    }
    if {!$covered} { fail "layer $layer is routed in the layout but not blocked over the die in the abstract" }
}
puts "views: routed layers [lsort [dict keys $used_layers]], each blocked over the die"

# instances and nets against the netlist, which holds the fill, tap and decap cells too
set stream [open [need $counts]]
lassign [read $stream] netlist_insts netlist_nets netlist_ports
close $stream
set logical 0
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {$signal} {
        incr logical
    } else {
        dict incr physical [regsub {x\d.*$} [$master getName] {}]
    }
}
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { incr nets }
}
puts "views: layout [llength [$block getInsts]] instances ($logical with signal pins, others $physical), $nets signal nets, [llength [$block getBTerms]] ports"
set stream [open $::env(LAYOUT_COUNTS) w]
puts $stream [list [llength [$block getInsts]] $nets [llength [$block getBTerms]] \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
close $stream
puts "views: netlist $netlist_insts instances, $netlist_nets nets, $netlist_ports ports"
if {[llength [$block getInsts]] != $netlist_insts} { fail "layout has [llength [$block getInsts]] instances, netlist $netlist_insts" }
if {$nets != $netlist_nets} { fail "layout has $nets signal nets, netlist $netlist_nets" }
if {[llength [$block getBTerms]] - [llength [[$block findNet VDD] getBTerms]] - [llength [[$block findNet VSS] getBTerms]] != $netlist_ports} {
    fail "layout ports differ from the netlist's $netlist_ports"
}

if {$failures} {
    puts "views: abstract and layout, $failures failures"
    exit 1
}
puts "views: abstract and layout agree"
exit 0
