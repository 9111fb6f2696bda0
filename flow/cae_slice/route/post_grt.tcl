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

# The derivatives' classes of path, as at placement.
if {[info exists ::env(WINDOW_DEPTH)] && $::env(WINDOW_DEPTH) ne ""} {
    source flow/cae_slice/classes.tcl
    classes::report $reports/5_1_grt_classes.rpt
}
