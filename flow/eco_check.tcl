source flow/read.tcl
set build $::env(STAGE_DIR)

# router violations of a spliced layout, and the nets that they touch, for another round
read_def $::env(SPLICED_DEF)
drt::check_drc -output_file $build/drc_round.rpt
set report [open $build/drc_round.rpt]
set text [read $report]
close $report
set nets [lsort -unique [lmap item [regexp -all -inline {net:\S+} $text] { string range $item 4 end }]]
set out [open $::env(VIOLATION_NETS) w]
foreach name $nets { puts $out $name }
close $out
puts "eco check: [regexp -all -line {^\s*violation type} $text] routing violations on [llength $nets] nets"
