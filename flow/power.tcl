set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "SS"}]
set mode [expr {[info exists ::env(POWER_MODE)] ? $::env(POWER_MODE) : "fast"}]
set signoff_dir build/signoff/agusan_slrx
set db [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "$signoff_dir/layout/final.odb"}]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "$signoff_dir/parasitics/$corner.spef"}]
set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : "$signoff_dir/activity/activity.tcl"}]
set out [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : "build/power/${corner}_$mode"}]
file mkdir $out

# clk_core rate of the mode against the rate of the workload run
set core_mhz [dict create fast 1050.0 slow 491.52]
set default_scale [expr {[dict get $core_mhz $mode] / [dict get $core_mhz fast]}]
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : $default_scale}]

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The kit's fakeram views time rd_out from clk as a rising_edge arc, which leaves the read data
# nets out of switching power. A copy with that arc combinational counts them, as sign-off does.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    set file [open $platform/lib/NLDM/$macro.lib]
    set view [string map {"timing_type : rising_edge;" "timing_type : combinational;"} [read $file]]
    close $file
    set file [open $out/$macro.lib w]
    puts -nonewline $file $view
    close $file
    read_liberty $out/$macro.lib
}

read_db $db

# constraints of the mode, behind the built tree
set ::clock_tree_built 1
source constraints/$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# the SDC asks for arrivals, so the parasitics go in after it to reach every net's load
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

# macro adders of the sign-off limits, in mW per instance
set adder_mw [dict create]
set limits [open signoff/agusan_slrx.limits.toml]
foreach line [split [read $limits] \n] {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> macro value]} { dict set adder_mw $macro $value }
}
close $limits

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# groups as sign-off takes them: macros, then the clock network, then registers
set group [dict create]
foreach inst [all_registers -cells] { dict set group [plain $inst] sequential }
# the combinational read arcs carry clocks on through the read data, which is not clock network
set read_cone [dict create]
set read_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter {ref_name =~ fakeram*}] -filter {direction == output}]
foreach inst [get_fanout -flat -only_cells -from $read_pins] { dict set read_cone [plain $inst] 1 }
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    set inst [plain [$pin instance]]
    if {[llength [get_property $pin clocks]] && ![dict exists $read_cone $inst]} { dict set group $inst clock }
}

# unscaled pins: the hclk domain and the board clock trunks ahead of the clock mux.
# The hclk domain is every register that hclk clocks and the logic that only those registers and the
# AHB ports feed. Logic fed from both domains runs at the clk_core rate and is scaled.
proc output_pins {cells} {
    get_pins -quiet -of_objects $cells -filter {direction == output}
}
set hclk_registers [all_registers -cells -clock hclk]
set core_registers [all_registers -cells -clock clk_core]
set bus_ports [get_ports {ahb_* hresetn}]
set core_ports [get_ports {grid_* llr_ready rst_n}]
set hclk_cone [dict create]
foreach inst [get_fanout -flat -only_cells -from [concat [output_pins $hclk_registers] $bus_ports]] {
    dict set hclk_cone [plain $inst] 1
}
set core_sources [concat [output_pins $core_registers] $core_ports]
foreach inst [get_fanout -flat -only_cells -from $core_sources] {
    dict unset hclk_cone [plain $inst]
}
foreach inst $hclk_registers { dict set hclk_cone [plain $inst] 1 }
proc unscaled {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
        return [expr {"clk_core" ni [lmap clock $clocks { get_name $clock }]}]
    }
    dict exists $::hclk_cone [plain [$pin instance]]
}
puts "hclk domain: [dict size $hclk_cone] cells"

# workload activity: the file's array first, then each pin, scaled outside the hclk domain and the trunks
namespace eval ::so {}
set file [open $activity]
set text [read $file]
close $file
set cut [string first "foreach \{objects setter\}" $text]
if {$cut > 0} { set text [string range $text 0 [expr {$cut - 1}]] }
eval $text
unset text

set applied 0
set kept 0
set missing 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} { incr missing; continue }
    lassign $::so::activity($name) rate duty
    if {$scale != 1.0 && ![unscaled $pin]} {
        set rate [expr {$rate * $scale}]
    } else {
        incr kept
    }
    sta::set_power_pin_activity $pin $rate $duty
    incr applied
}
foreach port [get_ports *] {
    set name [plain $port]
    if {[info exists ::so::activity($name)]} { sta::set_power_input_port_activity $port {*}$::so::activity($name) }
}
puts "activity: $applied pins set, $kept at the workload rate, $missing not in the file, scale $scale"

report_power > $out/report_power.txt

# per-instance table and sums by group
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums [dict create]
foreach key {internal switching leakage} { dict set sums $key 0.0 }
foreach key {clock sequential combinational macro} { dict set sums $key 0.0 }
set macro_count [dict create]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [plain $inst]
    if {[string match fakeram* $cell]} {
        set kind macro
        dict incr macro_count $cell
    } elseif {[dict exists $group $name]} {
        set kind [dict get $group $name]
    } else {
        set kind combinational
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    puts $table [join [list $name $cell $kind $internal $switching $leakage $total] \t]
    dict set sums internal [expr {[dict get $sums internal] + $internal}]
    dict set sums switching [expr {[dict get $sums switching] + $switching}]
    dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
    dict set sums $kind [expr {[dict get $sums $kind] + $total}]
}
close $table

# register clock pins: the registers once more, every pin but the clock still
set registers [open $out/registers.tsv w]
puts $registers "instance\tcell\tclock_internal_w"
foreach inst [all_registers -cells] {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[llength [get_property $pin clocks]] == 0} { sta::set_power_pin_activity $pin 0.0 0.0 }
    }
}
foreach inst [all_registers -cells] {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal
    puts $registers [join [list [plain $inst] [get_property $inst ref_name] $internal] \t]
}
close $registers

set adders 0.0
dict for {macro count} $macro_count {
    if {[dict exists $adder_mw $macro]} { set adders [expr {$adders + $count * [dict get $adder_mw $macro] * 1e-3}] }
}
dict set sums macro [expr {[dict get $sums macro] + $adders}]
set cells [expr {[dict get $sums internal] + [dict get $sums switching] + [dict get $sums leakage]}]

set summary [open $out/summary.tsv w]
puts $summary "figure\tmw"
puts $summary "total\t[format %.3f [expr {($cells + $adders) * 1e3}]]"
foreach key {internal switching leakage} {
    puts $summary "$key\t[format %.3f [expr {[dict get $sums $key] * 1e3}]]"
}
puts $summary "macro_adders\t[format %.3f [expr {$adders * 1e3}]]"
foreach key {clock sequential combinational macro} {
    puts $summary "$key\t[format %.3f [expr {[dict get $sums $key] * 1e3}]]"
}
close $summary
puts "power: corner $corner, mode $mode, scale [format %.6f $scale]"
puts [exec cat $out/summary.tsv]
