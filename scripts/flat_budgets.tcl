source scripts/flat_ports.tcl
source scripts/flat_load.tcl
flat::release
source constraints/grade.tcl

# PORT GROUPS
# Each group of slice pins with its budget in constraints/grade.tcl and its direction.
set groups {
    lane_in       in  {cpl_fl_valid cpl_fl_data[*] cpl_nw_valid cpl_nw_data[*]}
    lane_out      out {cpl_fl_ready cpl_nw_ready}
    cfg_in        in  {cfg_slice[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}
    cfg_out       out {cfg_done cfg_error cfg_rdata[*]}
    ts_in         in  {ts_value[*]}
    rst_in        in  {rst_n}
    post_out      out {post_valid post_addr[*] post_data[*] post_mask[*] post_urgent post_irq post_vector[*]}
    post_ready_in in  {post_ready}
    idle_out      out {idle}
}

# SLICE REFERENCE
# The slice's budgets count from the mean clock arrival at its own flops and latches, measured as
# flat::latency does for the spine.
set period [get_property [get_clocks clk] period]
proc slice_reference {slice} {
    set total 0.0
    set count 0
    foreach cell $::slice_registers($slice) {
        if {[string match fake* [get_property $cell ref_name]]} continue
        set edge [flat::active_edge $cell]
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            set total [expr {$total + [flat::latency $pin $edge]}]
            incr count
        }
    }
    expr {$total / $count}
}

# MEASURE
# For an input pin, the outside delay is its latest arrival less the slice's reference. For an output pin it
# is what the path leaves after the pin: the reference plus the period, less the setup uncertainty and the
# pin's required time. The spine's slack is the budget less that delay, and the slice's is the rest of the
# flat slack through the pin.
set uncertainty 30.0
set out [open $::env(FLAT_BUDGETS_REPORT) w]
puts $out "slice port budgets against flat timing, mode $mode, corner $corner, period [format %.0f $period] ps, grade '$grade'"
puts $out [format "%-14s %-11s %-26s %7s %8s %8s %8s %8s" group slice pin budget outside flat spine slice]
foreach {group direction patterns} $groups {
    set worst {}
    foreach slice $slices {
        set reference [slice_reference $slice]
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $slice/$pattern] {
                set slack [get_property $pin slack_max]
                if {![string is double -strict $slack] || $slack > 1e6} continue
                set arrival [get_property $pin arrival_max_rise]
                set fall [get_property $pin arrival_max_fall]
                if {$fall > $arrival} {set arrival $fall}
                if {$direction eq "in"} {
                    set outside [expr {$arrival - $reference}]
                } else {
                    set outside [expr {$reference + $period - $uncertainty - ($arrival + $slack)}]
                }
                if {$worst eq "" || $slack < [lindex $worst 3]} {
                    set worst [list $slice [get_full_name $pin] $outside $slack]
                }
            }
        }
    }
    if {$worst eq ""} {
        error "flat budgets: no timed pin in group $group"
    }
    lassign $worst slice pin outside slack
    set budget $slice_budget($group)
    set spine [expr {$budget - $outside}]
    puts $out [format "%-14s %-11s %-26s %7.0f %8.1f %8.1f %8.1f %8.1f" $group $slice [string range $pin [string length $slice/] end] \
        $budget $outside $slack $spine [expr {$slack - $spine}]]
}
close $out
