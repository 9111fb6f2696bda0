# THRESHOLD RECOVERY
if {[info exists ::env(VT_RECOVER_MARGIN)]} {
    source flow/common/vt_recover.tcl
    vt_recover $::env(VT_RECOVER_MARGIN)
    estimate_parasitics -global_routing
}

# CONGESTION AND TIMING AT GLOBAL ROUTE
set reports $::env(REPORTS_DIR)
with_output_to_variable slack {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
set out [open $reports/5_1_grt_slack.rpt w]
puts $out $slack
close $out
puts $slack

with_output_to_variable ends { report_checks -path_delay max -group_path_count 40 -format end -digits 1 }
with_output_to_variable paths { report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 }
set out [open $reports/5_1_grt_paths.rpt w]
puts $out $ends
puts $out $paths
close $out

# CLASSES AND CLOCK BALANCE
if {[info exists ::env(TOP_CLASSES)]} {
    source flow/cae_top/route/classes.tcl
    classes::report $reports/5_1_grt_classes.rpt
}
if {[info exists ::env(HTREE_SLICE_ARRIVAL)]} {
    source flow/cae_top/route/clock.tcl
    clock::report_balance $reports/5_1_grt_arrivals.rpt
}

# BRANCH WIRES
# The four branches are laid as mirror images once repair at global route is done, and held as special wiring
# through detailed routing. Global routing and its repair see the branches as the router's own global routes,
# since a special net has no parasitics at that stage.
source flow/cae_top/route/htree.tcl
source flow/cae_top/route/wires.tcl
htree::setup
htree::check_mirror
htree::check_clear
foreach slice {sw nw se ne} {
    htree::lay_special $slice
}
htree::report_wires $reports/5_1_grt_wires.rpt
