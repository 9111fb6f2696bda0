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

# COLUMN STRAPS
# Over the SRAM column a second set of pairs stands midway between those of the core, which halves the M5 pitch
# there. The SRAMs take their supply through M4 rails between the straps, and at 2.976 um the register file
# dropped 0.53% (VDD) and 0.56% (VSS) against the slice's 0.5%. The end channels keep the core's pitch for their
# signal wires.
source flow/cae_slice/columns.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc ::column_straps {west east} {
    set pitch 2.976
    set pair 0.312
    set offset [expr {1.5 + $pitch / 2}]
    set offset [expr {$offset + ceil(($west - $offset) / $pitch) * $pitch}]
    set pairs [expr {int(floor(($east - $pair - $offset) / $pitch)) + 1}]
    if {$pairs < 1} {
        utl::error FLW 940 "no room for column straps between [format %.3f $west] and [format %.3f $east] um"
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset \
        -number_of_straps [expr {2 * $pairs}] -extend_to_core_ring
    return [list $pairs $offset]
}

set column_west [$core xMax]
foreach inst [::column_macros $::env(SRAM_COLUMN)] {
    set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
}
lassign [::column_straps [expr {($column_west - [$core xMin]) / double($dbu)}] [expr {[$core dx] / double($dbu)}]] \
    pairs offset
utl::info FLW 941 [format "Column straps: %d pairs from %.3f um, over the column from %.3f um" \
    $pairs [expr {$offset + [$core xMin] / double($dbu)}] [expr {$column_west / double($dbu)}]]

# The end pairs of the window-64 derivative get the same pitch over their width (both pairs share it).
if {[info exists ::env(SRAM_PAIRS)]} {
    set west [$core xMax]
    set east [$core xMin]
    foreach inst [::column_macros $::env(SRAM_PAIRS)] {
        set west [expr {min($west, [[$inst getBBox] xMin])}]
        set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
    lassign [::column_straps [expr {($west - [$core xMin]) / double($dbu)}] \
        [expr {($east - [$core xMin]) / double($dbu)}]] pairs offset
    utl::info FLW 942 [format "End pair straps: %d pairs from %.3f um, over the pairs from %.3f to %.3f um" \
        $pairs [expr {$offset + [$core xMin] / double($dbu)}] [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
}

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
