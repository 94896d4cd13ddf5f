source flow/read.tcl
set mode $::env(MODE)
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 1}]

read_db $::env(LAYOUT_DB)

# A layout with parasitics is behind the tree, so the port budgets take their reference pins from
# its clock arrivals, as in the final timing.
set sdc_options {}
if {[info exists ::env(SPEF)]} {
    set ::clock_tree_built 1
    set_mode $mode
    define_scene ${mode}_SS -mode $mode -liberty [dict get $liberty SS]
    read_spef $::env(SPEF)
    set sdc_options [list -mode $mode]
}

# read_sdc runs the top file command by command, so its own lines are found by their text
set sdc_file constraints/$mode.sdc
proc source_line {file text} {
    set stream [open $file]
    set lines [lmap line [split [read $stream] "\n"] { string trim $line }]
    close $stream
    set number [lsearch -exact $lines [string trim [lindex [split $text "\n"] 0]]]
    expr {$number < 0 ? "?" : $number + 1}
}

# exceptions as read, each with its source line
set exceptions {}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
foreach command $exception_commands {
    rename $command ::original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set frame [info frame -1]
        if {[dict get $frame type] eq "source"} {
            set site [file tail [dict get $frame file]]:[dict get $frame line]
        } else {
            set site [file tail $::sdc_file]:[source_line $::sdc_file [dict get $frame cmd]]
        }
        lappend ::exceptions [list COMMAND $site $args]
        uplevel 1 [list ::original_COMMAND {*}$args]
    }]
}

# every warning or error of the reader counts, among them a pattern that matches nothing
with_output_to_variable read_text { set read_status [catch { read_sdc {*}$sdc_options $sdc_file } read_error] }
foreach command $exception_commands {
    rename $command {}
    rename ::original_$command $command
}
set read_messages [lsearch -all -inline -regexp [split $read_text "\n"] {^(\[(WARNING|ERROR) |Warning|Error)}]
if {$read_status} { lappend read_messages $read_error }
foreach line $read_messages { puts "constraints $mode: read: $line" }

# check_setup, one check at a time
set setup_counts {}
set listed {}
foreach check {unconstrained_endpoints no_clock multiple_clock loops generated_clocks clock_gating no_output_delay
               no_input_delay} {
    with_output_to_variable text { check_setup -verbose -$check }
    set count 0
    dict set listed $check {}
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> number]} {
            incr count $number
            if {$check ni {unconstrained_endpoints no_input_delay}} { puts "constraints $mode: -$check: $line" }
        } elseif {[regexp {^(\[WARNING|\[ERROR|Warning|Error)} $line]} {
            incr count
            puts "constraints $mode: -$check: $line"
        } elseif {[regexp {^\s+(\S.*)$} $line -> name]} {
            dict lappend listed $check $name
            if {$check ni {unconstrained_endpoints no_input_delay}} { puts "constraints $mode: -$check: $name" }
        }
    }
    dict set setup_counts $check $count
}

# The place-and-route tool's timer counts an input port that drives nothing (ahb_htrans[0], which
# the bus slave does not decode) as an unconstrained output once the input delays have reference
# pins. Such ports are listed and set aside, and every other endpoint counts.
set unloaded {}
foreach name [dict get $listed unconstrained_endpoints] {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        lappend unloaded $name
        puts "constraints $mode: note: input $name drives nothing and is counted as an unconstrained endpoint, set aside"
    } else {
        puts "constraints $mode: unconstrained endpoint $name"
    }
}
dict incr setup_counts unconstrained_endpoints [expr {-[llength $unloaded]}]
set warnings [tcl::mathop::+ {*}[dict values [dict remove $setup_counts no_input_delay]]]

# Pins with a timing check that a path reaches without a constraint, and outputs reached so. Paths
# that end where case analysis stops them (test muxes, scan output gates) end at no check and pass.
proc untimed_paths {args} {
    set found {}
    foreach end [find_timing_paths {*}$args -unconstrained -path_delay max -path_group unconstrained \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set checked [expr {[get_property $pin is_port] && [get_property $pin direction] eq "output"}]
        foreach vertex [$pin vertices] {
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                if {[sta::timing_role_is_check [[$edges next] role]]} { set checked 1 }
            }
            $edges finish
        }
        if {$checked} { lappend found [list [get_full_name [get_property $end startpoint]] [get_full_name $pin]] }
    }
    return $found
}

set untimed [untimed_paths]
foreach path [lrange $untimed 0 19] { puts "constraints $mode: untimed: [join $path { to }]" }

# An input without a delay is timed only where a path delay starts at it
set unbounded {}
foreach port [dict get $listed no_input_delay] {
    set paths [untimed_paths -from [get_ports $port]]
    if {[llength $paths]} {
        lappend unbounded $port
        puts "constraints $mode: input $port has no delay and reaches [lindex $paths 0 1] untimed"
    }
}

# Each exception's paths. The false paths are taken back first, so that a path that one of them
# hides can still be found for the others.
proc object_names {objects} {
    lmap object $objects {
        if {[string match *_p_Clock $object]} {
            get_name $object
        } elseif {[string match _*_p_* $object]} {
            get_full_name $object
        } else {
            set object
        }
    }
}
set selections {}
foreach entry $exceptions {
    lassign $entry command site arguments
    set selection {}
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}} {
            lappend selection $word [lindex $arguments [incr index]]
        } elseif {$word eq "-comment"} {
            incr index
        } elseif {$word in {-setup -hold -rise -fall}} {
            lappend sides $word
        }
    }
    # an empty list matches nothing, and would widen the search
    if {![llength $selection] || 0 in [lmap {key objects} $selection { llength $objects }]} { set selection {} }
    lappend selections $selection
    if {$command eq "set_false_path" && [llength $selection]} { unset_path_exceptions {*}$sides {*}$selection }
}

set report [open $::env(CHECK_REPORT) w]
set unmatched 0
foreach entry $exceptions selection $selections {
    lassign $entry command site arguments
    set side max
    if {$command eq "set_min_delay" || "-hold" in $arguments} { set side min }
    if {$command eq "set_false_path" && "-setup" ni $arguments && "-hold" ni $arguments} { set side min_max }
    set ends {}
    if {[llength $selection]} {
        set ends [find_timing_paths {*}$selection -path_delay $side -unconstrained -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} { incr unmatched }
    set flags [lsearch -all -inline -regexp $arguments {^-(setup|hold|rise|fall|start|end)$}]
    set label [concat $command $flags [lmap {key objects} $selection { string cat $key " " [join [object_names $objects] ,] }]]
    puts $report "exception\t$site\t[join $label]\t[llength $ends]"
}

set findings [expr {[llength $read_messages] + $warnings + [llength $untimed] + [llength $unbounded]}]
set summary "constraints $mode: [expr {$findings ? "FAIL" : "pass"}], [llength $read_messages] read messages,\
    $warnings check_setup warnings, [llength $untimed] untimed checks,\
    [llength $unbounded] of [llength [dict get $listed no_input_delay]] inputs without delay unbounded,\
    [llength $exceptions] exceptions ($unmatched match no path here), [llength $unloaded] unloaded inputs set aside"
puts $report "summary\t$summary"
close $report
puts $summary
exit [expr {$findings ? 1 : 0}]
