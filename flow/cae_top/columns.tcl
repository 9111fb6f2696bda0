# SRAM GROUPS
# The window-64 derivative's slices draw most of their power in their SRAM groups, which the slice's placed DEF
# gives: column A along the outer edge and a pair of tags at each end of the slice, west of it. Over each group
# M7 takes a second pair of straps midway between the core grid's, and over each slice M6 runs at half the core
# grid's pitch in place of the core grid's straps, which the slice's own grid cuts there. Each slice has a grid
# of its own, so that its M6 straps keep the core grid's phase in y whatever the slice's place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set slice_master [[ord::get_db] findMaster cae_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# The top reads only the slice's abstract, so each SRAM's size comes from the platform's LEF.
proc ::sram_size {master} {
    set lef [open $::env(PLATFORM_DIR)/lef/$master.lef]
    set text [read $lef]
    close $lef
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        utl::error FLW 961 "no SIZE in the LEF of $master"
    }
    return [list $width $height]
}

# SRAMs as boxes in the slice as drawn (x1 y1 x2 y2, um).
set def [open $::env(TOP_SRAM_DEF)]
set def_units 1000
set boxes {}
foreach line [split [read $def] \n] {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^\s*-\s+\S+\s+(fake\w+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> master x y]} {
        lassign [::sram_size $master] width height
        set x [expr {$x / double($def_units)}]
        set y [expr {$y / double($def_units)}]
        lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    }
}
close $def
if {![llength $boxes]} {
    utl::error FLW 959 "no SRAM in $::env(TOP_SRAM_DEF)"
}

# SRAMs closer than the slice's SRAM halo (2.16 um) in x and in y stand in one group, since no cell row runs
# between them. Each SRAM joins every group that it stands near, and those groups become one.
proc ::near {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {max($bx1 - $ax2, $ax1 - $bx2) < 2.16 && max($by1 - $ay2, $ay1 - $by2) < 2.16}
}

set groups {}
foreach box $boxes {
    set joined [list $box]
    set rest {}
    foreach group $groups {
        set near 0
        foreach other $group {
            if {[::near $box $other]} {
                set near 1
            }
        }
        if {$near} {
            lappend joined {*}$group
        } else {
            lappend rest $group
        }
    }
    set groups [lappend rest $joined]
}

# Each group's box in the slice as drawn, then in the top with the slice's orientation: MY and R180 mirror x,
# MX and R180 mirror y.
set group_boxes {}
foreach group $groups {
    lappend group_boxes [list [llength $group] \
        [tcl::mathfunc::min {*}[lmap box $group { lindex $box 0 }]] [tcl::mathfunc::min {*}[lmap box $group { lindex $box 1 }]] \
        [tcl::mathfunc::max {*}[lmap box $group { lindex $box 2 }]] [tcl::mathfunc::max {*}[lmap box $group { lindex $box 3 }]]]
}
set group_boxes [lsort -real -index 1 $group_boxes]

set strips [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cae_slice"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set orient [$inst getOrient]
    foreach group $group_boxes {
        lassign $group count x1 y1 x2 y2
        if {$orient in {MY R180}} {
            lassign [list [expr {$slice_width - $x2}] [expr {$slice_width - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$slice_height - $y2}] [expr {$slice_height - $y1}]] y1 y2
        }
        set low [expr {$x0 + $x1}]
        set high [expr {$x0 + $x2}]
        puts [format "SRAM group: %s, %d SRAMs, x %.3f to %.3f um, y %.3f to %.3f um" [$inst getName] $count \
            $low $high [expr {$y0 + $y1}] [expr {$y0 + $y2}]]
        dict set strips [format %.3f $low] [list $low $high]
    }
}

# The second M7 pairs run the die's height like the core grid's, over the x extent of each group.
dict for {key strip} $strips {
    lassign $strip low high
    set start [expr {$m7_offset + $m7_pitch / 2}]
    set first [expr {int(ceil(($low - $core_x - $start) / $m7_pitch))}]
    set last [expr {int(floor(($high - $core_x - $start - 3 * 0.544) / $m7_pitch))}]
    if {$last < $first} continue
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset [expr {$start + $m7_pitch * $first}] \
        -number_of_straps [expr {$last - $first + 1}] -extend_to_boundary
    puts [format "SRAM group: M7 pairs %d to %d from the core's edge, over x %.3f to %.3f um" $first $last $low $high]
}

# HALF-PITCH M6
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cae_slice"} continue
    set name [$inst getName]
    set y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set pitch [expr {$m6_pitch / 2}]
    set offset [expr {fmod($core_y + $m6_offset - $y0, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    define_pdn_grid -name grid_$name -voltage_domains CORE -macro -instances $name -halo {0 0 0 0}
    add_pdn_stripe -grid grid_$name -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $offset
    add_pdn_connect -grid grid_$name -layers {M5 M6}
    add_pdn_connect -grid grid_$name -layers {M6 M7} -cut_pitch 0.078
}
