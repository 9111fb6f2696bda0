set report [lindex $argv 0]  ;# then one figures file per corner
set slices {u_slice_sw u_slice_nw u_slice_se u_slice_ne}
set limits [dict create insertion $env(CLOCK_INSERTION_LIMIT) skew $env(CLOCK_SKEW_LIMIT) taps $env(CLOCK_TAP_LIMIT)]
set failures {}
set corners {}

# TAP REPORT OF THE FLOW
# The final stage's tap report lists each branch's drawn wire and its tap's late arrival at each corner. Its
# branch table is read in full: a line it cannot place fails the report.
set tap_lines {}
if {![info exists env(CLOCK_TAP_REPORT)] || ![file exists $env(CLOCK_TAP_REPORT)]} {
    lappend failures "the flow's tap report is missing"
} else {
    set channel [open $env(CLOCK_TAP_REPORT)]
    set text [read $channel]
    close $channel
    set branches {}
    set in_table 0
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+u_slice_\S+/clk\s+early\s+[-0-9.]+ ps\s+late\s+[-0-9.]+ ps$} $line]} continue
        if {[regexp {^\S+\s+spread of the late tap arrivals [-0-9.]+ ps$} $line]} continue
        if {[regexp {^branch\s+wire_um\s+slow_late\s+fast_late$} $line]} {
            set in_table 1
            continue
        }
        if {$in_table && [regexp {^(clk_branch_[ns][we])\s+([0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> name wire slow fast]} {
            dict set branches $name [list $wire $slow $fast]
            continue
        }
        if {$in_table && [regexp {^spread of the branch wires ([0-9.]+) um$} $line -> spread]} continue
        if {[string trim $line] eq ""} continue
        lappend failures "tap report: line not understood: $line"
    }
    if {[dict size $branches] != 4} {
        lappend failures "tap report: [dict size $branches] branches instead of 4"
    } else {
        set wires [lmap {name values} $branches {lindex $values 0}]
        set wire_spread [expr {[tcl::mathfunc::max {*}$wires] - [tcl::mathfunc::min {*}$wires]}]
        lappend tap_lines "tap report of the final stage (slices as views): branch wire and late tap arrival, ps"
        dict for {name values} $branches {
            lappend tap_lines [format "  %-16s %9.3f um %9.1f SS %9.1f FF" $name {*}$values]
        }
        set result PASS
        if {$wire_spread > $env(CLOCK_WIRE_LIMIT)} {
            lappend failures [format "branch wires spread %.3f um > %s um" $wire_spread $env(CLOCK_WIRE_LIMIT)]
            set result FAIL
        }
        lappend tap_lines [format "  spread of the branch wires %.3f um (limit %s um) %s" $wire_spread $env(CLOCK_WIRE_LIMIT) $result]
        foreach column {1 2} corner {SS FF} {
            set arrivals [lmap {name values} $branches {lindex $values $column}]
            set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            set result PASS
            if {$spread > $env(CLOCK_TAP_LIMIT)} {
                lappend failures [format "tap report: %s tap spread %.1f ps > %s ps" $corner $spread $env(CLOCK_TAP_LIMIT)]
                set result FAIL
            }
            lappend tap_lines [format "  %s spread of the late tap arrivals %.1f ps (limit %s ps) %s" $corner $spread $env(CLOCK_TAP_LIMIT) $result]
        }
    }
}

proc extent {entries} {
    set sorted [lsort -real -index 0 $entries]
    list [lindex $sorted 0] [lindex $sorted end]
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# READ
foreach file [lrange $argv 1 end] {
    set flops {}
    set srams {}
    set others 0
    set taps {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            corner { set corner [lindex $line 1] }
            origin { set origin [lindex $line 1] }
            flop   { lappend flops [lrange $line 1 end] }
            sram   { lappend srams [lrange $line 1 end] }
            other  { incr others }
            tap    { dict set taps [lindex $line 1] [lindex $line 2] }
        }
    }
    close $channel
    lappend corners $corner

    # CORNER FIGURES
    set unknown [llength [lsearch -all -index 0 -exact [concat $flops $srams] none]]
    if {$unknown} {
        lappend failures "$corner: $unknown clock pins without an arrival"
    }
    set flops [lsearch -all -inline -index 0 -not -exact $flops none]
    set srams [lsearch -all -inline -index 0 -not -exact $srams none]
    dict set counts $corner "[llength $flops] flop and latch pins, [llength $srams] SRAM pins, $others other"
    if {![llength $flops] || ![llength $srams]} {
        lappend failures "$corner: no flop or no SRAM clock pins with an arrival"
        continue
    }
    lassign [extent $flops] first last
    dict set figures $corner insertion [lindex $last 0]
    dict set figures $corner skew [expr {[lindex $last 0] - [lindex $first 0]}]
    dict set figures $corner first $first
    dict set figures $corner last $last
    lassign [extent $srams] sram_first sram_last
    dict set figures $corner sram_first [lindex $sram_first 0]
    dict set figures $corner sram_last [lindex $sram_last 0]
    lassign [extent [concat $flops $srams]] all_first all_last
    dict set figures $corner skew_all [expr {[lindex $all_last 0] - [lindex $all_first 0]}]
    foreach level [concat spine $slices] {
        set own [lsearch -all -inline -index 1 -exact $flops $level]
        if {![llength $own]} {
            lappend failures "$corner: no registers in $level"
            continue
        }
        dict set figures $corner mean,$level [mean [lmap entry $own {lindex $entry 0}]]
        if {$level eq "spine"} continue
        set tap [dict get $taps $level]
        if {$tap eq "none"} {
            lappend failures "$corner: no arrival at the tap of $level"
            continue
        }
        dict set figures $corner tap,$level $tap
        dict set figures $corner own,$level [expr {[lindex [lindex [extent $own] 1] 0] - $tap}]
    }
    set known [lmap slice $slices {expr {[dict exists $figures $corner tap,$slice] ? [dict get $figures $corner tap,$slice] : [continue]}}]
    if {[llength $known] == [llength $slices]} {
        dict set figures $corner taps [expr {[tcl::mathfunc::max {*}$known] - [tcl::mathfunc::min {*}$known]}]
    }
}

# TABLE
set rows {
    insertion      "insertion, flops and latches" insertion
    skew           "skew, flops and latches"      skew
    skew_all       "skew with SRAM clock pins"    -
    sram_first     "SRAM clock pins, earliest"    -
    sram_last      "SRAM clock pins, latest"      -
    mean,spine     "mean arrival, spine"          -
}
foreach slice $slices {
    lappend rows mean,$slice "mean arrival, $slice" -
}
foreach slice $slices {
    lappend rows tap,$slice "tap arrival, $slice" -
}
lappend rows taps "tap spread" taps
foreach slice $slices {
    lappend rows own,$slice "$slice tree, tap to latest" -
}

set lines [list "clock report of cae_top, func mode ($origin)" \
    "arrivals: late rise arrival at each clock pin (arrival_max_rise, late derate 1.05), from the clk port, in ps" \
    "judged: flops and latches (DFF*, SDF*, DLL*, DHL*); SRAM clock pins are listed apart" ""]
lappend lines [format "%-32s %10s %10s %8s  %s" figure {*}$corners limit result]
foreach {key label limit_key} $rows {
    set row [list $label]
    set result ""
    foreach corner $corners {
        if {![dict exists $figures $corner $key]} {
            lappend row -
            if {$limit_key ne "-"} {
                lappend failures "$corner: $label cannot be computed"
                set result FAIL
            }
            continue
        }
        set value [dict get $figures $corner $key]
        lappend row [format %.1f $value]
        if {$limit_key eq "-"} continue
        if {$value > [dict get $limits $limit_key]} {
            lappend failures [format "%s: %s %.1f ps > %s ps" $corner $label $value [dict get $limits $limit_key]]
            set result FAIL
        } elseif {$result eq ""} {
            set result PASS
        }
    }
    set limit -
    if {$limit_key ne "-"} {
        set limit [dict get $limits $limit_key]
    } else {
        set result -
    }
    lappend lines [format "%-32s %10s %10s %8s  %s" {*}$row $limit $result]
}
lappend lines ""
foreach corner $corners {
    lappend lines "$corner: [dict get $counts $corner]"
    if {[dict exists $figures $corner last]} {
        lassign [dict get $figures $corner first] time level name cell
        lappend lines [format "  earliest %.1f ps at %s (%s)" $time $name $cell]
        lassign [dict get $figures $corner last] time level name cell
        lappend lines [format "  latest %.1f ps at %s (%s)" $time $name $cell]
    }
}
lappend lines "" {*}$tap_lines
lappend lines "" [expr {[llength $failures] ? "CLOCK REPORT FAILED: [join $failures {; }]" : "CLOCK REPORT PASSED"}]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
