# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the slice's supply pins; the top feeds them from M6.
# An M4/M5 ring joins the straps over the SRAM column to the rest, which would else meet only through the
# SRAMs' own rails.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M5 M4} -widths {0.12 0.12} -spacings {0.072} -core_offset {0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# SRAM GRID
# The SRAMs have their rails on M4, which the M5 straps cross.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
