read_db $::env(LAYOUT_DB)
set dump [open $::env(SPARES_DUMP) w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        puts $dump "[$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch] [$inst getPlacementStatus]"
    }
}
close $dump
