set summary [lindex $argv 0]  ;# then the report of each mode and corner

set slices {u_slice_sw u_slice_nw u_slice_se u_slice_ne}
set classes {
    "register to register"
    "register to clock gate"
    "input ports"
    "output ports"
    "reset into its synchronizer"
}
set boundary {}
foreach label {"spine to slice" "slice to spine" "other slices to slice" "inside slice"} {
    lappend boundary "$label, setup" "$label, hold"
}
set value {(-?[0-9]+\.[0-9]|-|cut)}
set number {(-?[0-9]+\.[0-9])}

# REPORT GRAMMAR
# Every line of a report must match one pattern of its section; a section header switches the section.
set grammar [dict create \
    header [list \
        "^flat timing of cae_top, mode (\\S+), corner (\\S+)$" run \
        "^top netlist: \\S+$" {} \
        "^top parasitics: \\S+ \\(.+\\)$" {} \
        "^slice netlist: \\S+$" {} \
        "^slice parasitics: \\S+, once for each of [join $slices { }]$" {} \
        "^clocks: (propagated|ideal, .+)$" clocks \
        "^registers: spine \[0-9\]+(, \\S+ \[0-9\]+){4}$" {} \
        "^clock gates: spine \[0-9\]+(, \\S+ \[0-9\]+){4}$" {} \
    ] \
    ANNOTATION [list \
        "^drivers with loads and no parasitics: (\[0-9\]+), in part only: (\[0-9\]+) \\(limit (\[0-9\]+) together\\)$" annotation \
        "^drivers without loads, not counted: \[0-9\]+$" {} \
        "^  (unannotated|partial) \\S+$" {} \
        "^annotation: (PASS|FAIL)$" {} \
    ] \
    "PORT REFERENCE" [list \
        "^spine registers measured: (\[0-9\]+)$" measured \
        "^spine mean arrival: $number ps$" mean \
        "^reference pin: (\\S+), $number ps \\(early $number, late $number\\)$" reference \
        "^mean arrival over the flops and latches of both levels: $number ps \\(\[0-9\]+\\), not used$" {} \
        "^reference: the clock edge, because the clocks are ideal$" edge \
        "^port budgets tightened by: $number ps$" tighten \
    ] \
    "PATH CLASSES (worst slack, ps)" [list \
        "^class +setup +hold$" {} \
        "^([join $classes |]) +$value +$value$" class \
    ] \
    "BOUNDARY (worst slack, ps)" [list \
        "^class +[join $slices { +}]$" {} \
        "^([join $boundary |]) +$value +$value +$value +$value$" boundary \
    ] \
    "WORST PATH OF EACH CLASS" [list \
        "^(\[a-z \]+), (setup|hold)(, u_slice_\[a-z\]+)?: $number ps, \\S+ -> \\S+$" {} \
    ] \
    COVERAGE [list \
        "^endpoints, (setup|hold): (\[0-9\]+) timed, (\[0-9\]+) failing, (\[0-9\]+) outside the classes, worst $value ps, TNS $number ps$" coverage \
        "^  outside: (setup|hold) \\S+ -> \\S+$" {} \
        "^worst of the classes: setup $value ps, hold $value ps$" classes_worst \
    ]]

# $(judge RUN WHAT VALUE) records a failure for a negative or missing slack.
proc judge {run what value {allowed {}}} {
    if {$value in $allowed} {
        return PASS
    }
    if {![string is double -strict $value]} {
        lappend ::failures "$run: $what has no path"
        return FAIL
    }
    if {$value < 0} {
        lappend ::failures "$run: $what $value ps"
        return FAIL
    }
    return PASS
}

set failures {}
set out {}
foreach file [lrange $argv 1 end] {
    set name [file tail $file]
    if {![file exists $file]} {
        lappend failures "$name is missing"
        continue
    }
    set channel [open $file]
    set text [read -nonewline $channel]
    close $channel

    # PARSE
    set section header
    set seen [dict create header 0]
    set found [dict create]
    set count 0
    foreach line [split $text \n] {
        incr count
        if {$line eq ""} continue
        if {[dict exists $grammar $line]} {
            set section $line
            dict incr seen $section
            continue
        }
        set matched 0
        foreach {pattern key} [dict get $grammar $section] {
            set groups [regexp -inline -- $pattern $line]
            if {![llength $groups]} continue
            set matched 1
            if {$key eq "class" || $key eq "boundary" || $key eq "coverage"} {
                dict set found $key [lindex $groups 1] [lrange $groups 2 end]
            } elseif {$key ne ""} {
                dict set found $key [lrange $groups 1 end]
            }
            break
        }
        if {!$matched} {
            lappend failures "$name, line $count ($section): not understood: $line"
        }
    }

    # COMPLETENESS
    set complete 1
    foreach section [dict keys $grammar] {
        if {![dict exists $seen $section]} {
            lappend failures "$name: no section $section"
            set complete 0
        }
    }
    set required [list run clocks annotation tighten classes_worst]
    if {[dict exists $found clocks] && [lindex [dict get $found clocks] 0] eq "propagated"} {
        lappend required measured mean reference
    } else {
        lappend required edge
    }
    foreach key $required {
        if {![dict exists $found $key]} {
            lappend failures "$name: no $key line"
            set complete 0
        }
    }
    foreach {key labels} [list class $classes boundary $boundary coverage {setup hold}] {
        foreach label $labels {
            if {![dict exists $found $key $label]} {
                lappend failures "$name: no row '$label'"
                set complete 0
            }
        }
    }
    if {!$complete} continue

    # JUDGEMENT
    lassign [dict get $found run] mode corner
    set run "$mode $corner"
    lappend out "" "$run" [format "%-30s %10s %10s  %s" class setup hold result]
    foreach label $classes {
        lassign [dict get $found class $label] setup hold
        set allowed [expr {$label eq "reset into its synchronizer" ? "cut" : ""}]
        set results [list [judge $run "$label, setup" $setup] [judge $run "$label, hold" $hold $allowed]]
        lappend out [format "%-30s %10s %10s  %s" $label $setup $hold [expr {"FAIL" in $results ? "FAIL" : "PASS"}]]
    }
    lappend out "" [format "%-30s %11s %11s %11s %11s  %s" boundary {*}$slices result]
    foreach label $boundary {
        set values [dict get $found boundary $label]
        set results [lmap slice $slices slack $values {judge $run "$label, $slice" $slack}]
        lappend out [format "%-30s %11s %11s %11s %11s  %s" $label {*}$values [expr {"FAIL" in $results ? "FAIL" : "PASS"}]]
    }

    lassign [dict get $found annotation] unannotated partial limit
    set result [expr {$unannotated + $partial <= $limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        lappend failures "$run: [expr {$unannotated + $partial}] drivers with loads lack parasitics (limit $limit)"
    }
    lappend out "" "annotation: $unannotated without parasitics, $partial in part (limit $limit): $result"

    if {[dict exists $found reference]} {
        lassign [dict get $found mean] mean
        lassign [dict get $found reference] pin latency
        if {[regexp {^u_slice_} $pin]} {
            lappend failures "$run: the port reference $pin is a slice register"
        }
        lappend out "port reference: spine mean $mean ps over [dict get $found measured] registers, pin $pin at $latency ps"
    } else {
        lappend out "port reference: the clock edge (ideal clocks)"
    }
    lassign [dict get $found tighten] tighten
    if {$tighten != 0} {
        lappend out "port budgets tightened by $tighten ps"
    }

    lassign [dict get $found classes_worst] worst_setup worst_hold
    foreach check {setup hold} worst_class [list $worst_setup $worst_hold] {
        lassign [dict get $found coverage $check] timed failing stray worst_all tns
        if {$stray > 0} {
            lappend failures "$run: $stray $check endpoints have their worst path outside the classes"
        }
        if {$worst_all ne $worst_class} {
            lappend failures "$run: worst $check slack $worst_all ps of all paths, $worst_class ps of the classes"
        }
        judge $run "worst $check of all paths" $worst_all
        lappend out "$check: $timed endpoints, $failing failing, $stray outside the classes, worst $worst_all ps, TNS $tns ps"
    }
}

set verdict [expr {[llength $failures] ? "FLAT TIMING FAILED: [join $failures {; }]" : "FLAT TIMING PASSED"}]
set lines [concat [list "flat timing of cae_top: every path class judged, worst slack in ps"] $out [list "" $verdict]]
set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
