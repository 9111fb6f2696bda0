# SRAM COLUMNS
# The window-64 derivative's slices draw most of their power in the two SRAM columns along their outer edges,
# which the slice's placed DEF gives. Over each column M7 takes a second pair of straps midway between the core
# grid's, and over each slice M6 runs at half the core grid's pitch in place of the core grid's straps, which
# the slice's own grid cuts there. Each slice has a grid of its own, so that its M6 straps keep the core grid's
# phase in y whatever the slice's place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set slice_width [expr {[[[ord::get_db] findMaster cae_slice] getWidth] / double($dbu)}]

# The top reads only the slice's abstract, so each SRAM's width comes from the platform's LEF.
proc ::sram_width {master} {
    set lef [open $::env(PLATFORM_DIR)/lef/$master.lef]
    set text [read $lef]
    close $lef
    if {![regexp {SIZE\s+([0-9.]+)\s+BY} $text -> width]} {
        utl::error FLW 961 "no SIZE in the LEF of $master"
    }
    return $width
}

set def [open $::env(TOP_SRAM_DEF)]
set def_units 1000
set columns {}
foreach line [split [read $def] \n] {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^\s*-\s+\S+\s+(fake\w+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> master x y]} {
        set x [expr {$x / double($def_units)}]
        lappend columns [list $x [expr {$x + [::sram_width $master]}]]
    }
}
close $def
if {![llength $columns]} {
    utl::error FLW 959 "no SRAM in $::env(TOP_SRAM_DEF)"
}
set west [tcl::mathfunc::min {*}[lmap column $columns {lindex $column 0}]]
set east [tcl::mathfunc::max {*}[lmap column $columns {lindex $column 1}]]

# Each strip runs from the westmost to the eastmost SRAM edge, mirrored with the slice.
set strips [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cae_slice"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    if {[$inst getOrient] in {MY R180}} {
        set low [expr {$x0 + $slice_width - $east}]
        set high [expr {$x0 + $slice_width - $west}]
    } else {
        set low [expr {$x0 + $west}]
        set high [expr {$x0 + $east}]
    }
    dict set strips [format %.3f $low] [list $low $high]
}
dict for {key strip} $strips {
    lassign $strip low high
    set start [expr {$m7_offset + $m7_pitch / 2}]
    set first [expr {int(ceil(($low - $core_x - $start) / $m7_pitch))}]
    set last [expr {int(floor(($high - $core_x - $start - 3 * 0.544) / $m7_pitch))}]
    if {$last < $first} continue
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset [expr {$start + $m7_pitch * $first}] \
        -number_of_straps [expr {$last - $first + 1}] -extend_to_boundary
    puts [format "SRAM column: M7 pairs %d to %d from the core's edge, over x %.3f to %.3f um" $first $last $low $high]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cae_slice"} continue
    set name [$inst getName]
    set y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set pitch [expr {$m6_pitch / 2}]
    set offset [expr {fmod($core_y + $m6_offset - $y0, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    define_pdn_grid -name grid_$name -voltage_domains CORE -macro -instances $name -halo {0 0 0 0}
    add_pdn_stripe -grid grid_$name -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $offset
    add_pdn_connect -grid grid_$name -layers {M5 M6}
    add_pdn_connect -grid grid_$name -layers {M6 M7} -cut_pitch 0.078
}
