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
    $inst setPlacementStatus PLACED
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
    set ::htree::gate_clock_pins {}
    set ::htree::branch_nets {}
    set ::htree::spots [dict create]

    foreach slice {sw nw se ne} {
        set gate [dict get $::htree::gates $slice]
        set north [string match n* $slice]
        set slice_inst [$block findInst u_slice_$slice]
        set tap [$slice_inst findITerm clk]
        set first [htree::new_buffer clk_branch_${slice}_root]
        set last [htree::new_buffer clk_branch_${slice}_tap]
        dict set ::htree::cells $slice [list $gate $first $last]

        # Root row, and the tap buffer's row, whose edge meets the tap: below it in the south, above it in the
        # north. The north slices stand up to half an M4 track below the image of the south ones (macros.tcl), so
        # a north tap can fall one row off the image of its south neighbour's. Each branch therefore takes its
        # row from the south tap of its side, mirrored in the north.
        set row_y [expr {$north ? $::htree::centre_y : $::htree::centre_y - $row_height}]
        set south_tap [[$block findInst u_slice_s[string index $slice 1]] findITerm clk]
        lassign [$south_tap getAvgXY] found south_x south_y
        set first_row_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
        set south_row [expr {$first_row_y + (($south_y - $first_row_y) / $row_height) * $row_height - $row_height}]
        set tap_row_y [expr {$north ? 2 * $::htree::centre_y - $south_row - $row_height : $south_row}]
        dict set ::htree::spots $slice [list $row_y $tap_row_y {*}[htree::row_span $tap_row_y]]
        htree::place_root $slice
        htree::place_tap $slice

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
    }
}

# The root cells stand 12 sites from the axis and the tap buffers at the row ends beside the slices, as in
# release 1.0. The grid keeps its straps at release 1.0's places against the die centre (pdn.tcl), so these
# places stay clear of the supply on any outline with release 1.0's spine.
proc htree::place_root {slice} {
    lassign [dict get $::htree::cells $slice] gate first
    set west [string match *w $slice]
    set site [[[lindex [$::htree::block getRows] 0] getSite] getWidth]
    set gap [expr {12 * $site}]
    set gate_width [[$gate getMaster] getWidth]
    set buffer_width [$::htree::buffer getWidth]
    set row_y [lindex [dict get $::htree::spots $slice] 0]
    if {$west} {
        set gate_x [expr {$::htree::centre_x - $gap - $gate_width}]
        set first_x [expr {$gate_x - $buffer_width}]
    } else {
        set gate_x [expr {$::htree::centre_x + $gap}]
        set first_x [expr {$gate_x + $gate_width}]
    }
    htree::place $gate $gate_x $row_y $west
    htree::place $first $first_x $row_y $west
}

proc htree::place_tap {slice} {
    set last [lindex [dict get $::htree::cells $slice] 2]
    set west [string match *w $slice]
    lassign [dict get $::htree::spots $slice] row_y tap_row_y row_west row_east
    set x [expr {$west ? $row_west : $row_east - [$::htree::buffer getWidth]}]
    htree::place $last $x $tap_row_y $west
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

# VIA STACKS
# Coordinates in um for the south-west branch, relative to the pin points, and every other branch takes them
# mirrored. The track grids are not symmetric about the die centre, and the router wants every wire on a track,
# so each mirrored via then moves to the nearest tracks of its layers, which changes a branch's length by a few
# nm.
set ::htree::root_stack {
    {VIA12 0 0}
    {VIA23 -0.018 0}
    {VIA34 -0.018 0.009}
    {VIA45 -0.039 0.009}
    {VIA56 -0.039 0.013}
}
set ::htree::tap_stack {
    {VIA12 0 0}
    {VIA23 0 0}
    {VIA34 0 -0.003}
    {VIA45 0.015 -0.003}
    {VIA56 0.015 0.001}
}

# Pin point: the middle of the pin's upright M1 strip, at the height the router took there on the south-west
# branch, mirrored with the cell.
proc htree::pin_point {iterm offset_y} {
    set inst [$iterm getInst]
    set strip ""
    foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {[$layer getName] ne "M1"} continue
        if {[$box dy] > [$box dx] && ($strip eq "" || [$box dy] > [$strip dy])} {
            set strip $box
        }
    }
    if {$strip eq ""} {
        utl::error FLW 942 "[$inst getName]/[[$iterm getMTerm] getName] has no upright M1 strip"
    }
    set x [expr {([$strip xMin] + [$strip xMax]) / 2}]
    set y [expr {([$strip yMin] + [$strip yMax]) / 2}]
    set north [expr {[[$inst getBBox] yMin] >= $::htree::centre_y}]
    set sign [expr {$north ? -1 : 1}]
    return [list $x [expr {$y + $sign * round($offset_y * $::htree::dbu)}]]
}

# Nearest track of a layer to a coordinate across its direction.
proc htree::tracks {layer_name} {
    if {![info exists ::htree::track_cache($layer_name)]} {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set grid [$::htree::block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
            set ::htree::track_cache($layer_name) [lsort -integer -unique [$grid getGridX]]
        } else {
            set ::htree::track_cache($layer_name) [lsort -integer -unique [$grid getGridY]]
        }
    }
    return $::htree::track_cache($layer_name)
}

proc htree::snap {layer_name value} {
    set tracks [htree::tracks $layer_name]
    set index [lsearch -sorted -integer -bisect $tracks $value]
    set best [lindex $tracks [expr {max($index, 0)}]]
    foreach candidate [lrange $tracks [expr {max($index, 0)}] [expr {$index + 1}]] {
        if {abs($candidate - $value) < abs($best - $value)} {
            set best $candidate
        }
    }
    return $best
}

# A stack's vias in dbu, mirrored by sx and sy about the pin point, each then moved to the nearest tracks of
# its layers, except on M1, where it stays on the pin.
proc htree::place_stack {stack origin sx sy} {
    set tech [[ord::get_db] getTech]
    set dbu $::htree::dbu
    lassign $origin ox oy
    set vias {}
    foreach entry $stack {
        lassign $entry name x y
        set x [expr {$ox + $sx * round($x * $dbu)}]
        set y [expr {$oy + $sy * round($y * $dbu)}]
        set via [$tech findVia $name]
        set new_x $x
        set new_y $y
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            set layer_name [$layer getName]
            if {$layer_name eq "M1"} continue
            if {[$layer getDirection] eq "VERTICAL"} {
                set new_x [htree::snap $layer_name $x]
            } else {
                set new_y [htree::snap $layer_name $y]
            }
        }
        lappend vias [list via $name $new_x $new_y]
    }
    return $vias
}

# The shapes of a stack from the pin up: each via, and on each layer between two vias a wire along the
# layer's track that joins them, made long enough for the layer's minimum area.
proc htree::stack_shapes {vias} {
    set tech [[ord::get_db] getTech]
    set dbu $::htree::dbu
    set shapes {}
    foreach lower [lrange $vias 0 end-1] upper [lrange $vias 1 end] {
        lassign $lower kind name x1 y1
        lassign $upper kind upper_name x2 y2
        lappend shapes $lower
        set layer [[$tech findVia $name] getTopLayer]
        set width [$layer getWidth]
        set least [expr {int(ceil([$layer getArea] / double($width)))}]
        if {[$layer getDirection] eq "VERTICAL"} {
            if {$x1 != $x2} {
                utl::error FLW 947 "[$layer getName] joins $x1 $y1 and $x2 $y2 off one track"
            }
            set a $y1
            set b $y2
        } else {
            if {$y1 != $y2} {
                utl::error FLW 947 "[$layer getName] joins $x1 $y1 and $x2 $y2 off one track"
            }
            set a $x1
            set b $x2
        }
        set low [expr {min($a, $b)}]
        set high [expr {max($a, $b)}]
        set extra [expr {$least - ($high - $low + $width)}]
        if {$extra > 0} {
            set low [expr {$low - ($extra + 1) / 2}]
            set high [expr {$high + ($extra + 1) / 2}]
        }
        if {[$layer getDirection] eq "VERTICAL"} {
            lappend shapes [list path [$layer getName] $width $x1 $low $x1 $high]
        } else {
            lappend shapes [list path [$layer getName] $width $low $y1 $high $y1]
        }
    }
    lappend shapes [lindex $vias end]
    return $shapes
}

# The via stacks of a branch in dbu, from the root buffer's output up to M6 and from M6 down to the tap
# buffer's input.
proc htree::root_elements {slice} {
    set sx [expr {[string match *w $slice] ? 1 : -1}]
    set sy [expr {[string match s* $slice] ? 1 : -1}]
    set root [[$::htree::block findInst clk_branch_${slice}_root] findITerm Y]
    return [htree::stack_shapes [htree::place_stack $::htree::root_stack [htree::pin_point $root -0.054] $sx $sy]]
}

proc htree::tap_elements {slice} {
    set sx [expr {[string match *w $slice] ? 1 : -1}]
    set sy [expr {[string match s* $slice] ? 1 : -1}]
    set tap [[$::htree::block findInst clk_branch_${slice}_tap] findITerm A]
    return [lreverse [htree::stack_shapes [htree::place_stack $::htree::tap_stack [htree::pin_point $tap 0.054] $sx $sy]]]
}

# Clearance from the supply: no shape of a branch may come closer to a supply shape on its layer than the
# outer edge of its blockages on M6 and M7, or the layer's own spacing below.
set ::htree::clearance {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.080 M7 0.080}

proc htree::element_boxes {element} {
    set tech [[ord::get_db] getTech]
    switch [lindex $element 0] {
        via {
            lassign $element kind name x y
            set boxes {}
            foreach box [[$tech findVia $name] getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            return $boxes
        }
        path {
            lassign $element kind layer width x1 y1 x2 y2
            set half [expr {$width / 2}]
            return [list [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
        }
        patch {
            return [list [lrange $element 1 end]]
        }
    }
}

# Supply shapes within 30 um of the axis, by layer, read once a session.
proc htree::supply_shapes {} {
    if {[info exists ::htree::supply]} {
        return $::htree::supply
    }
    set dbu $::htree::dbu
    set supply [dict create]
    set west [expr {$::htree::centre_x - 30 * $dbu}]
    set east [expr {$::htree::centre_x + 30 * $dbu}]
    foreach net [$::htree::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] < $west || [$box xMin] > $east} continue
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        dict lappend supply [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                } else {
                    dict lappend supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set ::htree::supply $supply
    return $supply
}

# Number of shapes of the given elements of a branch that come too close to the supply, with a warning for
# each if asked.
proc htree::clashes {slice elements {warn 0}} {
    set dbu $::htree::dbu
    set supply [htree::supply_shapes]
    set count 0
    foreach element $elements {
        foreach shape [htree::element_boxes $element] {
            lassign $shape layer x1 y1 x2 y2
            if {![dict exists $::htree::clearance $layer] || ![dict exists $supply $layer]} continue
            set space [expr {round([dict get $::htree::clearance $layer] * $dbu)}]
            foreach other [dict get $supply $layer] {
                lassign $other a1 b1 a2 b2
                if {$a1 < $x2 + $space && $a2 > $x1 - $space && $b1 < $y2 + $space && $b2 > $y1 - $space} {
                    if {$warn} {
                        utl::warn FLW 945 "branch $slice: $layer shape $x1 $y1 $x2 $y2 within [expr {$space / double($dbu)}] um of supply $a1 $b1 $a2 $b2"
                    }
                    incr count
                }
            }
        }
    }
    return $count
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
