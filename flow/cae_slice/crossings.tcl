# NETS ACROSS THE SLICE
# Every north-south net runs west of the SRAMs, or past them where the east edge is open (the window-16
# derivative), and in the window-64 slice's end bands west of the end pairs or in an end channel. The report
# counts, every 5 um, the nets whose pins lie on both sides of a latitude, against the width open to them there
# (from the core's west edge to the halo of the SRAMs at that latitude, or to the core's east edge) and the nets
# that width carries at release 1.0's ratio (SRAM_CHANNEL_RATIO nets a track, SRAM_CHANNEL_TRACKS tracks a
# micron). It counts the signal nets of each end channel's two tags, the signal pins a micron of the west edge
# against its M4 tracks, and at the middle of the core it names each net by the registers, SRAM pins or ports that
# start and end its cone.
namespace eval crossings {}

proc crossings::label {iterm} {
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        regsub {\[\d+\]$} [[$iterm getMTerm] getName] "" pin
        regsub {\.u_macro$} $name "" name
        return "$name/$pin"
    }
    regsub {\$.*$} $name "" name
    regsub -all {\[\d+\]} $name {[]} name
    return $name
}

proc crossings::is_end {inst} {
    expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]}
}

# The most frequent named point of a cone, searched through at most 40 nets, back to its starts (in) or on to its
# ends (out).
proc crossings::cone {net side} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0 && [dict size $seen] < 40} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq [expr {$side eq "in" ? "INPUT" : "OUTPUT"}]} {
                regsub -all {\[\d+\]} [$bterm getName] {[]} port
                dict incr found "port $port"
            }
        }
        foreach iterm [$net getITerms] {
            if {$side eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[crossings::is_end $inst]} {
                dict incr found [crossings::label $iterm]
                continue
            }
            foreach pin [$inst getITerms] {
                set next [$pin getNet]
                if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" &&
                    ($side eq "in" ? [$pin isInputSignal] : [$pin isOutputSignal])} {
                    lappend queue $next
                }
            }
        }
    }
    set best "-"
    dict for {key count} $found {
        if {$best eq "-" || $count > [dict get $found $best]} {
            set best $key
        }
    }
    return $best
}

proc crossings::report {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
    source flow/cae_slice/columns.tcl
    set column [::column_macros $::env(SRAM_COLUMN)]
    set pairs {}
    if {[info exists ::env(SRAM_PAIRS)]} {
        set pairs [::column_macros $::env(SRAM_PAIRS)]
    }
    set east [expr {[tcl::mathfunc::min {*}[lmap inst $column { [$inst getBBox] xMin }]] - $halo}]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set per_um [expr {$::env(SRAM_CHANNEL_RATIO) * $::env(SRAM_CHANNEL_TRACKS)}]
    # The open width at a latitude: to the pair's halo inside an end band, else to column A's halo. A split column
    # (SRAM_COLUMN_NORTH) leaves the east edge open between its groups.
    set bands {}
    set sides $pairs
    if {[info exists ::env(SRAM_COLUMN_NORTH)]} {
        set sides $column
        set east [$core xMax]
    }
    foreach inst $sides {
        set box [$inst getBBox]
        lappend bands [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}] [expr {[$box xMin] - $halo}]]
    }
    proc ::crossings::open_east {y bands east} {
        foreach band $bands {
            lassign $band low high west
            if {$y > $low && $y < $high} {
                set east [expr {min($east, $west)}]
            }
        }
        return $east
    }

    # Pin boxes of the signal nets with a pin in the strip
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        set driver ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend xs $x
            lappend ys $y
            if {[$iterm isOutputSignal]} {
                set driver $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {!$found} continue
            lappend xs $x
            lappend ys $y
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $y
            }
        }
        if {[llength $ys] < 2} continue
        lappend boxes [list $net [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $driver]
    }

    set out [open $file w]
    if {[info exists ::env(SRAM_COLUMN_NORTH)]} {
        puts $out [format "Open from %.3f um to the core's east edge at %.3f um, or to the SRAMs' halo beside them; middle at %.3f um; capacity %.2f nets a micron" \
            [expr {[$core xMin] / double($dbu)}] [expr {$east / double($dbu)}] [expr {$middle / double($dbu)}] $per_um]
    } else {
        puts $out [format "Open from %.3f um to column A's halo at %.3f um, middle at %.3f um; capacity %.2f nets a micron" \
            [expr {[$core xMin] / double($dbu)}] [expr {$east / double($dbu)}] [expr {$middle / double($dbu)}] $per_um]
    }

    # Pins on the west edge: the whole edge and the densest 5 um of it, against the M4 tracks (0.048 um pitch).
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend pins $y
        }
    }
    set pins [lsort -integer $pins]
    set window [expr {5 * $dbu}]
    set densest 0
    set first 0
    for {set last 0} {$last < [llength $pins]} {incr last} {
        while {[lindex $pins $last] - [lindex $pins $first] >= $window} {
            incr first
        }
        set densest [expr {max($densest, $last - $first + 1)}]
    }
    set edge [expr {[[$block getDieArea] dy] / double($dbu)}]
    puts $out [format "Pins on the west edge: %d over %.3f um, %.2f a micron, densest %d in 5 um (%.2f a micron), against %.2f M4 tracks a micron" \
        [llength $pins] $edge [expr {[llength $pins] / $edge}] $densest [expr {$densest / 5.0}] [expr {1 / 0.048}]]

    # End channels: the signal nets on the pins of each channel's two tags (column A's end tags and the pairs'
    # eastern tags), against the channel's width.
    if {[llength $pairs] == 0} {
        set ends {}
    } else {
        set ends [list north [lindex $column 0] [lindex $pairs 1] south [lindex $column end] [lindex $pairs 3]]
    }
    foreach {end partner tag} $ends {
        set nets {}
        foreach inst [list $partner $tag] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
                dict set nets [$net getName] 1
            }
        }
        set width [expr {([[$partner getBBox] xMin] - [[$tag getBBox] xMax]) / double($dbu)}]
        puts $out [format "End channel %s: %d nets of %s and %s, %.3f um wide, carries %.0f at the ratio" $end \
            [dict size $nets] [string map {\\ ""} [$partner getName]] [string map {\\ ""} [$tag getName]] $width [expr {$width * $per_um}]]
    }

    # Cut profile
    set widest 0
    set widest_y 0
    for {set y [expr {[$core yMin] + 10 * $dbu}]} {$y < [$core yMax]} {incr y [expr {5 * $dbu}]} {
        set count 0
        foreach box $boxes {
            if {[lindex $box 1] < $y && [lindex $box 2] > $y} {
                incr count
            }
        }
        if {$count > $widest} {
            set widest $count
            set widest_y $y
        }
        set open [expr {([::crossings::open_east $y $bands $east] - [$core xMin]) / double($dbu)}]
        puts $out [format "  y %7.1f um %5d nets, open %6.2f um, carries %5.0f" [expr {$y / double($dbu)}] $count $open \
            [expr {$open * $per_um}]]
    }
    set open [expr {([::crossings::open_east $widest_y $bands $east] - [$core xMin]) / double($dbu)}]
    puts $out [format "Widest cut: %d nets at %.1f um, open %.2f um, %.0f vertical tracks, %.3f nets a track" \
        $widest [expr {$widest_y / double($dbu)}] $open [expr {$open * $::env(SRAM_CHANNEL_TRACKS)}] \
        [expr {$widest / ($open * $::env(SRAM_CHANNEL_TRACKS))}]]

    # Classes at the middle
    set groups {}
    set total 0
    foreach box $boxes {
        lassign $box net low high driver
        if {!($low < $middle && $high > $middle)} continue
        set heading [expr {$driver eq "" ? "?" : ($driver > $middle ? "south" : "north")}]
        dict incr groups [format "%-5s %s -> %s" $heading [crossings::cone $net in] [crossings::cone $net out]]
        incr total
    }
    puts $out "\nNets across the middle: $total, by the main start and end of their cones"
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
        puts $out [format "%5d  %s" $count $key]
    }
    close $out
    utl::info FLW 907 "Nets across the slice: $total at the middle, widest cut $widest"
}
