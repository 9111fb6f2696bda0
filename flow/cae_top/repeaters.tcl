namespace eval repeat {}

# SETTINGS
foreach name {REPEATER_CELL REPEATER_SPACING REPEATER_MIN_LENGTH REPEATER_UNITS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 980 "repeaters: $name is not set"
    }
}
set ::repeat::cell $::env(REPEATER_CELL)
set ::repeat::units $::env(REPEATER_UNITS)
set ::repeat::block [ord::get_db_block]
set ::repeat::dbu [$::repeat::block getDbUnitsPerMicron]
set ::repeat::spacing [expr {round($::env(REPEATER_SPACING) * $::repeat::dbu)}]
set ::repeat::min_length [expr {round($::env(REPEATER_MIN_LENGTH) * $::repeat::dbu)}]

# A net is named through this many cells of logic on either side, since the long wires of the completion lanes
# run between gates of the router's selects rather than from its registers.
set ::repeat::levels 3

# A net of more loads is a select or an enable spread over its unit rather than a bus, and keeps the repair's
# tree.
set ::repeat::max_loads 16

if {[get_lib_cells -quiet */$::repeat::cell] eq ""} {
    utl::error FLW 981 "repeaters: $::repeat::cell is in none of the libraries"
}
set ::repeat::buffers [dict create]
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer]} {
        dict set ::repeat::buffers [get_name $lib_cell] 1
    }
}

# PINS
proc repeat::name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# The timer's object for a pin or port. Instance names come from the database with their brackets escaped, pin
# and port names do not.
proc repeat::object {term} {
    set escape [list \[ \\\[ \] \\\]]
    if {[string match *dbBTerm* $term]} {
        set object [get_ports -quiet [string map $escape [$term getName]]]
    } else {
        set object [get_pins -quiet "[[$term getInst] getName]/[string map $escape [[$term getMTerm] getName]]"]
    }
    if {[llength $object] != 1} {
        utl::error FLW 985 "repeaters: [repeat::name $term] is not found by the timer"
    }
    return $object
}

proc repeat::location {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc repeat::distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc repeat::is_buffer {inst} {
    dict exists $::repeat::buffers [[$inst getMaster] getName]
}

proc repeat::is_scan {term} {
    if {[string match *dbBTerm* $term]} {
        return [string match scan_* [$term getName]]
    }
    expr {[lsearch -exact {SI SE} [[$term getMTerm] getName]] >= 0 || [string match scan_* [[$term getMTerm] getName]]}
}

proc repeat::is_clock {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "clk"} {
            return 1
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getName] eq "clk"} {
            return 1
        }
    }
    return 0
}

proc repeat::driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return $term
        }
    }
    return ""
}

# The loads of a net seen through its buffers, and those buffers.
proc repeat::tree {net} {
    set loads {}
    set buffers {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[repeat::is_buffer $inst]} {
            lappend buffers $inst
            set next [[$inst getFirstOutput] getNet]
            if {$next ne "NULL"} {
                lassign [repeat::tree $next] more inner
                lappend loads {*}$more
                lappend buffers {*}$inner
            }
        } else {
            lappend loads $term
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            lappend loads $term
        }
    }
    list $loads $buffers
}

# NAMES
# A pin is named when it belongs to a register of one of the units, to a slice or to an output port.
proc repeat::named {term} {
    if {[string match *dbBTerm* $term]} {
        return [expr {[$term getIoType] eq "OUTPUT" && ![repeat::is_scan $term]}]
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        return [expr {![repeat::is_scan $term]}]
    }
    foreach unit $::repeat::units {
        if {[string match $unit.* [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc repeat::named_ahead {terms depth} {
    foreach term $terms {
        if {[repeat::named $term]} {
            return 1
        }
        if {$depth == 0 || [string match *dbBTerm* $term]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            if {[repeat::named_ahead [lindex [repeat::tree [$out getNet]] 0] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc repeat::named_behind {term depth} {
    if {[repeat::named $term]} {
        return 1
    }
    if {$depth == 0 || [string match *dbBTerm* $term]} {
        return 0
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    foreach in [$inst getITerms] {
        if {![$in isInputSignal] || [$in getNet] eq "NULL"} continue
        set source [repeat::driver [$in getNet]]
        while {$source ne "" && ![string match *dbBTerm* $source] && [repeat::is_buffer [$source getInst]]} {
            set source [repeat::driver [[[$source getInst] getFirstInput] getNet]]
        }
        if {$source ne "" && [repeat::named_behind $source [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# LONG BUSES
# A net from an input port is left to the repair, which pads hold at the ingress registers behind it.
set ::repeat::found {}
foreach net [$::repeat::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [repeat::is_clock $net]} continue
    set driver [repeat::driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver] || [repeat::is_scan $driver]} continue
    if {[repeat::is_buffer [$driver getInst]]} continue
    # A tie cell's net is a constant and carries no timing.
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    lassign [repeat::tree $net] loads buffers
    if {[llength $loads] > $::repeat::max_loads} continue
    set origin [repeat::location $driver]
    set far ""
    set length 0
    foreach load $loads {
        if {[repeat::is_scan $load]} continue
        set reach [repeat::distance $origin [repeat::location $load]]
        if {$reach > $length} {
            set length $reach
            set far $load
        }
    }
    if {$length < $::repeat::min_length} continue
    if {![repeat::named_behind $driver $::repeat::levels] && ![repeat::named_ahead $loads $::repeat::levels]} continue
    lappend ::repeat::found [list $driver $far $length $buffers [llength $loads]]
}
if {![llength $::repeat::found]} {
    utl::error FLW 982 "repeaters: no net of $::env(REPEATER_MIN_LENGTH) um or more starts or ends in $::repeat::units, a slice or a port"
}

# BUFFERS ON THEM
# The buffers go first, so each bus is one net from its driver to its loads again.
set ::repeat::removed {}
foreach entry $::repeat::found {
    foreach inst [lindex $entry 3] {
        lappend ::repeat::removed [$inst getName]
    }
}
set ::repeat::removed [lsort -unique $::repeat::removed]
if {[llength $::repeat::removed]} {
    remove_buffers [get_cells $::repeat::removed]
}

# PLACES
# Sites along the straight line from the driver to the farthest load, each moved onto the nearest row and site.
# At the top the rows run only through the spine, so a place beside a slice moves into the spine.
set ::repeat::segments [dict create]
foreach row [$::repeat::block getRows] {
    set box [$row getBBox]
    dict lappend ::repeat::segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set ::repeat::row_heights [lsort -integer [dict keys $::repeat::segments]]
set ::repeat::site_width [[[lindex [$::repeat::block getRows] 0] getSite] getWidth]

proc repeat::site {x y} {
    set heights $::repeat::row_heights
    set first [lindex $heights 0]
    set pitch [expr {[lindex $heights 1] - $first}]
    set index [expr {min(max(round(double($y - $first) / $pitch), 0), [llength $heights] - 1)}]
    set best ""
    foreach row_y [lrange $heights [expr {max($index - 3, 0)}] [expr {$index + 3}]] {
        foreach segment [dict get $::repeat::segments $row_y] {
            lassign $segment x1 x2
            set near_x [expr {min(max($x, $x1), $x2 - $::repeat::site_width)}]
            set near_x [expr {$x1 + round(double($near_x - $x1) / $::repeat::site_width) * $::repeat::site_width}]
            set cost [expr {abs($row_y - $y) + abs($near_x - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $near_x $row_y]
            }
        }
    }
    lrange $best 1 2
}

# REPEATERS
# From a source, a bus whose farthest load lies more than the spacing away gets ceil(L / spacing) - 1
# repeaters at equal steps on the straight line to that load, and each load goes to the nearest of the source
# and these. Each repeater is the source of its own loads in turn, so a load off the line gets a branch of its
# own. They are inserted from the far end, so that every repeater takes pins that are still on the bus.
proc repeat::insert {terms x y} {
    set pins [lmap term $terms {repeat::object $term}]
    set inst [insert_buffer -buffer_cell $::repeat::cell -load_pins $pins \
        -location [list [expr {$x / double($::repeat::dbu)}] [expr {$y / double($::repeat::dbu)}]] \
        -buffer_name repeater -net_name repeater_net]
    set inst [$::repeat::block findInst [get_full_name $inst]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::repeat::nets [[$inst getFirstOutput] getNet]
    incr ::repeat::count
    return $inst
}

proc repeat::build {source loads depth} {
    if {$depth > 32} {
        utl::error FLW 986 "repeaters: the tree from $source has more than 32 levels"
    }
    set far ""
    set length 0
    foreach load $loads {
        set reach [repeat::distance $source [repeat::location $load]]
        if {$reach > $length} {
            set length $reach
            set far $load
        }
    }
    if {$length <= $::repeat::spacing} {
        return $loads
    }
    set steps [expr {int(ceil(double($length) / $::repeat::spacing))}]
    lassign $source x0 y0
    lassign [repeat::location $far] x1 y1
    set sites {}
    for {set k 0} {$k < $steps} {incr k} {
        set fraction [expr {double($k) / $steps}]
        lappend sites [repeat::site [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    lset sites 0 $source
    set groups [lrepeat $steps {}]
    foreach load $loads {
        set place [repeat::location $load]
        set nearest 0
        for {set k 1} {$k < $steps} {incr k} {
            if {[repeat::distance $place [lindex $sites $k]] < [repeat::distance $place [lindex $sites $nearest]]} {
                set nearest $k
            }
        }
        lset groups $nearest [concat [lindex $groups $nearest] [list $load]]
    }
    set next {}
    for {set k [expr {$steps - 1}]} {$k >= 1} {incr k -1} {
        set site [lindex $sites $k]
        set terms [repeat::build $site [concat [lindex $groups $k] $next] [expr {$depth + 1}]]
        set next [list [[repeat::insert $terms {*}$site] getFirstInput]]
    }
    repeat::build $source [concat [lindex $groups 0] $next] [expr {$depth + 1}]
}

# Each bus starts with a repeater beside its driver, so that no logic gate drives the long wire. A load within
# a quarter of the spacing of the driver stays on the driver, since a repeater in front of it would only add
# its delay, and so does a scan input, whose hop needs hold padding that a held net would refuse. The driver's
# own net is not held, for the same reason.
set ::repeat::near [expr {$::repeat::spacing / 4}]
set ::repeat::nets {}
set ::repeat::count 0
set ::repeat::lines {}
foreach entry $::repeat::found {
    lassign $entry driver far length buffers fanout
    set net [$driver getNet]
    lassign [repeat::tree $net] loads left
    if {[llength $left]} {
        utl::error FLW 983 "repeaters: [llength $left] buffers are left on [$net getName] after their removal"
    }
    set origin [repeat::location $driver]
    set remote [lmap load $loads {
        if {[repeat::is_scan $load] || [repeat::distance $origin [repeat::location $load]] <= $::repeat::near} {
            continue
        }
        set load
    }]
    set before $::repeat::count
    set site [repeat::site {*}$origin]
    repeat::insert [repeat::build $site $remote 0] {*}$site
    lappend ::repeat::lines [format "%8.1f %3d %4d %4d  %-50s %s" [expr {$length / double($::repeat::dbu)}] \
        [expr {$::repeat::count - $before}] [llength $buffers] $fanout [repeat::name $driver] [repeat::name $far]]
}

# HELD NETS
# The repeaters' nets are held, so that later repair buffers none of them again. The repeaters themselves stay
# free, and the repair sizes them.
foreach net $::repeat::nets {
    set_dont_touch [get_nets [$net getName]]
}

# REPORT
set out [open $::env(REPORTS_DIR)/repeaters.rpt w]
puts $out "repeaters: $::repeat::cell every $::env(REPEATER_SPACING) um at most, on nets of $::env(REPEATER_MIN_LENGTH) um or more"
puts $out "buses [llength $::repeat::found], repeaters $::repeat::count, buffers removed [llength $::repeat::removed], nets held [llength $::repeat::nets]"
puts $out [format "%8s %3s %4s %4s  %-50s %s" um rep buf load driver "farthest load"]
puts $out [join [lsort -real -decreasing -index 0 $::repeat::lines] \n]
close $out
utl::info FLW 984 "repeaters: [llength $::repeat::found] buses, $::repeat::count repeaters, [llength $::repeat::removed] buffers removed"
