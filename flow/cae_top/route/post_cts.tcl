source flow/cae_top/route/clock.tcl

# ROOT GATES
# The four root gates join the root net again, beside the spine's tree, and the trunk and branches are kept
# from repair from here on.
foreach iterm $::htree::gate_clock_pins {
    $iterm connect $::htree::root
}
htree::keep

# CONSTRAINTS AGAINST THE TREE
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock::report_taps $::env(REPORTS_DIR)/4_cts_taps_built.rpt

# BALANCE
# The spine's registers are brought to the slices' mean register arrival at the slow corner: the tap arrival
# and the clock path inside the slice, from its timing view plus HTREE_SLICE_OFFSET. Buffers go in one at a
# time between the root net and the spine's tree until the two agree within half a buffer's delay.
clock::balance $::env(REPORTS_DIR)/4_cts_balance.rpt
detailed_placement
estimate_parasitics -placement
clock::report $::env(REPORTS_DIR)/4_cts_tree.rpt
clock::report_taps $::env(REPORTS_DIR)/4_cts_taps.rpt

# REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
source flow/common/port_buffers.tcl
restore_port_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock::report $::env(REPORTS_DIR)/4_cts_repaired.rpt

# SPINE AGAINST SLICES
if {[info exists ::env(HTREE_SLICE_ARRIVAL)]} {
    clock::report_balance $::env(REPORTS_DIR)/4_cts_arrivals.rpt
}
