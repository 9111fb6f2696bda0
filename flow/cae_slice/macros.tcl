# SRAM COLUMNS
# The SRAMs of SRAM_COLUMN (all seven in release 1.0) stand in one column on the east edge of the core, in R0,
# with their pins facing west. Each stands SRAM_GAP above the one below it, rounded up to the next M4 track, so that its pins stay on track.
# Without the gap the lowest pin (rd_out[0], 48 nm above the edge) can only be reached within the wide-metal
# spacing of the obstruction below.
source flow/cae_slice/columns.tcl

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
set column [::column_macros $::env(SRAM_COLUMN)]
set column_b {}
if {[info exists ::env(SRAM_COLUMN_B)]} {
    set column_b [::column_macros $::env(SRAM_COLUMN_B)]
}
set named [lsort -unique [concat $column $column_b]]
if {[llength $named] != [llength $macros]} {
    utl::error FLW 902 "the SRAM columns name [llength $named] of [llength $macros] macros"
}

# Each macro's east edge at east, less the 0.432 um grid, stacked north from y. Returns the top of the stack.
proc ::stack_column {column east y gap track dbu} {
    foreach inst [lreverse $column] {
        set master [$inst getMaster]
        set x [expr {$east - [$master getWidth]}]
        set x [expr {$x - $x % round(0.432 * $dbu)}]
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts [format "Placed %s (%s) at %.3f %.3f" [$inst getName] [$master getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set y [expr {$y + [$master getHeight] + $gap}]
        set y [expr {(($y + $track - 1) / $track) * $track}]
    }
    return [expr {$y - $gap}]
}

set y [expr {(([$core yMin] + $track - 1) / $track) * $track}]
set y [::stack_column $column [$core xMax] $y $gap $track $dbu]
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

# SECOND COLUMN
# Column B stands SRAM_CHANNEL west of column A, centred in the height of the core, so that the passages at
# its ends are equal. Its pins face west like column A's. The channel between the columns carries the nets of
# the SRAMs behind column B to the passages, so one hard blockage takes column B, its halo, the channel and
# the notches behind it out of placement.
if {[llength $column_b] > 0} {
    set column_west [$core xMax]
    foreach inst $column {
        set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
    }
    set height [expr {([llength $column_b] - 1) * $gap}]
    foreach inst $column_b {
        set height [expr {$height + [[$inst getMaster] getHeight]}]
    }
    set y [expr {([$core yMin] + [$core yMax] - $height) / 2}]
    set y [expr {($y / $track) * $track}]
    set east [expr {$column_west - round($::env(SRAM_CHANNEL) * $dbu)}]
    set top [::stack_column $column_b $east $y $gap $track $dbu]

    set west [$core xMax]
    set back 0
    foreach inst $column_b {
        set west [expr {min($west, [[$inst getBBox] xMin])}]
        set back [expr {max($back, [[$inst getBBox] xMax])}]
    }
    odb::dbBlockage_create $block [expr {$west - $halo}] [expr {$y - $halo}] [$core xMax] [expr {$top + $halo}]

    # The global router took the 0.192 um gaps inside column B for a way across it, and crowded the nets of the
    # SRAMs behind it through them. Routing obstructions close each gap on M1 to M4, as over the SRAMs, but for
    # its first 0.5 um at the pins, so that the lowest pin above it keeps its access.
    set stack [lsort -integer -index 1 [lmap inst $column_b { list $inst [[$inst getBBox] yMin] }]]
    set tech [[ord::get_db] getTech]
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        set below [[lindex $lower 0] getBBox]
        set above [[lindex $upper 0] getBBox]
        foreach layer {M1 M2 M3 M4} {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {max([$below xMin], [$above xMin]) + round(0.5 * $dbu)}] [$below yMax] \
                [expr {min([$below xMax], [$above xMax])}] [$above yMin]
        }
    }

    # The tap step cuts rows only around macros, which left row pieces in the channel, each with end caps under
    # the blockage that legalization then refused. Rows beside column B therefore end at the blockage.
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $y - $halo && [$box yMin] < $top + $halo} {
            lappend rows $row
        }
    }
    foreach row $rows {
        set site [$row getSite]
        lassign [$row getOrigin] row_x row_y
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set sites [expr {($west - $halo - $row_x) / $spacing}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
    }
    utl::info FLW 904 [format "Column B from %.3f to %.3f um, channel %.3f um, passages %.3f and %.3f um" \
        [expr {$y / double($dbu)}] [expr {$top / double($dbu)}] [expr {($column_west - $back) / double($dbu)}] \
        [expr {($y - [$core yMin]) / double($dbu)}] [expr {([$core yMax] - $top) / double($dbu)}]]
}
