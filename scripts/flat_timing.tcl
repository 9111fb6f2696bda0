source scripts/flat_ports.tcl
source scripts/flat_load.tcl
flat::release

set lines {}
proc say {args} {
    lappend ::lines [join $args]
}

# CLOCK GATES
set spine_gates {}
foreach slice $slices {
    set slice_gates($slice) {}
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $cell]
    set level spine
    foreach slice $slices {
        if {[string match $slice/* $name]} {
            set level $slice
            break
        }
    }
    if {$level eq "spine"} {
        lappend spine_gates $cell
    } else {
        lappend slice_gates($level) $cell
    }
}
set gates [concat $spine_gates {*}[lmap slice $slices {set slice_gates($slice)}]]

# HEADER
say "flat timing of cae_top, mode $mode, corner $corner"
say "top netlist: $::env(FLAT_TOP_NETLIST)"
say "top parasitics: $::env(FLAT_TOP_SPEF) ($::env(FLAT_TOP_ORIGIN))"
say "slice netlist: $::env(FLAT_SLICE_NETLIST)"
say "slice parasitics: $::env(FLAT_SLICE_SPEF), once for each of $slices"
if {$clocks eq "propagated"} {
    say "clocks: propagated"
} else {
    say "clocks: ideal, because the top has no clock tree yet (the slices' own trees are not counted either)"
}
say "registers: spine [llength $spine_registers], [join [lmap slice $slices {format {%s %d} $slice [llength $slice_registers($slice)]}] {, }]"
say "clock gates: spine [llength $spine_gates], [join [lmap slice $slices {format {%s %d} $slice [llength $slice_gates($slice)]}] {, }]"

# ANNOTATION
# A driver whose net has no load carries no parasitics in any SPEF (unused adder and SRAM outputs, tied
# ports), so only drivers with a load count against the limit.
proc load_count {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        return -1
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kind ""
set counts [dict create unannotated 0 partial 0 dangling 0]
set missing {}
foreach line [split $annotation \n] {
    if {[regexp {^Found [0-9]+ unannotated} $line]} {
        set kind unannotated
    } elseif {[regexp {^Found [0-9]+ partially} $line]} {
        set kind partial
    } elseif {$kind ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        if {[load_count $name] == 0} {
            dict incr counts dangling
        } else {
            dict incr counts $kind
            lappend missing "$kind $name"
        }
    }
}
set limit $::env(FLAT_UNANNOTATED_LIMIT)
set without [expr {[dict get $counts unannotated] + [dict get $counts partial]}]
say ""
say "ANNOTATION"
say "drivers with loads and no parasitics: [dict get $counts unannotated], in part only: [dict get $counts partial] (limit $limit together)"
say "drivers without loads, not counted: [dict get $counts dangling]"
foreach entry [lrange $missing 0 19] {
    say "  $entry"
}
say "annotation: [expr {$without <= $limit ? "PASS" : "FAIL"}]"

# PORT REFERENCE
say ""
say "PORT REFERENCE"
if {[dict get $flat::reference kind] eq "pin"} {
    dict with flat::reference {
        say "spine registers measured: $count"
        say [format "spine mean arrival: %.1f ps" $mean]
        say [format "reference pin: %s, %.1f ps (early %.1f, late %.1f)" $name $latency $early $late]
    }
    set total 0.0
    set count 0
    foreach cell [all_registers -cells] {
        if {[regexp {^fake(ram|regfile)} [get_property $cell ref_name]]} continue
        set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
        set total [expr {$total + [flat::latency $pin [flat::active_edge $cell]]}]
        incr count
    }
    say [format "mean arrival over the flops and latches of both levels: %.1f ps (%d), not used" [expr {$total / $count}] $count]
} else {
    say "reference: the clock edge, because the clocks are ideal"
}
say [format "port budgets tightened by: %.1f ps" $flat::tighten]

# PATH CLASSES
# One worst path a class; a dash stands for a class without a path. Input-to-output paths count in both port
# classes. The SDC cuts hold from rst_n, which the reset row shows as cut once its setup path is found.
proc worst {side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    list [ps [$path slack]] [get_full_name [[$path startpoint] pin]] [get_full_name [$path pin]]
}
set reset_port [get_ports rst_n]
set sync_pin [get_pins {u_reset.u_sync.stage_1*/D}]
if {[llength $sync_pin] != 1} {
    error "flat timing: the reset synchronizer's first stage is not found"
}
set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] eq "rst_n" ? [continue] : $port}}]
set classes [list \
    "register to register"        [list -from [all_registers] -to [all_registers]] \
    "register to clock gate"      [list -from [all_registers] -to $gates] \
    "input ports"                 [list -from $inputs] \
    "output ports"                [list -to [all_outputs]] \
    "reset into its synchronizer" [list -from $reset_port -to $sync_pin]]
set ends {}
set worst_setup {}
set worst_hold {}
say ""
say "PATH CLASSES (worst slack, ps)"
say [format "%-30s %10s %10s" class setup hold]
foreach {label selection} $classes {
    set row [list $label]
    foreach side {max min} check {setup hold} {
        set found [worst $side {*}$selection]
        if {![llength $found]} {
            lappend row [expr {$check eq "hold" && $label eq "reset into its synchronizer" && [lindex $row 1] ne "-" ? "cut" : "-"}]
            continue
        }
        lassign $found slack start end
        lappend row $slack
        lappend worst_$check $slack
        lappend ends [list $label $check {} $slack $start $end $side $selection]
    }
    say [format "%-30s %10s %10s" {*}$row]
}

# BOUNDARY
# Paths between the spine's registers and each slice's registers and clock gates, both ways, beside those from
# the other slices through the spine and those inside the slice. Ports are left to the port classes.
set boundary {
    "spine to slice"        spine_in
    "slice to spine"        spine_out
    "other slices to slice" across
    "inside slice"          inside
}
foreach slice $slices {
    set others($slice) [concat {*}[lmap other $slices {expr {$other eq $slice ? [continue] : $slice_registers($other)}}]]
}
set spine_ends [concat $spine_registers $spine_gates]
say ""
say "BOUNDARY (worst slack, ps)"
say [format "%-30s %11s %11s %11s %11s" class {*}$slices]
foreach {label class} $boundary {
    foreach side {max min} check {setup hold} {
        set row [list "$label, $check"]
        foreach slice $slices {
            set own [concat $slice_registers($slice) $slice_gates($slice)]
            switch $class {
                spine_in  { set selection [list -from $spine_registers -to $own] }
                spine_out { set selection [list -from $slice_registers($slice) -to $spine_ends] }
                across    { set selection [list -from $others($slice) -to $own] }
                inside    { set selection [list -from $slice_registers($slice) -to $own] }
            }
            set found [worst $side {*}$selection]
            if {![llength $found]} {
                lappend row -
                continue
            }
            lassign $found slack start end
            lappend row $slack
            lappend ends [list $label $check $slice $slack $start $end $side $selection]
        }
        say [format "%-30s %11s %11s %11s %11s" {*}$row]
    }
}

say ""
say "WORST PATH OF EACH CLASS"
foreach entry $ends {
    lassign $entry label check slice slack start end
    say "[join [concat [list $label $check] $slice] {, }]: $slack ps, $start -> $end"
}

# COVERAGE
# The worst path into every endpoint must fall into one of the classes above, and the worst of the classes
# must be the worst of the run; otherwise a kind of path goes unjudged.
foreach cell [concat [all_registers -cells] $gates] {
    set sequential([get_full_name $cell]) 1
}
proc class_of {path} {
    set start [[$path startpoint] pin]
    set end [$path pin]
    set end_name [get_full_name $end]
    if {[get_property $start is_port]} {
        set start_kind [expr {[get_full_name $start] eq "rst_n" ? "reset" : "input"}]
    } elseif {[info exists ::sequential([get_full_name [get_property $start instance]])]} {
        set start_kind register
    } else {
        return ""
    }
    if {$start_kind eq "reset"} {
        return [expr {$end_name eq [get_full_name $::sync_pin] ? "reset" : ""}]
    }
    if {[get_property $end is_port]} {
        return output
    }
    if {![info exists ::sequential([get_full_name [get_property $end instance]])]} {
        return ""
    }
    return $start_kind
}
say ""
say "COVERAGE"
set outside {}
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    set stray 0
    set failing 0
    set total 0.0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        if {[class_of $path] eq ""} {
            incr stray
            lappend outside "$check [get_full_name [[$path startpoint] pin]] -> [get_full_name [$path pin]]"
        }
    }
    set worst_all [expr {[llength $paths] ? [ps [[lindex $paths 0] slack]] : "-"}]
    say [format "endpoints, %s: %d timed, %d failing, %d outside the classes, worst %s ps, TNS %.1f ps" \
        $check [llength $paths] $failing $stray $worst_all $total]
}
foreach entry [lrange $outside 0 9] {
    say "  outside: $entry"
}
set worst_classes [lmap check {setup hold} {
    set values [set worst_$check]
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}
}]
say "worst of the classes: setup [lindex $worst_classes 0] ps, hold [lindex $worst_classes 1] ps"

set out [open $::env(FLAT_REPORT) w]
puts $out [join $lines \n]
close $out

# WORST PATHS
set out [open [file rootname $::env(FLAT_REPORT)].paths w]
foreach entry $ends {
    lassign $entry label check slice slack start end side selection
    with_output_to_variable text {report_checks {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack -digits 1}
    puts $out "[join [concat [list $label $check] $slice] {, }]"
    puts $out [string trim $text]
    puts $out ""
}
close $out
puts "worst setup [lindex $worst_classes 0] ps, hold [lindex $worst_classes 1] ps, unannotated $without"
