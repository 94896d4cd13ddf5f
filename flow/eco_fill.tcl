source flow/read.tcl
set build $::env(STAGE_DIR)

# the routed ECO layout, filled wherever new cells left gaps, in every threshold voltage
read_def $::env(ROUTED_DEF)
filler_placement [concat {*}[lmap vt {R L SL} { lmap master $fill_masters { string cat $master _ASAP7_75t_ $vt } }]]

# A DEF carries no supply rules, so the new cells and fill are tied to the rails here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
drt::check_drc -output_file $build/drc.rpt
set report [open $build/drc.rpt]
puts "eco fill: [regexp -all -line {^\s*violation type} [read $report]] routing violations"
close $report
write_db $build/6_1_fill.odb
