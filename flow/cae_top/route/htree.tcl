namespace eval htree {}

# GEOMETRY
# The root stands at the die centre, which lies on a row edge and a site edge, so the cells of the four
# branches can be placed as exact mirror images: the south branches in the row below the centre, the north ones
# in the row above it, the west ones flipped about the spine's axis.
proc htree::setup {} {
    set block [ord::get_db_block]
    set ::htree::block $block
    set ::htree::dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set ::htree::centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set ::htree::centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set ::htree::buffer [[ord::get_db] findMaster $::env(HTREE_BUFFER)]
    set ::htree::gates {}
    foreach slice {sw nw se ne} {
        dict set ::htree::gates $slice [$block findInst "u_wake.u_gate_$slice.u_icg"]
    }
}

proc htree::row_at {y} {
    foreach row [$::htree::block getRows] {
        lassign [$row getOrigin] x0 y0
        if {$y0 == $y} {
            return $row
        }
    }
    utl::error FLW 940 "no row starts at y [expr {$y / double($::htree::dbu)}] um"
}

proc htree::site_row_edge {x} {
    set row [lindex [$::htree::block getRows] 0]
    lassign [$row getOrigin] x0 y0
    set site [[$row getSite] getWidth]
    if {($x - $x0) % $site != 0} {
        utl::error FLW 941 "x [expr {$x / double($::htree::dbu)}] um is off the site grid"
    }
}

# Places inst with its lower-left corner at x y (dbu) in the row that starts there, mirrored in x if asked.
proc htree::place {inst x y mirror} {
    htree::site_row_edge $x
    set orient [[htree::row_at $y] getOrient]
    if {$mirror} {
        set orient [dict get {R0 MY MX R180} $orient]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

proc htree::new_net {name} {
    set net [odb::dbNet_create $::htree::block $name]
    $net setSigType CLOCK
    return $net
}

proc htree::new_buffer {name} {
    return [odb::dbInst_create $::htree::block $::htree::buffer $name]
}

proc htree::pin {inst name} {
    return [$inst findITerm $name]
}

# TRUNK
# Three buffers carry clk from the south pin up the spine's axis to the root, a row below the centre.
proc htree::trunk {} {
    set block $::htree::block
    set dbu $::htree::dbu
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width [$::htree::buffer getWidth]
    set x [expr {$::htree::centre_x - $width / 2}]
    set port_net [[$block findBTerm clk] getNet]
    set first_row_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
    set rows [expr {($::htree::centre_y - $first_row_y) / $row_height}]
    set places [list $first_row_y \
        [expr {$first_row_y + ($rows / 2) * $row_height}] \
        [expr {$::htree::centre_y - $row_height}]]

    # Every load of clk moves to the root net, and the root gates leave it until the spine's tree is built.
    set root [htree::new_net clk_root]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root
    }
    set ::htree::root $root

    set input $port_net
    set ::htree::trunk {}
    for {set level 0} {$level < 3} {incr level} {
        set inst [htree::new_buffer clk_trunk_$level]
        [htree::pin $inst A] connect $input
        htree::place $inst $x [lindex $places $level] 0
        lappend ::htree::trunk $inst
        if {$level < 2} {
            set input [htree::new_net clk_trunk_net_$level]
            [htree::pin $inst Y] connect $input
        } else {
            [htree::pin $inst Y] connect $root
        }
    }
    # A short root net: the third buffer sits between the root gates.
    return $root
}

# BRANCHES
# Each root gate drives a buffer beside it, whose net runs to a second buffer at the slice's tap, at the middle of
# the slice's inner edge. The gates and the first buffers stand in the two rows at the centre, a short gap from
# the axis, the second buffers at the spine's edge in the row next to the tap.
proc htree::branches {} {
    set block $::htree::block
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set buffer_width [$::htree::buffer getWidth]
    set gap [expr {12 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set core [$block getCoreArea]
    set ::htree::gate_clock_pins {}
    set ::htree::branch_nets {}

    foreach slice {sw nw se ne} {
        set gate [dict get $::htree::gates $slice]
        set west [string match *w $slice]
        set north [string match n* $slice]
        set gate_width [[$gate getMaster] getWidth]
        set slice_inst [$block findInst u_slice_$slice]
        set tap [$slice_inst findITerm clk]
        lassign [$tap getAvgXY] found tap_x tap_y

        # Root gate and first buffer
        set row_y [expr {$north ? $::htree::centre_y : $::htree::centre_y - $row_height}]
        if {$west} {
            set gate_x [expr {$::htree::centre_x - $gap - $gate_width}]
            set first_x [expr {$gate_x - $buffer_width}]
        } else {
            set gate_x [expr {$::htree::centre_x + $gap}]
            set first_x [expr {$gate_x + $gate_width}]
        }
        htree::place $gate $gate_x $row_y $west
        set first [htree::new_buffer clk_branch_${slice}_root]
        htree::place $first $first_x $row_y $west

        # Tap buffer, in the row whose edge meets the tap: below it in the south, above it in the north
        set mirror_y [expr {$north ? 2 * $::htree::centre_y - $tap_y : $tap_y}]
        set first_row_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
        set south_row [expr {$first_row_y + (($mirror_y - $first_row_y) / $row_height) * $row_height - $row_height}]
        set tap_row_y [expr {$north ? 2 * $::htree::centre_y - $south_row - $row_height : $south_row}]
        lassign [htree::row_span $tap_row_y] row_west row_east
        set tap_x_place [expr {$west ? $row_west : $row_east - $buffer_width}]
        set last [htree::new_buffer clk_branch_${slice}_tap]
        htree::place $last $tap_x_place $tap_row_y $west

        # Nets: the gate's own output net feeds the first buffer, and the slice's pin moves to a net of its own.
        set gate_net [[$gate findITerm GCLK] getNet]
        $tap disconnect
        [htree::pin $first A] connect $gate_net
        set branch [htree::new_net clk_branch_$slice]
        [htree::pin $first Y] connect $branch
        [htree::pin $last A] connect $branch
        set tap_net [htree::new_net clk_tap_$slice]
        [htree::pin $last Y] connect $tap_net
        $tap connect $tap_net

        # The gate leaves the root net while the spine's tree is built.
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        lappend ::htree::gate_clock_pins $clock_pin
        lappend ::htree::branch_nets $branch
        dict set ::htree::cells $slice [list $gate $first $last]
    }
}

# Placement blockages of the given width (um) beside the root buffer's outer side and the tap buffer's inner
# side, the sides where other cells could abut. The branch's via stacks stand at those buffers' pins, and a
# flop placed against the root buffer broke the deck's M2 corner spacing with the stack (routed grade top).
proc htree::guard {width} {
    set block $::htree::block
    set guard [expr {round($width * $::htree::dbu)}]
    foreach slice {sw nw se ne} {
        lassign [dict get $::htree::cells $slice] gate first last
        set west [string match *w $slice]
        foreach inst [list $first $last] outer [list $west [expr {!$west}]] {
            set box [$inst getBBox]
            if {$outer} {
                odb::dbBlockage_create $block [expr {[$box xMin] - $guard}] [$box yMin] [$box xMin] [$box yMax]
            } else {
                odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $guard}] [$box yMax]
            }
        }
    }
}

# West and east ends of a row, inside the end cells that stand at its edges.
proc htree::row_span {y} {
    set box [[htree::row_at $y] getBBox]
    set west [$box xMin]
    set east [$box xMax]
    foreach inst [$::htree::block getInsts] {
        if {![$inst isFixed]} continue
        set cell [$inst getBBox]
        if {[$cell yMin] != $y} continue
        if {[$cell xMin] == [$box xMin]} {
            set west [expr {max($west, [$cell xMax])}]
        }
        if {[$cell xMax] == [$box xMax]} {
            set east [expr {min($east, [$cell xMin])}]
        }
    }
    return [list $west $east]
}

proc htree::keep {} {
    foreach inst $::htree::trunk {
        set_dont_touch [get_cells [$inst getName]]
    }
    dict for {slice cells} $::htree::cells {
        foreach inst $cells {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}

proc htree::report {file} {
    set out [open $file w]
    set dbu $::htree::dbu
    puts $out [format "%-28s %-22s %-6s %9s %9s" instance master orient x_um y_um]
    foreach inst [concat $::htree::trunk {*}[dict values $::htree::cells]] {
        lassign [$inst getLocation] x y
        puts $out [format "%-28s %-22s %-6s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    close $out
}
