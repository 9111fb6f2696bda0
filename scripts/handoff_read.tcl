# The layout tool's interpreter is given the system's Tcl folders, where the JSON package lies.
if {[info exists ::env(HANDOFF_TCLLIB)]} {
    lappend ::auto_path {*}$::env(HANDOFF_TCLLIB)
}
package require json

# Every input must be there and must read; a failed read ends the session with an error.
proc need {path} {
    if {![file isfile $path]} {
        error "handoff read: $path is missing"
    }
    return $path
}

proc figure {name value} {
    puts $::figures "$name $value"
}

# The module's ports as {direction range name}, from the declarations at the head of the netlist.
proc netlist_ports {path module} {
    set handle [open [need $path]]
    set inside 0
    set ports {}
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            set inside [string match "module $module *" $line]
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[regexp {^\s*(wire|endmodule|\S+\s+\S+\s+\()} $line]} {
            break
        }
    }
    close $handle
    if {![llength $ports]} {
        error "handoff read: no ports of module $module in $path"
    }
    return $ports
}

# {arrival required slack} of the worst path through a port, in ps; required counts at the port itself.
proc port_timing {port side} {
    set direction [get_property [get_ports $port] direction]
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set text [with_output_to_variable report [list report_checks $where [get_ports $port] -path_delay $side -format json]]
    set paths [dict get [json::json2dict $report] checks]
    if {![llength $paths]} {
        error "handoff read: no $side path through $port"
    }
    set path [lindex $paths 0]
    set slack [expr {[dict get $path slack] * 1e12}]
    if {$direction eq "input"} {
        set points [lmap point [dict get $path source_path] { expr {[dict get $point pin] eq $port ? $point : [continue]} }]
        set arrival [expr {[dict get [lindex $points 0] arrival] * 1e12}]
    } else {
        set arrival [expr {[dict get $path data_arrival_time] * 1e12}]
    }
    set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    return [list $arrival $required $slack]
}

set step $::env(HANDOFF_STEP)
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
set ::figures [open [file join $::env(HANDOFF_READ_DIR) $::env(HANDOFF_RUN).txt] w]
set compared [expr {[info exists ::env(HANDOFF_PORTS)] ? $::env(HANDOFF_PORTS) : {}}]

# LAYOUT VIEWS
foreach lef $::env(HANDOFF_LEFS) {
    read_lef [need $lef]
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty [need $lib]
}

if {$step eq "design"} {
    # DESIGN WITH ITS HAND-OFF SDC
    read_verilog [need $folder/$level.logical.v]
    link_design $level
    read_spef [need $folder/$level.spef]
    read_sdc [need $folder/$level.$::env(HANDOFF_MODE).sdc]
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1
    figure setup_ps [format %.1f [worst_slack -max]]
    figure hold_ps [format %.1f [worst_slack -min]]
    foreach port $compared {
        foreach side {max min} {
            lassign [port_timing $port $side] arrival required slack
            figure "port $port $side [get_property [get_ports $port] direction]" [format "%.1f %.1f %.1f" $arrival $required $slack]
        }
    }
} elseif {$step eq "model"} {
    # LIBERTY VIEW AS A MACRO
    # The shell holds one instance of the view with every pin on a port of its own, so the view's arcs run from
    # port to port. The ports get the driver and load of the hand-off SDC, and the clock tree in the view counts
    # only with a propagated clock. The view's delay arcs are written without the derate, so the shell takes
    # the derate of the SDC, as the top's SDC gives it to the slices.
    set ports [netlist_ports $folder/$level.logical.v $level]
    set shell [file join $::env(HANDOFF_READ_DIR) $::env(HANDOFF_RUN).v]
    set out [open $shell w]
    puts $out "module ${level}_shell ([join [lmap port $ports { lindex $port 2 }] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $out "  $direction $range $name;"
    }
    puts $out "  $level u_$level ([join [lmap port $ports { set name [lindex $port 2]; string cat .$name ( $name ) }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $shell
    link_design ${level}_shell

    set lef_master [[ord::get_db] findMaster $level]
    if {$lef_master eq "NULL"} {
        error "handoff read: the LEF has no macro $level"
    }
    set lef_pins [lsort [lmap mterm [$lef_master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]} }]]
    set buses [lmap port $ports { expr {[lindex $port 1] eq "" ? [continue] : [lindex $port 2]} }]
    set lib_pins [lsort [lmap pin [get_lib_pins */$level/*] {
        set name [get_property $pin name]
        expr {$name in $buses ? [continue] : $name}
    }]]
    set net_pins {}
    foreach port $ports {
        lassign $port direction range name
        if {$range eq ""} {
            lappend net_pins $name
        } else {
            scan $range {[%d:%d]} high low
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend net_pins "$name\[$bit\]"
            }
        }
    }
    set net_pins [lsort $net_pins]
    if {$lef_pins ne $net_pins || $lib_pins ne $net_pins} {
        error "handoff read: LEF, Liberty and netlist pins of $level differ ([llength $lef_pins], [llength $lib_pins], [llength $net_pins])"
    }
    figure pins [llength $net_pins]
    figure lef_size_um [format "%.3f x %.3f" [expr {[$lef_master getWidth] / 1000.0}] [expr {[$lef_master getHeight] / 1000.0}]]

    create_clock -name clk -period $::env(HANDOFF_PERIOD) [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_clock_uncertainty -setup 30 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
    set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_input_delay 0 -clock clk $inputs
    set_output_delay 0 -clock clk [all_outputs]
    set_load 10 [all_outputs]
    set_case_analysis 0 [get_ports scan_en]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    foreach port $compared {
        foreach side {max min} {
            lassign [port_timing $port $side] arrival required slack
            figure "port $port $side [get_property [get_ports $port] direction]" [format "%.1f %.1f %.1f" $arrival $required $slack]
        }
    }
} else {
    error "handoff read: unknown step $step"
}

close $::figures
