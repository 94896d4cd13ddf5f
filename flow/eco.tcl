set corners {SS FF}
source flow/read.tcl
source flow/timing.tcl
set build $::env(STAGE_DIR)

read_db $::env(ROUTED_DB)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}
set_opt_config -keep_sizing_vt 1
source flow/scenes.tcl

# timing on extracted parasitics before the repair
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes $build routed

# Hold is repaired on extracted parasitics, since the global-route estimate read port-to-register
# hold up to 50 ps better than extraction. The repair buffers, routes the touched nets again and
# extracts after each round.
source $::env(ROUTED_REPAIR)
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
