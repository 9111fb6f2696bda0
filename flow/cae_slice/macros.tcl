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
set pairs {}
if {[info exists ::env(SRAM_PAIRS)]} {
    set pairs [::column_macros $::env(SRAM_PAIRS)]
}
set named [lsort -unique [concat $column $pairs]]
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

# Each macro's top at y or below, stacked south from there on the M4 tracks. Returns the bottom of the stack.
proc ::hang_column {column east y gap track dbu} {
    foreach inst $column {
        set master [$inst getMaster]
        set x [expr {$east - [$master getWidth]}]
        set x [expr {$x - $x % round(0.432 * $dbu)}]
        set y [expr {$y - [$master getHeight]}]
        set y [expr {$y - $y % $track}]
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts [format "Placed %s (%s) at %.3f %.3f" [$inst getName] [$master getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set bottom $y
        set y [expr {$y - $gap}]
    }
    return $bottom
}

# With SRAM_COLUMN_NORTH set, that many SRAMs of the column hang from the north edge of the core and the rest
# stand on its south edge, and the east edge between them is open to the logic.
set north {}
if {[info exists ::env(SRAM_COLUMN_NORTH)]} {
    set north [lrange $column 0 [expr {$::env(SRAM_COLUMN_NORTH) - 1}]]
    set column [lrange $column $::env(SRAM_COLUMN_NORTH) end]
}
set y [expr {(([$core yMin] + $track - 1) / $track) * $track}]
set y [::stack_column $column [$core xMax] $y $gap $track $dbu]
set top [$core yMax]
if {[llength $north] > 0} {
    set top [::hang_column $north [$core xMax] [$core yMax] $gap $track $dbu]
    utl::info FLW 908 [format "East edge open between the SRAM groups from %.3f to %.3f um, halos included" \
        [expr {($y + $halo) / double($dbu)}] [expr {($top - $halo) / double($dbu)}]]
    set top [expr {$top - 2 * $halo}]
    set column [concat $north $column]
}
if {$y > $top} {
    utl::error FLW 903 "the SRAM column ends at [expr {$y / double($dbu)}] um, above the core or the north group"
}

# KEEP-OUT
# A hard blockage covers each SRAM and its halo, so that the notch beside the narrow SRAMs still takes cells.
foreach inst $column {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [$core xMax] [expr {[$box yMax] + $halo}]
}

# END PAIRS
# The window-64 derivative stands two more pairs of tags at the ends of the slice, west of column A, in the
# band of column A's end tag (SRAM_PAIRS: north pair, then south pair, each west to east). The western tag (R0)
# has its pins facing the logic; the eastern one (MY) stands back to back with it, its pins facing east onto
# the end channel that it shares with column A's end tag. The channel is sized from the signal nets on the
# pins of its two tags. One hard blockage takes each end band, from the pair's halo to the core's east edge,
# out of placement, channel included, and the rows in the band end at it.
proc ::signal_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            dict set nets [$net getName] 1
        }
    }
    return [dict size $nets]
}

proc ::cut_rows {block west south north} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $south || [$box yMin] >= $north} continue
        set site [$row getSite]
        lassign [$row getOrigin] row_x row_y
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set sites [expr {($west - $row_x) / $spacing}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
    }
}

if {[llength $pairs] > 0} {
    if {[llength $pairs] != 4} {
        utl::error FLW 905 "SRAM_PAIRS names [llength $pairs] macros, not two pairs"
    }
    set grid [expr {round(0.432 * $dbu)}]
    set ratio [expr {$::env(SRAM_CHANNEL_RATIO) * $::env(SRAM_CHANNEL_TRACKS)}]
    set ends [list north [lindex $column 0] [lrange $pairs 0 1] south [lindex $column end] [lrange $pairs 2 3]]
    foreach {end partner pair} $ends {
        lassign $pair west_tag east_tag
        set nets [::signal_nets [list $partner $east_tag]]
        set channel [expr {max(8.0, $nets / $ratio * $::env(SRAM_CHANNEL_MARGIN))}]
        set channel [expr {ceil($channel / 0.432 - 1e-6) * 0.432}]
        set box [$partner getBBox]
        set y [$box yMin]

        # The channel's tag in MY: its east edge, where its pins are, stands the channel west of the partner.
        # Its origin then goes down to the 0.432 um grid, which widens the channel by up to one step.
        set width [[$east_tag getMaster] getWidth]
        set x [expr {[$box xMin] - round($channel * $dbu) - $width}]
        set x [expr {$x - $x % $grid}]
        $east_tag setOrient MY
        $east_tag setLocation $x $y
        $east_tag setPlacementStatus FIRM
        # The logic's tag in R0, back to back with it.
        set x [expr {$x - [[$west_tag getMaster] getWidth]}]
        set x [expr {$x - $x % $grid}]
        $west_tag setOrient R0
        $west_tag setLocation $x $y
        $west_tag setPlacementStatus FIRM

        foreach inst [list $west_tag $east_tag] {
            set b [$inst getBBox]
            puts [format "Placed %s (%s, %s) at %.3f %.3f to %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                [$inst getOrient] [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
                [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
        }
        set west [expr {[[$west_tag getBBox] xMin] - $halo}]
        set channel_width [expr {([$box xMin] - [[$east_tag getBBox] xMax]) / double($dbu)}]
        if {$end eq "north"} {
            set south [expr {$y - $halo}]
            set north [$core yMax]
        } else {
            set south [$core yMin]
            set north [expr {[$box yMax] + $halo}]
        }
        odb::dbBlockage_create $block $west $south [$core xMax] $north
        ::cut_rows $block $west $south $north
        utl::info FLW 906 [format "End pair %s: %s and %s, channel %.3f um for %d nets (%.3f um at the ratio), band %.3f to %.3f um from x %.3f um" \
            $end [$west_tag getName] [$east_tag getName] $channel_width $nets [expr {$nets / $ratio}] \
            [expr {$south / double($dbu)}] [expr {$north / double($dbu)}] [expr {$west / double($dbu)}]]
    }
}
