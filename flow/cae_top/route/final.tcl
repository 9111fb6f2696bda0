source flow/cae_top/route/clock.tcl

# FINAL TIMING BY CORNER
# Each corner reads the SPEF again, as in the slice.
set reports $::env(REPORTS_DIR)
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach scene $scenes {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set out [open $reports/6_final_slack.rpt w]
foreach scene $scenes {
    foreach side {max min} {
        with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format slack_only -digits 1 }
        puts $out "$scene $side: [string trim $text]"
    }
}
close $out

with_output_to_variable skew { report_clock_skew -digits 1 }
with_output_to_variable latency { report_clock_latency -digits 1 -include_internal_latency }
with_output_to_variable setup { report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 }
with_output_to_variable hold { report_checks -path_delay min -group_path_count 10 -digits 1 }
foreach {name text} [list clock "$skew\n$latency" setup $setup hold $hold] {
    set out [open $reports/6_final_$name.rpt w]
    puts $out $text
    close $out
}

# TAP REPORT
clock::report_taps $reports/6_final_taps.rpt

# BRANCH WIRES
# Each branch's drawn wire next to its tap's late arrival in each scene.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] { $scene name }]
set out [open $reports/6_final_taps.rpt a]
puts $out ""
puts $out [format "%-16s %9s %s" branch wire_um [join [lmap scene $scenes { format "%9s" ${scene}_late }] " "]]
set lengths {}
foreach slice {sw nw se ne} {
    set net [$block findNet clk_branch_$slice]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        utl::error FLW 952 "clk_branch_$slice has no ordinary wiring"
    }
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
    lappend lengths $length
    set arrivals [lmap scene $scenes { format "%9.1f" [lindex [clock::arrival [get_pins u_slice_$slice/clk] $scene] 1] }]
    puts $out [format "%-16s %9.3f %s" clk_branch_$slice $length [join $arrivals " "]]
}
puts $out [format "spread of the branch wires %.3f um" [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]]
close $out
puts [exec cat $reports/6_final_taps.rpt]
