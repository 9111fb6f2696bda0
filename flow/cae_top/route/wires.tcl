# BRANCH WIRES
# The router picks its own tracks for a net, so the four branch nets are laid here instead, as mirror images,
# and held as special wiring through global and detailed routing. Each runs from its root buffer's
# output up a via stack to M6, west or east on M6 to one M7 column, along M7 to the row of its tap buffer, on
# M6 to that buffer and down to its input. On M6 and M7 the kit's width table allows 0.032 um and then nothing
# below 0.16 um, so the wires keep the least width, and the clock rule's double spacing is kept by blockages
# over the tracks on either side while the router runs. The via stacks repeat
# the router's own access to these pins, which met the deck, with each short wire in them grown to the layer's
# minimum area. Once the router is done,
# the shapes become the nets' ordinary wiring again, since extraction reads only that. The via stacks are
# those of htree.tcl.
set ::htree::m7_offset 8.172
set ::htree::rule_width {M6 0.032 M7 0.032}

# The whole path of one branch, in dbu, from the root buffer's output to the tap buffer's input.
proc htree::branch_elements {slice} {
    set root_stack [htree::root_elements $slice]
    set tap_stack [htree::tap_elements $slice]
    return [concat $root_stack [htree::middle_elements $slice $root_stack $tap_stack] $tap_stack]
}

# From the top of the root's stack on M6 to one M7 column, m7_offset from the stack, along it to the tap's row,
# and on M6 to the top of the tap's stack.
proc htree::middle_elements {slice root_stack tap_stack} {
    set dbu $::htree::dbu
    set sx [expr {[string match *w $slice] ? 1 : -1}]
    lassign [lrange [lindex $root_stack end] 2 3] root_x root_y
    lassign [lrange [lindex $tap_stack 0] 2 3] tap_x tap_y
    set column_x [htree::snap M7 [expr {$root_x - $sx * round($::htree::m7_offset * $dbu)}]]
    set m6 [expr {round([dict get $::htree::rule_width M6] * $dbu)}]
    set m7 [expr {round([dict get $::htree::rule_width M7] * $dbu)}]
    return [list \
        [list path M6 $m6 $root_x $root_y $column_x $root_y] \
        [list via VIA67 $column_x $root_y] \
        [list path M7 $m7 $column_x $root_y $column_x $tap_y] \
        [list via VIA67 $column_x $tap_y] \
        [list path M6 $m6 $column_x $tap_y $tap_x $tap_y]]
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

proc htree::check_clear {} {
    set count 0
    foreach slice {sw nw se ne} {
        incr count [htree::clashes $slice [htree::branch_elements $slice] 1]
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
