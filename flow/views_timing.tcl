set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set views $::env(VIEWS_DIR)
set out $::env(PORT_TIMING)
set top agusan_slrx
set platform $::env(FLOW_HOME)/platforms/asap7

# port clocks of the hand-off constraints; a port against clk_core is held against its board clock
set sdc_file $views/${top}_$mode.sdc
if {![file readable $sdc_file]} { error "views: no constraints $sdc_file" }
set stream [open $sdc_file]
set sdc_lines [split [read $stream] "\n"]
close $stream
set port_clock {}
set kept {}
set core_source {}
foreach line $sdc_lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]} $line -> kind clock port]} {
        dict set port_clock $port $clock
        continue
    }
    regexp {^create_generated_clock -name clk_core .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> core_source
    if {[regexp {^set_driving_cell|^set_drive } $line]} continue
    lappend kept $line
}
if {![dict size $port_clock]} { error "views: no port delays in $sdc_file" }

if {$side in {flat sdc}} {
    # the cells of this corner alone
    foreach vt {LVT RVT SLVT} {
        foreach {group stamp} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $views/$top.v
    link_design $top

    # the hand-off constraints as they stand; any message from the reader fails
    if {$side eq "sdc"} {
        sta::redirect_string_begin
        set status [catch {read_sdc $sdc_file} message]
        set text [sta::redirect_string_end]
        puts $text
        set problems [regexp -all -line {^(Warning|Error)} $text]
        if {$status || $problems} {
            puts "views: FAIL $sdc_file: $message $problems messages"
            exit 1
        }
        puts "views: sdc $mode reads without messages, [llength [all_clocks]] clocks"
        exit 0
    }
    read_spef $views/$top.spef

    # The port delays and the board drive are left out, so that every port is timed from an ideal
    # edge at its clock pin, as the block model's arcs are.
    set constraints $::env(SCRATCH)/${top}_${mode}_$corner.sdc
    set stream [open $constraints w]
    puts $stream [join $kept "\n"]
    close $stream
    read_sdc $constraints

    # A pin held at a constant never switches, yet OpenSTA still lets its slew set the output slew of
    # its gate, and the model writer does not. The arcs out of held pins are cut to match. Otherwise
    # test_mode, held at 1 in SHIFT, slows the scan_clk edge at the clk_core test mux by about 6 ps at SS.
    set held_arcs {}
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { lappend held_arcs {*}[get_timing_edges -from $pin] }
    }
    if {[llength $held_arcs]} { set_disable_timing $held_arcs }
    puts "views: [llength $held_arcs] arcs cut at held pins"
} else {
    set model $views/${top}_${mode}_$corner.lib
    if {![file readable $model]} { error "views: no model $model" }
    read_liberty $model
    read_verilog $::env(WRAPPER)
    link_design ${top}_model
    foreach line $sdc_lines {
        if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
            create_clock -name $clock -period $period [get_ports $clock]
        }
    }
    # The clock tree's insertion stands in the clock pin's clock tree path arcs, which count only in a
    # propagated clock.
    set_propagated_clock [all_clocks]
    set_load 5.0 [all_outputs]

    # The chip derates the model's delay arcs as it does its own cells, here with the block's own
    # factors. Its setup and hold arcs already hold the derate of the paths inside the block.
    set derates {}
    foreach line $sdc_lines {
        if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> kind factor]} {
            set_timing_derate -cell_delay -$kind $factor
            dict set derates $kind $factor
        }
    }
    if {[dict size $derates] != 2} { error "views: no early and late derate in $sdc_file" }
    puts "views: model delay arcs derated by [dict get $derates late] late and [dict get $derates early] early"
}

# uncertainty belongs to the chip's constraints, not to the block's arcs
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set_input_transition 0.0 [all_inputs]

dict for {port clock} $port_clock {
    if {$clock eq "clk_core"} { set clock $core_source }
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0.0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0.0 -clock $clock [get_ports $port]
    }
}

report_checks -path_delay min_max -group_path_count 1 -format end

set memories {}
if {$side eq "flat"} {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] { dict set memories [get_full_name $cell] 1 }
    puts "views: [dict size $memories] memories"
    if {[dict size $memories] != 26} { error "views: [dict size $memories] memories in the netlist, not 26" }
}
set stream [open $out w]
dict for {port clock} $port_clock {
    if {$clock eq "clk_core"} { set clock $core_source }
    set object [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [get_property $object $property]
    }

    # A port with no path (not connected, or held by a case) reads zero slack rather than none, so it
    # is marked as having no arc. A port with a memory in its cone of logic is marked as an estimate.
    set estimate 0
    if {$side eq "flat"} {
        if {[get_property $object direction] eq "input"} {
            set direction -from
            set cone [get_fanout -from $object -flat -only_cells]
        } else {
            set direction -to
            set cone [get_fanin -to $object -flat -only_cells]
        }
        set silent 1
        foreach value $values {
            if {![string is double -strict $value] || $value != 0} { set silent 0 }
        }
        if {$silent && ![llength [find_timing_paths $direction $object -path_delay min_max]]} {
            set values {INF INF INF INF}
        }
        foreach cell $cone {
            if {[dict exists $memories [get_full_name $cell]]} { set estimate 1; break }
        }
    }
    puts $stream [list $port [get_property $object direction] $clock $period {*}$values $estimate]
}
close $stream
puts "views: $side $mode $corner [dict size $port_clock] ports in $out"
