namespace eval clock {}

proc clock::is_register {inst} {
    regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]
}

# Early and late arrival of the rising clock at a pin in one scene, in ps.
proc clock::arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 950 "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

# Midpoint of the early and late arrival, which takes out the derates, averaged over pins.
proc clock::mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        lassign [clock::arrival $pin $scene] early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc clock::spine_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[clock::is_register $inst]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

proc clock::tap_pins {} {
    lmap slice {sw nw se ne} { get_pins u_slice_$slice/clk }
}

# The slice's latest register clock path at the slow corner, the first entry of its view's table.
proc clock::slice_insertion {} {
    foreach lib $::env(SLOW_LIB_FILES) {
        if {![string match *cae_slice* $lib]} continue
        set file [open $lib]
        set text [read $file]
        close $file
        if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
            return $value
        }
    }
    utl::error FLW 951 "no max_clock_tree_path in the slice's slow view"
}

# The slice's mean register arrival behind its clk pin at a given slew (ps), from the table that
# slice_arrival.tcl measured on the routed slice, straight between its rows.
proc clock::slice_arrival {slew} {
    set file [open $::env(HTREE_SLICE_ARRIVAL)]
    set rows {}
    foreach line [split [read $file] \n] {
        if {[regexp {^([0-9.]+) ([0-9.]+) } $line -> row_slew mean]} {
            lappend rows [list $row_slew $mean]
        }
    }
    close $file
    if {[llength $rows] < 2} {
        utl::error FLW 964 "no table of register arrivals in $::env(HTREE_SLICE_ARRIVAL)"
    }
    foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
        lassign $low s0 a0
        lassign $high s1 a1
        if {$slew <= $s1 || $high eq [lindex $rows end]} {
            return [expr {$a0 + ($a1 - $a0) * ($slew - $s0) / ($s1 - $s0)}]
        }
    }
}

# Delay from the taps to the slice's registers behind them: with a measured table, one for each tap, its mean at
# the tap's slew; otherwise one for all, the view's latest path plus HTREE_SLICE_OFFSET.
proc clock::inside_delays {out} {
    if {![info exists ::env(HTREE_SLICE_ARRIVAL)]} {
        set inside [expr {[clock::slice_insertion] + $::env(HTREE_SLICE_OFFSET)}]
        puts $out [format "slice registers behind the tap (slow view, latest %.1f ps, offset %.1f ps): %.1f ps" \
            [clock::slice_insertion] $::env(HTREE_SLICE_OFFSET) $inside]
        return [list $inside]
    }
    set delays {}
    foreach pin [clock::tap_pins] {
        set slew [get_property $pin slew_max_rise]
        set inside [clock::slice_arrival $slew]
        puts $out [format "slice registers behind %s (routed slice, mean at SS, tap slew %.1f ps): %.1f ps" \
            [get_full_name $pin] $slew $inside]
        lappend delays $inside
    }
    return $delays
}

# Mean arrival at the slices' registers: the taps' mean arrival plus the mean delay behind them.
proc clock::slice_mean {scene delays} {
    set sum 0.0
    foreach inside $delays {
        set sum [expr {$sum + $inside}]
    }
    return [expr {[clock::mean_arrival [clock::tap_pins] $scene] + $sum / [llength $delays]}]
}

proc clock::balance {file} {
    set block [ord::get_db_block]
    set root [$block findNet clk_root]
    set spine [clock::spine_pins]
    set out [open $file w]
    set delays [clock::inside_delays $out]

    set count 0
    set step ""
    set chain {}
    set before ""
    while {1} {
        set spine_mean [clock::mean_arrival $spine slow]
        set slice_mean [clock::slice_mean slow $delays]
        set gap [expr {$slice_mean - $spine_mean}]
        if {$before ne ""} {
            set step [expr {$spine_mean - $before}]
        }
        set before $spine_mean
        puts $out [format "buffers %2d: spine registers %.1f ps, slice registers %.1f ps, gap %.1f ps" \
            $count $spine_mean $slice_mean $gap]
        if {$step ne "" && $step <= 0} {
            close $out
            utl::error FLW 954 "a delay buffer added no delay"
        }
        if {$gap < 0 && $count == 0} {
            close $out
            utl::error FLW 953 "the spine's tree is [expr {-$gap}] ps late before balancing"
        }
        if {$step ne "" && $gap < $step / 2} break
        if {$count >= $::env(HTREE_BALANCE_LIMIT)} {
            close $out
            utl::error FLW 952 "the spine's tree is still $gap ps early after $count buffers"
        }

        # The new buffer goes between the root net and whatever it drives apart from the root gates.
        set loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal] && ![string match u_wake.u_gate_* [[$iterm getInst] getName]]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        lassign [[$block findInst clk_trunk_2] getLocation] tx ty
        set dbu [$block getDbUnitsPerMicron]
        lappend chain [insert_buffer -buffer_cell [get_lib_cells $::env(HTREE_DELAY_BUFFER)] -load_pins $loads \
            -location [list [expr {$tx / double($dbu)}] [expr {($ty / double($dbu)) - 0.27 * (1 + $count)}]] \
            -buffer_name clk_spine_delay_$count -net_name clk_spine_delay_net_$count]
        incr count
    }
    foreach buffer $chain {
        set_dont_touch $buffer
    }
    puts $out [format "last buffer added %.1f ps" $step]
    close $out
}

# Spine against slice registers at the slow corner, as the balance counts them.
proc clock::report_balance {file} {
    set out [open $file w]
    set delays [clock::inside_delays $out]
    set spine_mean [clock::mean_arrival [clock::spine_pins] slow]
    set slice_mean [clock::slice_mean slow $delays]
    puts $out [format "slow   spine registers %.1f ps, slice registers %.1f ps, spine later by %.1f ps" \
        $spine_mean $slice_mean [expr {$spine_mean - $slice_mean}]]
    close $out
    puts [exec cat $file]
}

# TAP REPORT
# Each tap's arrival in each scene, early and late, and the spread of the late arrivals.
proc clock::report_taps {file} {
    set out [open $file w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set lates {}
        foreach pin [clock::tap_pins] {
            lassign [clock::arrival $pin $scene] early late
            puts $out [format "%-6s %-18s early %7.1f ps  late %7.1f ps" $scene [get_full_name $pin] $early $late]
            lappend lates $late
        }
        set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
        puts $out [format "%-6s spread of the late tap arrivals %.1f ps" $scene $spread]
    }
    close $out
    puts [exec cat $file]
}

# TREE REPORT
proc clock::report {file} {
    with_output_to_variable skew { report_clock_skew -digits 1 }
    with_output_to_variable latency { report_clock_latency -digits 1 -include_internal_latency }
    with_output_to_variable setup { report_checks -path_delay max -group_path_count 3 -digits 1 }
    set out [open $file w]
    puts $out $setup
    puts $out $skew
    puts $out $latency
    close $out
    report_clock_skew -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
