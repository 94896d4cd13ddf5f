set corners {SS FF}
source flow/read.tcl
source flow/timing.tcl
set build $::env(STAGE_DIR)

read_db $::env(ROUTED_DB)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}
set_opt_config -keep_sizing_vt 1 -area_per_period $repair_area_per_period
source flow/scenes.tcl

# timing on extracted parasitics before the repair
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes $build routed

# Hold is repaired on extracted parasitics, since the global-route estimate read port-to-register
# hold up to 50 ps better than extraction. The repair buffers, routes the touched nets again and
# extracts after each round.
source $::env(ROUTED_REPAIR)

# A register whose setup still misses after the repair takes its clock through a buffer of its own,
# where its hold and the paths that it launches leave room for the buffer's delay. The tree builder
# does not balance the clock gates' branches against each other, and a few lane ends stayed up to
# 9 ps behind with the data paths at their best.
set block [ord::get_db_block]
set skew_nets {}
set index 0
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
global_route -start_incremental
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set miss [expr {-[get_property $path slack]}]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || [dict exists $skew_nets $name]} continue
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    set launched [find_timing_paths -from $cell -path_delay max]
    set onward [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1e9}]
    with_output_to_variable text { report_arrival -scene fast_SS -digits 3 $clock_pin }
    if {![regexp {\(clk_core \^\) r [^:]+:(\S+)} $text -> arrival]} { error "eco: no clk_core arrival at $name" }
    set taken [expr {$hold >= $skew_hold_room && $onward >= $miss + $skew_setup_room
        && $arrival + $skew_insertion_room <= $clock_insertion_limit}]
    puts [format "eco: %s misses setup by %.1f ps, hold %.1f ps, its own paths %.1f ps, clock at %.1f ps%s" $name $miss \
        $hold $onward $arrival [expr {$taken ? ", clocked through a buffer" : ""}]]
    if {!$taken} continue
    set net [get_nets -of_objects $clock_pin]
    dict set skew_nets $name [get_full_name $net]
    insert_buffer -net $net -load_pins [list $clock_pin] -buffer_cell $skew_buffer -buffer_name skew_buffer_$index \
        -net_name skew_clock_$index
    incr index
}
if {$index} {
    detailed_placement
    set nets [dict values $skew_nets]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getLocation] eq [dict get $before $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets [$net getName] }
        }
    }
    set nets [lsort -unique $nets]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/drc_skew.rpt -verbose 1
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    foreach name [dict keys $skew_nets] {
        with_output_to_variable text { report_arrival -scene fast_SS -digits 3 [get_pins $name/CLK] }
        regexp {\(clk_core \^\) r [^:]+:(\S+)} $text -> arrival
        puts [format "eco: %s clocked at %.1f ps through its buffer" $name $arrival]
        if {$arrival > $clock_insertion_limit} { error "eco: $name clocked beyond the insertion limit" }
    }
} else {
    global_route -end_incremental
}
puts "eco: $index registers clocked through a buffer of their own"

# The spare outputs' held tracks go once the repair is routed. The router keeps clear of them, but
# the check reads each one against the M2 shapes of the cell beside it as an end-of-line fault.
set block [ord::get_db_block]
set held 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M2"} {
        odb::dbObstruction_destroy $obstruction
        incr held
    }
}
puts "eco: $held held M2 tracks over spare outputs released"
drt::check_drc -output_file $build/drc.rpt

# A cell whose pin the router can't reach without a violation moves by two sites, and the nets of
# the violations and of every cell that moved are routed again.
set report [open $build/drc.rpt]
set text [read $report]
close $report
set nets [lsort -unique [lmap item [regexp -all -inline {net:\S+} $text] { string range $item 4 end }]]
set insts [lsort -unique [lmap item [regexp -all -inline {inst:\S+} $text] { string range $item 5 end }]]
if {[llength $nets] || [llength $insts]} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSpacing]
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
    global_route -start_incremental
    foreach name $insts {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: no cell $name" }
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 2 * $site}] $y
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getLocation] eq [dict get $before [$inst getName]]} continue
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets [$net getName] }
        }
    }
    set nets [lsort -unique $nets]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/drc_moved.rpt -verbose 1
    puts "eco: $moved cells moved and [llength $nets] nets routed again for [llength $insts] cells in routing violations"
    drt::check_drc -output_file $build/drc.rpt
}
set report [open $build/drc.rpt]
puts "eco: [regexp -all -line {^\s*violation type} [read $report]] routing violations"
close $report

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes $build eco
write_db $build/5_3_eco.odb
report_design_area
