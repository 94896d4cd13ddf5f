# plain flops become mux-scan flops of the same edge, size and Vt; SE takes scan_en and SI the
# flop's own D net until the chains are stitched, so the logic is unchanged in every mode

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

# the root of a flop's clock, behind clock gates and buffers
proc clock_net {inst} {
    set term [$inst findITerm CLK]
    while {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        set driver [driver_of $net]
        if {$driver eq ""} { return [$net getName] }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set term [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set term [lindex [lmap t [$driver getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }] 0]
        } else {
            return [$net getName]
        }
    }
    return ""
}

# the flop that drives a D pin, through buffers and inverters
proc source_flop {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set master [$driver getMaster]
        if {[$master isSequential]} { return $driver }
        set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} { lappend flops $inst }
}

# synchronizer stages and the clock mux stay out of the chains
set excluded [dict create]
foreach inst $flops {
    if {[string match {u_clk_rst/*} [string map {\\ {}} [$inst getName]]]} { dict set excluded [$inst getName] mux }
}
foreach inst $flops {
    set source [source_flop $inst]
    if {$source ne "" && [clock_net $source] ne [clock_net $inst]} { dict set excluded [$inst getName] first }
}
foreach inst $flops {
    set source [source_flop $inst]
    if {$source ne "" && [dict exists $excluded [$source getName]] && [dict get $excluded [$source getName]] eq "first"} {
        dict set excluded [$inst getName] second
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $excluded $name]} continue
    regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge size vt
    set scan [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set nets [dict create]
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { dict set nets [[$term getMTerm] getName] [$term getNet] }
    }
    set new [odb::dbInst_create $block $scan ${name}__scan]
    dict for {pin net} $nets { [$new findITerm $pin] connect $net }
    [$new findITerm SE] connect $scan_enable
    [$new findITerm SI] connect [dict get $nets D]
    odb::dbInst_destroy $inst
    $new rename $name
    incr swapped
}
puts "scan swap: $swapped flops swapped, [dict size $excluded] left out\
 ([llength [lsearch -all [dict values $excluded] mux]] clock unit,\
 [llength [lsearch -all [dict values $excluded] first]] first and\
 [llength [lsearch -all [dict values $excluded] second]] second synchronizer stages)"
