# PIN GROUPS
# Inputs from the back-end, the network, the bus and the tester enter at the south end of the spine, with clk
# in its middle, and the host interface leaves at the north end. Each group gets a share of the edge in
# proportion to its pins, centred on the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set middle [expr {$width / 2}]
set reach 40.0

set south {
    bus       {ahb_*}
    flash     {fl_*}
    reset     {rst_n}
    network   {nw_*}
    scan      {scan_*}
}
set north {
    posting   {post_*}
    interrupt {irq_*}
}

proc ::pin_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc ::constrain_edge {edge groups low high} {
    set counts [dict map {group patterns} $groups { llength [::pin_names $patterns] }]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set gap 1.0
    set span [expr {$high - $low - $gap * ([dict size $groups] - 1)}]
    set x $low
    dict for {group patterns} $groups {
        set end [expr {$x + $span * [dict get $counts $group] / double($total)}]
        set names [::pin_names $patterns]
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $x $end]
        puts [format "Pins: %-10s %4d on the %s edge, %.2f to %.2f um" $group [llength $names] $edge $x $end]
        set x [expr {$x + ($end - $x) + $gap}]
    }
}

::constrain_edge bottom $south [expr {$middle - $reach}] [expr {$middle + $reach}]
::constrain_edge top $north [expr {$middle - $reach}] [expr {$middle + $reach}]

place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
