# nets on the start layout's setup paths of least slack, which the ECO route keeps a track away from
source flow/read.tcl
read_db $::env(LAYOUT_DB)

set ::clock_tree_built 1
set_mode fast
define_scene fast_SS -mode fast -liberty [dict get $liberty SS]
read_spef $::env(SPEF)
read_sdc -mode fast constraints/fast.sdc

set limit $::env(SLACK_PS)
set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 20000 -endpoint_path_count 4]
set nets {}
foreach path $paths {
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
    # the clock leaves of both registers too, since a later launch or an earlier capture costs the same
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
        if {$clock_pin ne ""} {
            set net [get_nets -quiet -of_objects $clock_pin]
            if {$net ne ""} { dict set nets [get_full_name $net] 1 }
        }
    }
}
set out [open $::env(CRITICAL_NETS) w]
foreach name [lsort [dict keys $nets]] { puts $out $name }
close $out
puts "eco critical: [llength $paths] paths within $limit ps of setup slack at fast SS, [dict size $nets] nets"
