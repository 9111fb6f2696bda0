namespace eval flat {}

# PORT REFERENCE
# Sign-off times the top with the slices as macros, so its port budgets count from the mean clock arrival of the
# spine's own flops and latches. Flat, the slices' registers would join that mean and one of them could become
# the reference pin. at_mean_arrival is therefore replaced, right after the SDC has sourced the helper, by one
# that measures the spine's registers alone in the same way: the midpoint of the early and late latency at the
# edge that makes each register take its data, averaged, and the register nearest that mean at the rising edge.
proc flat::latency {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "flat port reference: [get_full_name $pin] has no $edge arrival"
    }
    expr {($early + $late) / 2 - ($edge eq "fall" ? $::flat::period / 2 : 0)}
}

proc flat::active_edge {cell} {
    set master [get_property $cell ref_name]
    if {[regexp {^(DFFH|SDFH|DHL)} $master]} {
        return rise
    }
    if {[regexp {^(DFFL|SDFL|DLL)} $master]} {
        return fall
    }
    error "flat port reference: no active clock edge known for [get_full_name $cell] ($master)"
}

proc flat::reference {clock} {
    if {!$::clock_tree_built} {
        set ::flat::reference [dict create kind edge]
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    set ::flat::period [get_property [get_clocks $clock] period]

    set spine {}
    set total 0.0
    set count 0
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[lsearch -exact [lmap slice $::slices {string match $slice/* $name}] 1] >= 0} continue
        set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
        if {[llength $pin] != 1} {
            error "flat port reference: $name has [llength $pin] clock pins"
        }
        set total [expr {$total + [flat::latency $pin [flat::active_edge $cell]]}]
        incr count
        lappend spine [list [get_full_name $pin] [flat::latency $pin rise] $pin]
    }
    if {!$count} {
        error "flat port reference: the spine has no registers"
    }
    set mean [expr {$total / $count}]

    set ranked [lmap entry $spine {list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] - name latency pin
    set ::flat::reference [dict create kind pin count $count mean $mean name $name latency $latency \
        early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]]
    list -clock $clock -reference_pin $pin
}

proc flat::take_over {command code result op} {
    if {[file normalize [lindex $command end]] eq "/opt/signoff/sdc.tcl"} {
        proc ::at_mean_arrival {clock} {
            flat::reference $clock
        }
    }
}
trace add execution source leave flat::take_over

# TIGHTENED BUDGETS
# FLAT_PORT_TIGHTEN adds its figure to every -max port delay while the SDC is read, to see the check fail on a
# budget that the layout does not meet. The hold budgets stay as they are.
set flat::tighten $::env(FLAT_PORT_TIGHTEN)
if {![string is double -strict $flat::tighten]} {
    error "FLAT_PORT_TIGHTEN must be a number of ps, not '$flat::tighten'"
}

proc flat::tightened {command args} {
    set words {}
    set valued 0
    set done 0
    foreach word $args {
        if {$valued} {
            set valued 0
        } elseif {$word in {-clock -reference_pin}} {
            set valued 1
        } elseif {!$done && "-max" in $args && [string is double -strict $word]} {
            set word [expr {$word + $::flat::tighten}]
            set done 1
        }
        lappend words $word
    }
    uplevel 1 [list flat::sdc_$command {*}$words]
}

if {$flat::tighten != 0} {
    foreach command {set_input_delay set_output_delay} {
        rename ::$command flat::sdc_$command
        proc ::$command {args} "flat::tightened $command {*}\$args"
    }
}

# Called once the SDC is in.
proc flat::release {} {
    trace remove execution source leave flat::take_over
    if {$::flat::tighten != 0} {
        foreach command {set_input_delay set_output_delay} {
            rename ::$command {}
            rename flat::sdc_$command ::$command
        }
    }
    if {![info exists ::flat::reference]} {
        error "flat port reference: the SDC took no port reference from at_mean_arrival"
    }
}
