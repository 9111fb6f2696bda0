# LEGALITY
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/placed_legality.rpt

# TIMING
proc ::report_worst_paths {count file} {
    set out [open $file w]
    puts $out [format "%-9s %-6s %-60s %s" slack depth startpoint endpoint]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set cells {}
        foreach point [$path points] {
            set pin [$point pin]
            if {[$pin is_top_level_port]} continue
            lappend cells [get_full_name [$pin instance]]
        }
        set depth [expr {[llength [lsort -unique $cells]] - 1}]
        puts $out [format "%-9.1f %-6d %-60s %s" [sta::time_sta_ui [$path slack]] $depth \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    close $out
}

set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/placed_slack.rpt
report_worst_slack -min >> $reports/placed_slack.rpt
report_tns >> $reports/placed_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.rpt
::report_worst_paths 40 $reports/placed_worst_paths.txt

# SUPPLY
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/placed_grid_$net.rpt
}
