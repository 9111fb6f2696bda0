# NETS ALONG THE SPINE
# Every net of the top runs in the spine strip between the slices' inner edges, or above the slices on M6 and
# M7. The report counts, every CROSSINGS_STEP um, the signal nets whose pins lie on both sides of a latitude,
# against the free vertical tracks that cross that latitude inside the strip (tracks under a supply strap of
# their layer are not free). The widest cut is the latitude with the most nets.
read_db $::env(CROSSINGS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round([expr {[info exists ::env(CROSSINGS_STEP)] ? $::env(CROSSINGS_STEP) : 2.5}] * $dbu)}]

# SPINE STRIP
set west ""
set east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cae_slice"} continue
    set box [$inst getBBox]
    if {[string match *w [$inst getName]]} {
        set west [expr {$west eq "" ? [$box xMax] : max($west, [$box xMax])}]
    } else {
        set east [expr {$east eq "" ? [$box xMin] : min($east, [$box xMin])}]
    }
}
if {$west eq "" || $east eq ""} {
    utl::error FLW 970 "crossings: no slices on both sides of the spine in $::env(CROSSINGS_ODB)"
}

# PIN SPANS
set spans {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend ys $y
        }
    }
    if {[llength $ys] < 2} continue
    lappend spans [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# FREE TRACKS
# Vertical routing layers from the flow's lowest to its highest, each with its track positions in the strip.
set layers {}
set low [[$tech findLayer $::env(CROSSINGS_MIN_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(CROSSINGS_MAX_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} continue
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    set xs [lmap x [$grid getGridX] { expr {$x > $west && $x < $east ? $x : [continue]} }]
    dict set layers [$layer getName] [list $layer [lsort -integer -unique $xs]]
}

proc ::free_tracks {layer xs y} {
    set straps {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$box yMin] <= $y && [$box yMax] >= $y && [$box xMax] > $::west && [$box xMin] < $::east} {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set free 0
    foreach x $xs {
        set blocked 0
        foreach strap $straps {
            lassign $strap x1 x2
            if {$x + $half > $x1 && $x - $half < $x2} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr free
        }
    }
    return $free
}

# PROFILE
set die [$block getDieArea]
set rows {}
for {set y [expr {[$die yMin] + $step}]} {$y < [$die yMax]} {incr y $step} {
    set count 0
    foreach span $spans {
        lassign $span y1 y2
        if {$y1 < $y && $y2 > $y} {
            incr count
        }
    }
    lappend rows [list $y $count]
}
set widest [lindex [lsort -integer -decreasing -index 1 $rows] 0]
lassign $widest widest_y widest_count

# The straps are read half a row above the cut, since a cut on a row edge meets the rails' via stacks there.
set strap_y [expr {$widest_y + [[[lindex [$block getRows] 0] getSite] getHeight] / 2}]

set out [open $::env(CROSSINGS_REPORT) w]
puts $out [format "spine strip x %.3f to %.3f um (%.3f um), %d signal nets" [expr {$west / double($dbu)}] \
    [expr {$east / double($dbu)}] [expr {($east - $west) / double($dbu)}] [llength $spans]]
set total 0
set line {}
dict for {name entry} $layers {
    lassign $entry layer xs
    set free [::free_tracks $layer $xs $strap_y]
    incr total $free
    lappend line "$name $free of [llength $xs]"
}
puts $out [format "Widest cut: %d nets at %.1f um, %d free vertical tracks in the strip (%s), %.3f nets a track" \
    $widest_count [expr {$widest_y / double($dbu)}] $total [join $line ", "] [expr {$widest_count / double($total)}]]
puts $out [format "%9s %6s" y_um nets]
foreach row $rows {
    lassign $row y count
    puts $out [format "%9.1f %6d" [expr {$y / double($dbu)}] $count]
}
close $out
puts [join [lrange [split [exec cat $::env(CROSSINGS_REPORT)] \n] 0 1] \n]
