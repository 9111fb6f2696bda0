# BRANCH WIRES
# The router picks its own tracks for a net, so the four branch nets are laid here instead, as mirror images,
# and held as special wiring through global and detailed routing. Each runs from its root buffer's
# output up a via stack to M6, west or east on M6 to one M7 column, along M7 to the row of its tap buffer, on
# M6 to that buffer and down to its input. On M6 and M7 the kit's width table allows 0.032 um and then nothing
# below 0.16 um, so the wires keep the least width, and the clock rule's double spacing is kept by blockages
# over the tracks on either side while the router runs. The via stacks repeat
# the router's own access to these pins, which met the deck, with each short wire in them grown to the layer's
# minimum area. Once the router is done,
# the shapes become the nets' ordinary wiring again, since extraction reads only that. Coordinates below are
# in um for the south-west branch, relative to the pin points, and every other branch takes them mirrored.
# The track grids are not symmetric about the die centre, and the router wants every wire on a track, so each
# mirrored via then moves to the nearest tracks of its layers, which changes a branch's length by a few nm.
set ::htree::m7_offset 8.172
set ::htree::rule_width {M6 0.032 M7 0.032}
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

# The whole path of one branch, in dbu, from the root buffer's output to the tap buffer's input.
proc htree::branch_elements {slice} {
    set block $::htree::block
    set dbu $::htree::dbu
    set sx [expr {[string match *w $slice] ? 1 : -1}]
    set sy [expr {[string match s* $slice] ? 1 : -1}]
    set root [[$block findInst clk_branch_${slice}_root] findITerm Y]
    set tap [[$block findInst clk_branch_${slice}_tap] findITerm A]
    set root_point [htree::pin_point $root -0.054]
    set tap_point [htree::pin_point $tap 0.054]
    set root_stack [htree::stack_shapes [htree::place_stack $::htree::root_stack $root_point $sx $sy]]
    set tap_stack [lreverse [htree::stack_shapes [htree::place_stack $::htree::tap_stack $tap_point $sx $sy]]]
    lassign [lrange [lindex $root_stack end] 2 3] root_x root_y
    lassign [lrange [lindex $tap_stack 0] 2 3] tap_x tap_y
    set column_x [htree::snap M7 [expr {$root_x - $sx * round($::htree::m7_offset * $dbu)}]]
    set m6 [expr {round([dict get $::htree::rule_width M6] * $dbu)}]
    set m7 [expr {round([dict get $::htree::rule_width M7] * $dbu)}]
    set middle [list \
        [list path M6 $m6 $root_x $root_y $column_x $root_y] \
        [list via VIA67 $column_x $root_y] \
        [list path M7 $m7 $column_x $root_y $column_x $tap_y] \
        [list via VIA67 $column_x $tap_y] \
        [list path M6 $m6 $column_x $tap_y $tap_x $tap_y]]
    return [concat $root_stack $middle $tap_stack]
}

# Mirror check: every branch must be the exact image of the south-west one.
proc htree::flip_x {element} {
    set x0 [expr {2 * $::htree::centre_x}]
    switch [lindex $element 0] {
        via   { lassign $element k name x y; return [list via $name [expr {$x0 - $x}] $y] }
        path  { lassign $element k layer w x1 y1 x2 y2; return [list path $layer $w [expr {$x0 - $x1}] $y1 [expr {$x0 - $x2}] $y2] }
        patch { lassign $element k layer x1 y1 x2 y2; return [list patch $layer [expr {$x0 - $x2}] $y1 [expr {$x0 - $x1}] $y2] }
    }
}

proc htree::check_mirror {} {
    set limit [expr {round(0.064 * $::htree::dbu)}]
    set reference [htree::branch_elements sw]
    set ::htree::mirror_deviation 0
    foreach slice {nw se ne} {
        set elements [htree::branch_elements $slice]
        if {[llength $elements] != [llength $reference]} {
            utl::error FLW 943 "branch $slice has [llength $elements] shapes, branch sw [llength $reference]"
        }
        foreach a $reference b $elements {
            set image $a
            if {[string match *e $slice]} {
                set image [htree::flip_x $image]
            }
            if {[string match n* $slice]} {
                set image [htree::flip_y $image]
            }
            set image [htree::normal $image]
            set b [htree::normal $b]
            if {[lindex $image 0] ne [lindex $b 0] || [lindex $image 1] ne [lindex $b 1]} {
                utl::error FLW 948 "branch $slice: $b where the image of branch sw has $image"
            }
            foreach u [lrange $image 2 end] v [lrange $b 2 end] {
                set deviation [expr {abs($u - $v)}]
                set ::htree::mirror_deviation [expr {max($::htree::mirror_deviation, $deviation)}]
                if {$deviation > $limit} {
                    utl::error FLW 949 "branch $slice: $b lies [expr {$deviation / double($::htree::dbu)}] um from the image of branch sw, $image"
                }
            }
        }
    }
}

proc htree::normal {element} {
    if {[lindex $element 0] ne "path"} {
        return $element
    }
    lassign $element kind layer width x1 y1 x2 y2
    return [list path $layer $width [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

proc htree::flip_y {element} {
    set y0 [expr {2 * $::htree::centre_y}]
    switch [lindex $element 0] {
        via   { lassign $element k name x y; return [list via $name $x [expr {$y0 - $y}]] }
        path  { lassign $element k layer w x1 y1 x2 y2; return [list path $layer $w $x1 [expr {$y0 - $y1}] $x2 [expr {$y0 - $y2}]] }
        patch { lassign $element k layer x1 y1 x2 y2; return [list patch $layer $x1 [expr {$y0 - $y2}] $x2 [expr {$y0 - $y1}]] }
    }
}

# Lays the branch as special wiring, which neither router changes.
proc htree::lay_special {slice} {
    set block $::htree::block
    set tech [[ord::get_db] getTech]
    set net [$block findNet clk_branch_$slice]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach element [htree::branch_elements $slice] {
        switch [lindex $element 0] {
            via {
                lassign $element kind name x y
                odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
            }
            path {
                lassign $element kind layer width x1 y1 x2 y2
                set half [expr {$width / 2}]
                odb::dbSBox_create $swire [$tech findLayer $layer] [expr {min($x1, $x2) - $half}] \
                    [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
            }
            patch {
                lassign $element kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            }
        }
    }
    foreach box [htree::blockage_boxes $slice] {
        lassign $box layer x1 y1 x2 y2
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    $net setSpecial
    $net setWireOrdered 0
}

# Blockages over the next track on either side of each M6 and M7 wire, along its whole length.
proc htree::blockage_boxes {slice} {
    set dbu $::htree::dbu
    set boxes {}
    foreach element [htree::branch_elements $slice] {
        lassign $element kind layer width x1 y1 x2 y2
        if {$kind ne "path" || ![dict exists $::htree::rule_width $layer]} continue
        set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
        set half [expr {$width / 2}]
        set near [expr {$pitch - $half}]
        set far [expr {$pitch + $half}]
        if {$y1 == $y2} {
            set xa [expr {min($x1, $x2) - $half}]
            set xb [expr {max($x1, $x2) + $half}]
            lappend boxes [list $layer $xa [expr {$y1 + $near}] $xb [expr {$y1 + $far}]]
            lappend boxes [list $layer $xa [expr {$y1 - $far}] $xb [expr {$y1 - $near}]]
        } else {
            set ya [expr {min($y1, $y2) - $half}]
            set yb [expr {max($y1, $y2) + $half}]
            lappend boxes [list $layer [expr {$x1 + $near}] $ya [expr {$x1 + $far}] $yb]
            lappend boxes [list $layer [expr {$x1 - $far}] $ya [expr {$x1 - $near}] $yb]
        }
    }
    return $boxes
}

# Takes out the blockages that lay_special made.
proc htree::remove_blockages {slice} {
    set wanted [dict create]
    foreach box [htree::blockage_boxes $slice] {
        dict set wanted $box 1
    }
    set removed 0
    foreach obstruction [$::htree::block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $wanted $key]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    if {$removed != [dict size $wanted]} {
        utl::error FLW 953 "branch $slice: $removed of [dict size $wanted] blockages found"
    }
}

# Turns the special wiring back into the net's ordinary wiring and takes out its blockages. Each shape is a
# path of its own, as a routed net reads from DEF.
proc htree::lay_wire {slice} {
    set block $::htree::block
    set tech [[ord::get_db] getTech]
    set net [$block findNet clk_branch_$slice]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearSpecial
    htree::remove_blockages $slice
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach element [htree::branch_elements $slice] {
        switch [lindex $element 0] {
            via {
                lassign $element kind name x y
                set via [$tech findVia $name]
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia $via
            }
            path {
                lassign $element kind layer_name width x1 y1 x2 y2
                set layer [$tech findLayer $layer_name]
                $encoder newPath $layer ROUTED
                $encoder addPoint $x1 $y1
                $encoder addPoint $x2 $y2
            }
            patch {
                lassign $element kind layer_name x1 y1 x2 y2
                $encoder newPath [$tech findLayer $layer_name] ROUTED
                $encoder addPoint $x1 $y1
                $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
            }
        }
    }
    $encoder end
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

proc htree::check_clear {} {
    set dbu $::htree::dbu
    set supply {}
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
                        lappend supply [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                } else {
                    lappend supply [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set count 0
    foreach slice {sw nw se ne} {
        foreach element [htree::branch_elements $slice] {
            foreach shape [htree::element_boxes $element] {
                lassign $shape layer x1 y1 x2 y2
                if {![dict exists $::htree::clearance $layer]} continue
                set space [expr {round([dict get $::htree::clearance $layer] * $dbu)}]
                foreach other $supply {
                    lassign $other other_layer a1 b1 a2 b2
                    if {$other_layer ne $layer} continue
                    if {$a1 < $x2 + $space && $a2 > $x1 - $space && $b1 < $y2 + $space && $b2 > $y1 - $space} {
                        utl::warn FLW 945 "branch $slice: $layer shape $x1 $y1 $x2 $y2 within [expr {$space / double($dbu)}] um of supply $a1 $b1 $a2 $b2"
                        incr count
                    }
                }
            }
        }
    }
    if {$count > 0} {
        utl::error FLW 946 "$count branch shapes too close to the supply"
    }
}

proc htree::report_wires {file} {
    set out [open $file w]
    foreach slice {sw nw se ne} {
        set lengths [dict create]
        foreach element [htree::branch_elements $slice] {
            if {[lindex $element 0] ne "path"} continue
            lassign $element kind layer width x1 y1 x2 y2
            dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        set total 0
        set parts {}
        foreach layer [lsort [dict keys $lengths]] {
            set length [dict get $lengths $layer]
            incr total $length
            lappend parts [format "%s %.3f" $layer [expr {$length / double($::htree::dbu)}]]
        }
        puts $out [format "clk_branch_%s  %.3f um  (%s)" $slice [expr {$total / double($::htree::dbu)}] [join $parts ", "]]
    }
    if {[info exists ::htree::mirror_deviation]} {
        puts $out [format "largest distance of a shape from the image of branch sw: %.3f um" [expr {$::htree::mirror_deviation / double($::htree::dbu)}]]
    }
    close $out
    puts [exec cat $file]
}
