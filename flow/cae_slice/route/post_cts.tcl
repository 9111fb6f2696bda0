source flow/cae_slice/route/clock.tcl

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside it, fed from the tree SRAM_CLOCK_LEVELS buffers above the
# nearest ungated leaf. Hung on a leaf itself, the pin and its long wire slowed that leaf by over 100 ps. An
# SRAM clocked a little ahead of the registers needs fewer hold buffers on its inputs (50 ps of hold each),
# and its reads gain what its writes lose.
set leaves [clock::ungated_leaves clk]
if {[llength $leaves] == 0} {
    utl::error FLW 932 "the clock tree has no ungated leaf"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Behind column B the place beside a clock pin lies in the channel, where nothing is placed, and legalization
# had moved the buffer of the configuration SRAM there 48 um away, 250 ps later than the registers. Such a buffer
# stands at the nearer passage instead, and takes its leaf from there.
set blocked {}
if {[info exists ::env(SRAM_COLUMN_B)]} {
    source flow/cae_slice/columns.tcl
    set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
    set boxes [lmap inst [::column_macros $::env(SRAM_COLUMN_B)] { $inst getBBox }]
    set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set blocked [list [expr {$west - $halo}] [expr {$low - $halo}] [expr {$high + $halo}]]
}

set count 0
foreach iterm $::sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set site_x [expr {$x - 4 * $dbu}]
    set site_y $y
    if {[llength $blocked] > 0} {
        lassign $blocked west bottom top
        if {$site_x >= $west && $site_y > $bottom && $site_y < $top} {
            set site_y [expr {$y - $bottom < $top - $y ? $bottom - $dbu : $top + $dbu}]
            set x $site_x
            set y $site_y
        }
    }
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [clock::input_net $best]
    for {set level 1} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set above [clock::driver $feed]
        if {$above eq "" || ![clock::is_buffer [$above getInst]]} break
        set feed [clock::input_net [$above getInst]]
    }
    $iterm connect $feed
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell [get_lib_cells [[$best getMaster] getName]] -load_pins $pin \
        -location [list [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]] \
        -buffer_name sram_clkbuf_$count -net_name sram_clknet_$count]
    set buffer [$block findInst [get_full_name $buffer]]
    utl::info FLW 933 [format "%s/%s: %s beside it, fed from %s, whose leaf %s stands %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] [$feed getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
    incr count
}
detailed_placement

# CONSTRAINTS AGAINST THE TREE
# Port budgets count from the mean register arrival, which exists only now, so the SDC is read again over the
# parasitics of the built tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock::report $::env(REPORTS_DIR)/4_cts_tree.rpt

# REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
source flow/common/port_buffers.tcl
restore_port_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock::report $::env(REPORTS_DIR)/4_cts_repaired.rpt
