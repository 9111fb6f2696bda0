# NETS ACROSS THE STRIP
# Every north-south net of the window-64 slice runs in the logic strip west of column B. The report counts the nets
# whose pins lie on both sides of a latitude, with a pin west of column B's halo, every 10 um, and at the middle
# of the core it names each net by the registers, SRAM pins or ports that start and end its cone.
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
    set east [tcl::mathfunc::min {*}[lmap inst [::column_macros $::env(SRAM_COLUMN_B)] { [$inst getBBox] xMin }]]
    set east [expr {$east - $halo}]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]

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
        if {[llength $ys] < 2 || [tcl::mathfunc::min {*}$xs] >= $east} continue
        lappend boxes [list $net [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $driver]
    }

    set out [open $file w]
    puts $out [format "Strip from %.3f to %.3f um, middle at %.3f um" [expr {[$core xMin] / double($dbu)}] \
        [expr {$east / double($dbu)}] [expr {$middle / double($dbu)}]]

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
        puts $out [format "  y %7.1f um %5d nets" [expr {$y / double($dbu)}] $count]
    }
    puts $out [format "Widest cut: %d nets at %.1f um" $widest [expr {$widest_y / double($dbu)}]]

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
    utl::info FLW 907 "Nets across the strip: $total at the middle, widest cut $widest"
}
