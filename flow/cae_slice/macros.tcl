# SRAM COLUMN
# The seven SRAMs stand in one column on the east edge of the core, in R0, with their pins facing west.
# Each stands SRAM_GAP above the one below it, rounded up to the next M4 track, so that its pins stay on track.
# Without the gap the lowest pin (rd_out[0], 48 nm above the edge) can only be reached within the wide-metal
# spacing of the obstruction below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set track [expr {round(0.048 * $dbu)}]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set gap [expr {round($::env(SRAM_GAP) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set column {}
foreach pattern $::env(SRAM_COLUMN) {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "SRAM pattern $pattern matches [llength $found] macros, not one"
    }
    lappend column [lindex $found 0]
}
if {[llength [lsort -unique $column]] != [llength $macros]} {
    utl::error FLW 902 "the SRAM column names [llength [lsort -unique $column]] of [llength $macros] macros"
}

set y [expr {(([$core yMin] + $track - 1) / $track) * $track}]
foreach inst [lreverse $column] {
    set master [$inst getMaster]
    set x [expr {[$core xMax] - [$master getWidth]}]
    set x [expr {$x - $x % round(0.432 * $dbu)}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "Placed %s (%s) at %.3f %.3f" [$inst getName] [$master getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set y [expr {$y + [$master getHeight] + $gap}]
    set y [expr {(($y + $track - 1) / $track) * $track}]
}
set y [expr {$y - $gap}]
if {$y > [$core yMax]} {
    utl::error FLW 903 "the SRAM column ends at [expr {$y / double($dbu)}] um, above the core"
}

# KEEP-OUT
# A hard blockage covers each SRAM and its halo, so that the notch beside the narrow SRAMs still takes cells.
foreach inst $column {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [$core xMax] [expr {[$box yMax] + $halo}]
}
