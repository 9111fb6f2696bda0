namespace eval report {}
set ::report::block [ord::get_db_block]
set ::report::dbu [$::report::block getDbUnitsPerMicron]
set block $::report::block
set dbu $::report::dbu
set slices {u_slice_sw u_slice_nw u_slice_se u_slice_ne}
set lines {}

proc report::ps {time} {
    format %.1f [sta::time_sta_ui $time]
}

proc report::location {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set term [$::report::block findBTerm $name]
    } else {
        set term [$::report::block findITerm $name]
    }
    if {$term eq "NULL"} {
        error "repeater report: $name is not in the database"
    }
    set box [$term getBBox]
    set dbu $::report::dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# CLASSES
# Worst setup and hold slack a class, as the stage's own timing has it.
set spine_registers [lmap cell [all_registers -cells] {
    expr {[get_property $cell ref_name] eq "cae_slice" ? [continue] : $cell}
}]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set slice_inputs [get_pins -quiet -filter "direction == input" [lmap slice $slices {format %s/* $slice}]]
set slice_outputs [get_pins -quiet -filter "direction == output" [lmap slice $slices {format %s/* $slice}]]
set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] eq "rst_n" ? [continue] : $port}}]
set classes [list \
    "spine register to register" [list -from $spine_registers -to $spine_registers] \
    "register to clock gate"     [list -from $spine_registers -to [get_pins -of_objects $gates -filter "direction == input"]] \
    "input ports"                [list -from $inputs] \
    "output ports"               [list -to [all_outputs]] \
    "into the slices' pins"      [list -to $slice_inputs] \
    "out of the slices' pins"    [list -through $slice_outputs -to $spine_registers]]
lappend lines "CLASSES (worst slack, ps)"
lappend lines [format "%-28s %9s %9s %8s  %s" class setup hold failing "worst setup endpoint"]
foreach {label selection} $classes {
    set row [list $label]
    set ends -
    set failing 0
    foreach side {max min} {
        set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0 -sort_by_slack]
        if {$side eq "max"} {
            set failing [llength $paths]
        }
        if {![llength $paths]} {
            set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
        }
        if {![llength $paths]} {
            lappend row -
            continue
        }
        set path [lindex $paths 0]
        lappend row [report::ps [$path slack]]
        if {$side eq "max"} {
            set ends [get_full_name [$path pin]]
        }
    }
    lappend lines [format "%-28s %9s %9s %8d  %s" {*}$row $failing $ends]
}

# BUSES
# The worst path of each bus is cut into legs at its logic cells, so that a leg runs from a logic output through
# buffers and wires to the next logic input. The longest leg gives the bus's delay a micron over the straight
# distance it spans; the whole path from the startpoint's output is given the same way beside it.
proc report::bus {label args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "repeater report: no path for $label ($args)"
    }
    set path [lindex $paths 0]
    set points {}
    foreach point [$path points] {
        lappend points [list [$point pin] [sta::time_sta_ui [$point arrival]]]
    }
    set legs {}
    set leg_start [lindex $points 0]
    set buffers 0
    for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points $k] pin arrival
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set is_buffer [get_property [get_lib_cells -of_objects $cell] is_buffer]
        if {$is_buffer && $k + 1 < [llength $points]} {
            incr buffers
            continue
        }
        lappend legs [list $leg_start [list $pin $arrival] $buffers]
        set leg_start [lindex $points [expr {$k + 1}]]
        set buffers 0
    }
    lassign [lindex $points end] end_pin end_arrival
    if {[$end_pin is_top_level_port]} {
        lappend legs [list $leg_start [list $end_pin $end_arrival] $buffers]
    }
    set longest ""
    foreach leg $legs {
        lassign $leg from to count
        lassign [report::location [lindex $from 0]] x1 y1
        lassign [report::location [lindex $to 0]] x2 y2
        set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$longest eq "" || $span > [lindex $longest 0]} {
            set longest [list $span [expr {[lindex $to 1] - [lindex $from 1]}] $count [get_full_name [lindex $from 0]]]
        }
    }
    lassign $longest span delay count start
    lassign [lindex $points 0] first first_arrival
    lassign [report::location $first] x1 y1
    lassign [report::location $end_pin] x2 y2
    set whole [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    format "%-34s %8s %7.1f %6.1f %4d %7.2f %7.1f %7.2f  %s" $label [report::ps [$path slack]] $span $delay $count \
        [expr {$delay / $span}] $whole [expr {($end_arrival - $first_arrival) / $whole}] $start
}
lappend lines ""
lappend lines "BUSES (worst path of each; its longest leg, then the whole path)"
lappend lines [format "%-34s %8s %7s %6s %4s %7s %7s %7s  %s" bus slack "leg um" ps bufs ps/um "path um" ps/um "leg from"]
lappend lines [report::bus "posting, merge to post_data\[195\]" -from {u_post_merge.entry_1[211]$_DFF_P_} -to {post_data[195]}]
lappend lines [report::bus "posting, worst output" -to [get_ports {post_data* post_addr*}]]
lappend lines [report::bus "completion, ingress to router" -from {u_nw_ingress.read_pointer$_DFFE_PP_} \
    -to {u_router.g_slice[3].nw_head[41]$_DFFE_PP_/D}]
lappend lines [report::bus "completion, worst into the router" -from [get_cells {u_nw_ingress.*}] \
    -to [get_cells {u_router.*}]]
lappend lines [report::bus "completion, router to north slices" -from [get_cells {u_router.g_slice[1].* u_router.g_slice[3].*}] \
    -to [get_pins -filter "direction == input" {u_slice_nw/cpl_* u_slice_ne/cpl_*}]]
lappend lines [report::bus "ring writers, slices to merge" -through [get_pins {u_slice_*/post_data[*]}] -to $spine_registers]

# HOLD
lappend lines ""
lappend lines "HOLD (worst endpoints)"
foreach path [find_timing_paths -path_delay min -group_path_count 8 -endpoint_path_count 1 -sort_by_slack] {
    set net [get_nets -quiet -of_objects [$path pin]]
    set held ""
    if {$net ne ""} {
        set db_net [$::report::block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
            set held "held net"
        }
    }
    lappend lines [format "%8s  %-50s %-50s %s" [report::ps [$path slack]] [get_full_name [$path startpoint]] \
        [get_full_name [$path pin]] $held]
}

# REPEATERS
set masters [dict create]
foreach inst [$block getInsts] {
    if {[string match repeater* [$inst getName]]} {
        dict incr masters [[$inst getMaster] getName]
    }
}
set held 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        incr held
    }
}
lappend lines ""
lappend lines "REPEATERS"
set count 0
foreach {master number} $masters {
    incr count $number
}
lappend lines "repeaters $count, held nets $held"
foreach master [lsort [dict keys $masters]] {
    lappend lines [format "  %-24s %5d" $master [dict get $masters $master]]
}

# LAYERS
# Share of the global routes of the held nets and of the other nets over 50 um on each layer, by the longer side
# of each guide.
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    set kind [expr {[$net isDoNotTouch] ? "held" : "other"}]
    if {$kind eq "other" && [$box dx] + [$box dy] < 50 * $dbu} continue
    foreach guide [$net getGuides] {
        set area [$guide getBox]
        dict incr layers($kind) [[$guide getLayer] getName] [expr {max([$area dx], [$area dy])}]
    }
}
lappend lines ""
lappend lines "LAYERS (share of global-route guides, %)"
foreach kind {held other} {
    if {![info exists layers($kind)]} {
        lappend lines "$kind: no guides"
        continue
    }
    set total 0
    dict for {layer amount} $layers($kind) {
        incr total $amount
    }
    set parts {}
    foreach layer [lsort [dict keys $layers($kind)]] {
        lappend parts [format "%s %.1f" $layer [expr {100.0 * [dict get $layers($kind) $layer] / $total}]]
    }
    lappend lines "$kind: [join $parts {, }]"
}

set out [open $::env(REPEATER_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
