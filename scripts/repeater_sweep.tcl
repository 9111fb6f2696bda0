# LIBRARIES
foreach lef $::env(SWEEP_LEFS) {
    read_lef $lef
}
foreach lib $::env(SWEEP_LIBS) {
    read_liberty $lib
}

# One layer a session: the estimate keeps the via stack of the first layer that a session estimates with, which
# moved a later layer's figure by up to 1.4%.
set layers [list $::env(SWEEP_LAYER)]
set buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
set inverters {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set flavours {RVT R LVT L SLVT SL}
set spacings {}
for {set d 20} {$d <= 400} {incr d 5} {
    lappend spacings $d
}

# Each chain has this many stages and is timed between the inputs of the first and last measured stage, where
# the slew has settled. The span is even, so an inverter chain counts every rise and fall alike.
set stages 16
set first 5
set last 13

# CHAINS
set chains {}
foreach {flavour suffix} $flavours {
    foreach cell [concat $buffers $inverters] {
        set master ${cell}_ASAP7_75t_$suffix
        if {[get_lib_cells -quiet */$master] eq ""} {
            error "repeater sweep: $master is in none of the libraries"
        }
        lappend chains [list [llength $chains] $cell $flavour $master]
    }
}

file mkdir $::env(SWEEP_DIR)
set netlist $::env(SWEEP_DIR)/repeater_chains.v
set out [open $netlist w]
set ports {}
foreach chain $chains {
    lassign $chain index
    lappend ports c${index}_in c${index}_out
}
puts $out "module repeater_chains ([join $ports {, }]);"
foreach chain $chains {
    lassign $chain index cell flavour master
    puts $out "  input c${index}_in;"
    puts $out "  output c${index}_out;"
    for {set k 1} {$k < $stages} {incr k} {
        puts $out "  wire c${index}_n$k;"
    }
    for {set k 1} {$k <= $stages} {incr k} {
        set in [expr {$k == 1 ? "c${index}_in" : "c${index}_n[expr {$k - 1}]"}]
        set to [expr {$k == $stages ? "c${index}_out" : "c${index}_n$k"}]
        puts $out "  $master c${index}_s$k (.A($in), .Y($to));"
    }
}
puts $out "endmodule"
close $out
read_verilog $netlist
link_design repeater_chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set row_pitch 2.16

# CONSTRAINTS
# The slow corner with sign-off's late derate on cells and wires.
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition 20 [all_inputs]
set_load 1 [all_outputs]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
source $::env(PLATFORM_DIR)/setRC.tcl

# PLACEMENT
# Stage k of a chain stands at k times the spacing, its ports one spacing before the first stage and after
# the last, so every net of the chain is one spacing long.
proc place_port {name layer x y} {
    set bterm [$::block findBTerm $name]
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    set half 10
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $pin setPlacementStatus PLACED
}

proc place_chains {spacing} {
    set width [expr {round(($::stages + 2) * $spacing * $::dbu)}]
    set height [expr {round(([llength $::chains] + 1) * $::row_pitch * $::dbu)}]
    $::block setDieArea [odb::new_Rect 0 0 $width $height]
    set layer [$::tech findLayer M4]
    foreach chain $::chains {
        lassign $chain index
        set y [expr {round(($index + 0.5) * $::row_pitch * $::dbu)}]
        for {set k 1} {$k <= $::stages} {incr k} {
            set inst [$::block findInst c${index}_s$k]
            $inst setLocation [expr {round($k * $spacing * $::dbu)}] $y
            $inst setPlacementStatus PLACED
        }
        place_port c${index}_in $layer 0 $y
        place_port c${index}_out $layer [expr {round(($::stages + 1) * $spacing * $::dbu)}] $y
    }
}

# MEASUREMENT
# The delay a micron is the late arrival at the last measured stage less that at the first, over the wire
# between them, the worse of a rising and a falling input. The slew is the worst at any measured input.
proc measure {index spacing} {
    set start [get_pins c${index}_s$::first/A]
    set end [get_pins c${index}_s$::last/A]
    set rise [expr {[get_property $end arrival_max_rise] - [get_property $start arrival_max_rise]}]
    set fall [expr {[get_property $end arrival_max_fall] - [get_property $start arrival_max_fall]}]
    set length [expr {($::last - $::first) * $spacing}]
    set slew 0.0
    for {set k $::first} {$k <= $::last} {incr k} {
        set pin [get_pins c${index}_s$k/A]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    list [expr {max($rise, $fall) / $length}] $slew
}

# SWEEP
foreach layer $layers {
    set_wire_rc -signal -layer $layer
    foreach spacing $spacings {
        place_chains $spacing
        estimate_parasitics -placement
        foreach chain $chains {
            lassign $chain index
            set result($layer,$index,$spacing) [measure $index $spacing]
        }
    }
}

# LUMPED LOADS
# Stage delay at two loads and no wire, for the closed-form estimate beside the swept figures. It runs after the
# sweep, because the timer takes a load set on a net in place of the net's parasitics.
foreach chain $chains {
    lassign $chain index cell flavour master
    set pin_cap [get_property [get_lib_pins */$master/A] capacitance]
    foreach load {10 40} {
        for {set k 1} {$k < $stages} {incr k} {
            set_load [expr {$load - $pin_cap}] [get_nets c${index}_n$k]
        }
        set start [get_pins c${index}_s$first/A]
        set end [get_pins c${index}_s$last/A]
        set rise [expr {[get_property $end arrival_max_rise] - [get_property $start arrival_max_rise]}]
        set fall [expr {[get_property $end arrival_max_fall] - [get_property $start arrival_max_fall]}]
        set stage_delay($index,$load) [expr {max($rise, $fall) / ($last - $first)}]
    }
    set drive($index) [expr {($stage_delay($index,40) - $stage_delay($index,10)) / 30.0}]
    set intrinsic($index) [expr {$stage_delay($index,10) - 10 * $drive($index)}]
    set input_cap($index) $pin_cap
}

# Closed form for a distributed wire behind a stage of intrinsic delay t0, drive resistance R and input
# capacitance C: a micron takes (t0 + R(cl + C) + k rl(0.4cl + 0.7C)) / l, least at l = sqrt((t0 + RC) / 0.4krc),
# where k is the late derate on the wire; t0 and R come from the timer with the derate on the cells. The wire
# values are the estimate's own, in kohm and fF a micron.
foreach layer $layers {
    set_wire_rc -signal -layer $layer
    set wire($layer) [list [expr {[est::wire_signal_resistance [sta::cmd_corner]] * 1e-9}] \
        [expr {[est::wire_signal_capacitance [sta::cmd_corner]] * 1e9}]]
}

# REPORT
set lines {}
lappend lines "repeated wire at SS, late derate 1.05 on cells and wires, layer RC of the platform's setRC.tcl"
lappend lines [format "chain of %d stages, timed over stages %d to %d; spacings %d to %d um in steps of 5" \
    $stages $first $last [lindex $spacings 0] [lindex $spacings end]]
lappend lines ""
# The figure at one given spacing (SWEEP_AT, um) stands beside the best, for the spacing set in the flow.
set at [expr {[info exists ::env(SWEEP_AT)] ? $::env(SWEEP_AT) : ""}]
lappend lines [format "%-5s %-8s %-5s %8s %9s %9s %10s %10s %10s %9s %9s" layer cell vt "best um" "ps/um" "slew ps" \
    "ps/um 0.8x" "ps/um 1.25x" "at $at um" "form um" "form ps/um"]
set best {}
foreach layer $layers {
    lassign $wire($layer) r c
    foreach chain $chains {
        lassign $chain index cell flavour master
        set least {}
        foreach spacing $spacings {
            lassign $result($layer,$index,$spacing) per_um slew
            if {$least eq "" || $per_um < [lindex $least 1]} {
                set least [list $spacing $per_um $slew]
            }
        }
        lassign $least spacing per_um slew
        set near [lmap factor {0.8 1.25} {
            set other [expr {int(round($spacing * $factor / 5.0) * 5)}]
            expr {[info exists result($layer,$index,$other)] ? [format %.3f [lindex $result($layer,$index,$other) 0]] : "-"}
        }]
        set given [expr {[info exists result($layer,$index,$at)] ? [format %.3f [lindex $result($layer,$index,$at) 0]] : "-"}]
        set t0 $intrinsic($index)
        set rd $drive($index)
        set cin $input_cap($index)
        set form_length [expr {sqrt(($t0 + $rd * $cin) / (0.4 * 1.05 * $r * $c))}]
        set form_delay [expr {($t0 + $rd * ($c * $form_length + $cin) \
            + 1.05 * $r * $form_length * (0.4 * $c * $form_length + 0.7 * $cin)) / $form_length}]
        lappend lines [format "%-5s %-8s %-5s %8d %9.3f %9.1f %10s %10s %10s %9.0f %9.3f" $layer $cell $flavour $spacing \
            $per_um $slew {*}$near $given $form_length $form_delay]
        dict lappend best $layer [list $per_um $cell $flavour $spacing $slew]
    }
    lappend lines ""
}

lappend lines "least delay a micron by layer"
foreach layer $layers {
    set ranked [lsort -real -index 0 [dict get $best $layer]]
    lassign [lindex $ranked 0] per_um cell flavour spacing slew
    set line [format "%-5s all: %s %s at %d um, %.3f ps/um, slew %.1f ps" $layer $cell $flavour $spacing $per_um $slew]
    foreach entry $ranked {
        lassign $entry per_um cell flavour spacing slew
        if {$flavour eq "LVT" && [string match BUF* $cell]} {
            append line [format "; LVT buffer: %s at %d um, %.3f ps/um, slew %.1f ps" $cell $spacing $per_um $slew]
            break
        }
    }
    lappend lines $line
}

set out [open $::env(SWEEP_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
