# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard cell grid, with the block's supply pins on the M7 straps
define_pdn_grid -name core -voltage_domains Core -pins $top_layer
# Rails on M1 and M2, and the straps reach them through M2. A lone V1 under each M5 strap sat
# corner to corner with signal V1s beside the rail (V1.S.3), a rule the router does not know; an M2
# rail keeps the signal vias away.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
# M6 pairs every 7.2 um, 2.9 um in from both core edges. At 10.8 um the top rows lay 7.3 um from
# the last pair and fed their clock buffers along M5, which dropped 3.4%.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 7.2 -offset 2.86
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing, so the cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins (horizontal M4) joined by M5 straps over each macro. The grid's halo is half the
# keep-out, so the core straps still reach the first rail beside each macro.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $memory_masters} { lappend memory_masters $master }
}
define_pdn_grid -macro -name memories -cells $memory_masters -voltage_domains Core \
    -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
