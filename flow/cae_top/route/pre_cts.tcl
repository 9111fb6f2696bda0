source flow/cae_top/route/htree.tcl
source flow/cae_top/route/wires.tcl

# SCAN ENABLE
# The placement SDC holds scan_en low. From here on it is free, as in the flow's own SDC.
unset_case_analysis [get_ports scan_en]

# TRUNK AND BRANCHES
htree::setup
htree::trunk
htree::branches
htree::check_clear
if {[info exists ::env(HTREE_GUARD)]} {
    htree::guard $::env(HTREE_GUARD)
}
detailed_placement
check_placement -verbose
htree::report $::env(REPORTS_DIR)/4_htree_cells.rpt

# SPINE TREE SOURCE
# The tree builder starts at the clock's source, so for the spine's tree the clock is defined at the root,
# behind the trunk. The functional SDC, read again once the tree is built, puts it back at the pin.
create_clock -name clk -period [get_property [get_clocks clk] period] [get_pins clk_trunk_2/Y]
