# Every clock buffer falls more slowly than it rises, which shortens clk_core's low phase. A buffer
# and every buffer that it drives become inverters, so each edge passes one rising and one falling
# stage there and the polarity below them is kept. The rest of the clk_core tree takes BUFx12f,
# whose edges lie closer together than BUFx16f's.

proc clock_net {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { set pin [get_ports $name] }
    return [sta::sta_to_db_net [get_nets -of_objects $pin]]
}

proc buffer_loads {net {pattern BUF*}} {
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match $pattern [$master getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

set db [ord::get_db]
set inverted {}
foreach {start depth} $clock_pair_starts {
    set stage [buffer_loads [clock_net $start]]
    for {set level 0} {$level < $depth} {incr level} {
        set stage [concat {*}[lmap inst $stage { buffer_loads [output_net $inst] }]]
    }
    foreach inst $stage {
        set out [output_net $inst]
        set below [buffer_loads $out]
        if {[llength $below] == 0 || [llength $below] != [llength [$out getITerms]] - 1} {
            puts "clock pairs: [$inst getName] drives more than buffers, kept"
            continue
        }
        foreach cell [concat [list $inst] $below] {
            set master [[$cell getMaster] getName]
            $cell swapMaster [$db findMaster [dict get $clock_pair_cells $master]]
            lappend inverted [$cell getName]
        }
    }
}
puts "clock pairs: [llength $inverted] clock buffers turned into inverters"

# the rest of the clk_core tree
set narrowed 0
set stage [buffer_loads [clock_net $clock_narrow_start] {[BI][UN][FV]*}]
while {[llength $stage] > 0} {
    set next {}
    foreach inst $stage {
        if {[[$inst getMaster] getName] eq [lindex $clock_narrow_cells 0]} {
            $inst swapMaster [$db findMaster [lindex $clock_narrow_cells 1]]
            incr narrowed
        }
        lappend next {*}[buffer_loads [output_net $inst] {[BI][UN][FV]*}]
    }
    set stage $next
}
puts "clock pairs: $narrowed clk_core tree buffers narrowed"
