# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the supply from the bump sites on M9, and M7 and M6 bring it down to the spine's rails and
# the slices' M5 pins. Sign-off reads about 0.4 ohm a square on every layer from M5 up, so the first grid, with
# 1.6 um straps on M8 and M9 every 25 um and M6 and M7 every 5.4 and 10.8 um, dropped 9.2%. M8 and M9 now
# take straps of 2 um, the layers' widest, every 3 um, and M6 and M7 twice as many straps. The via pitches
# keep the V6 and V8 cuts at the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The H-tree's cells and branch wires are placed against the die centre (htree.tcl), so the straps of M5 to M7
# keep release 1.0's places against the centre on every outline: each grid is given by the distance from the
# centre back to its nearest strap, which gives release 1.0's offsets (1.5, 1.5 and 2.0 um) on its own die.
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set centre_x [expr {(([$die xMin] + [$die xMax]) / 2 - [$core xMin]) / double($dbu)}]
set centre_y [expr {(([$die yMin] + [$die yMax]) / 2 - [$core yMin]) / double($dbu)}]
proc ::centred_offset {centre distance pitch} {
    set nm [expr {round(($centre - $distance) * 1000) % round($pitch * 1000)}]
    return [expr {$nm / 1000.0}]
}

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset [::centred_offset $centre_x 1.788 2.976]
set m6_pitch 2.7
set m6_offset [::centred_offset $centre_y 1.74 $m6_pitch]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset -extend_to_boundary
set m7_pitch 5.4
set m7_offset [::centred_offset $centre_x 3.616 $m7_pitch]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Each slice has its supply pins on M5, which the M6 straps cross. The window-64 derivative adds straps over
# its slices (columns.tcl).
if {[info exists ::env(TOP_SRAM_DEF)]} {
    source flow/cae_top/columns.tcl
} else {
    define_pdn_grid -name slices -voltage_domains CORE -macro -cells cae_slice -halo {0 0 0 0}
    add_pdn_connect -grid slices -layers {M5 M6}
}
