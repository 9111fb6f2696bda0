# TIMING CLASSES
# Setup at the slow corner and hold at the fast one by class of path, for the window derivatives. The tags are
# split by the pins that end the path: write (wd_in, we_in, ce_in), address (addr_in) and read (paths through
# rd_out). In the window-64 wide slice the four tags whose pins face an end channel form a class of their own,
# beside the four that face the logic; the window-16 slice's two tags all face the logic. The head-pointer
# paths of the window flops are split by where they start and end.
namespace eval classes {}

proc classes::location {pin} {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm ne "NULL" && $iterm ne ""} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
        return [[$iterm getInst] getLocation]
    }
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
}

# Worst slack, endpoints below zero and endpoints of a set of paths, each endpoint counted once.
proc classes::summary {paths} {
    set worst ""
    set failing 0
    set total 0
    set seen {}
    foreach path $paths {
        set end [get_full_name [$path endpoint]]
        if {[dict exists $seen $end]} continue
        dict set seen $end 1
        set slack [sta::time_sta_ui [$path slack]]
        incr total
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst $failing $total]
}

# Setup (max) at the slow corner and hold (min) at the fast one, where the session holds both.
set ::classes::side max

proc classes::paths {args} {
    variable side
    set name [expr {$side eq "max" ? "slow" : "fast"}]
    set corner {}
    if {[llength [info commands sta::scenes]] > 0 && $name in [lmap scene [sta::scenes] { $scene name }]} {
        set corner [list -scenes $name]
    }
    find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack {*}$corner {*}$args
}

# Stage by stage: each cell and each wire with its delay, and each wire with its length from driver to load.
proc classes::detail {path out} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts $out [format "  slack %.1f ps, %s to %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    set previous ""
    set cells 0.0
    set wires 0.0
    set length 0.0
    foreach point [$path points] {
        set pin [$point pin]
        set time [sta::time_sta_ui [$point arrival]]
        set xy [classes::location $pin]
        if {$previous ne ""} {
            lassign $previous last_time last_xy last_pin
            set delay [expr {$time - $last_time}]
            set same [expr {![$pin is_top_level_port] && ![$last_pin is_top_level_port]
                && [$pin instance] eq [$last_pin instance]}]
            if {$same} {
                set kind cell
                set distance 0.0
                set cells [expr {$cells + $delay}]
            } else {
                set kind wire
                set distance [expr {(abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])) / double($dbu)}]
                set wires [expr {$wires + $delay}]
                set length [expr {$length + $distance}]
            }
            puts $out [format "    %-4s %7.1f ps %7.1f um  %-60s (%.1f, %.1f)" $kind $delay $distance \
                [get_full_name $pin] [expr {[lindex $xy 0] / double($dbu)}] [expr {[lindex $xy 1] / double($dbu)}]]
        } else {
            puts $out [format "    from %7.1f ps            %-60s (%.1f, %.1f)" $time [get_full_name $pin] \
                [expr {[lindex $xy 0] / double($dbu)}] [expr {[lindex $xy 1] / double($dbu)}]]
        }
        set previous [list $time $xy $pin]
    }
    puts $out [format "  cells %.1f ps, wires %.1f ps over %.1f um" $cells $wires $length]
}

# The tags by place: those whose pins face an end channel (the eastern tag of each end pair and column A's end
# tags), and those that face the logic (the western tag of each pair and column A's middle tags).
proc classes::tags {} {
    source flow/cae_slice/columns.tcl
    set column [::column_macros $::env(SRAM_COLUMN)]
    set pairs {}
    set channel {}
    if {[info exists ::env(SRAM_PAIRS)]} {
        set pairs [::column_macros $::env(SRAM_PAIRS)]
        set channel [list [lindex $column 0] [lindex $pairs 1] [lindex $pairs 3] [lindex $column end]]
    }
    set places {channel {} logic {}}
    foreach inst [concat $column $pairs] {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
        dict lappend places [expr {$inst in $channel ? "channel" : "logic"}] $inst
    }
    return $places
}

proc classes::tag_paths {insts kind} {
    set names [lmap inst $insts { $inst getName }]
    set pins {}
    foreach name $names {
        switch $kind {
            write   { lappend pins {*}[get_pins -quiet [list $name/wd_in* $name/we_in $name/ce_in]] }
            address { lappend pins {*}[get_pins -quiet $name/addr_in*] }
            read    { lappend pins {*}[get_pins -quiet $name/rd_out*] }
        }
    }
    if {[llength $pins] == 0} {
        return {}
    }
    if {$kind eq "read"} {
        return [classes::paths -through $pins]
    }
    return [classes::paths -to $pins]
}

# Rows of label and summary for the present side, and the worst path of the main classes.
proc classes::rows {} {
    set rows {}
    set worst_paths {}

    lappend rows [list "register to register" [classes::summary [classes::paths -from [all_registers] -to [all_registers]]]]
    lappend rows [list "input ports" [classes::summary [classes::paths -from [all_inputs]]]]
    lappend rows [list "output ports" [classes::summary [classes::paths -to [all_outputs]]]]

    set places [classes::tags]
    foreach place {channel logic} label {"tags in the end channels" "tags facing the logic"} {
        if {[llength [dict get $places $place]] == 0} continue
        foreach kind {write address read} {
            set paths [classes::tag_paths [dict get $places $place] $kind]
            lappend rows [list "$label, $kind" [classes::summary $paths]]
            if {($place eq "channel" || [llength [dict get $places channel]] == 0) && [llength $paths] > 0} {
                lappend worst_paths "$label, $kind" [lindex $paths 0]
            }
        }
    }
    foreach inst [concat [dict get $places channel] [dict get $places logic]] {
        foreach kind {write address read} {
            set paths [classes::tag_paths [list $inst] $kind]
            lappend rows [list "  [string map {\\ ""} [$inst getName]] $kind" [classes::summary $paths]]
        }
    }
    set narrow [get_cells -quiet {u_queue_state.u_regfile.u_macro u_config_store.u_sram_a.u_macro u_config_store.u_sram_b.u_macro}]
    foreach cell $narrow {
        set name [get_full_name $cell]
        lappend rows [list "$name, in" [classes::summary [classes::paths -to [get_pins -of_objects $cell -filter "direction == input"]]]]
        lappend rows [list "$name, out" [classes::summary [classes::paths -through [get_pins -of_objects $cell -filter "direction == output"]]]]
    }

    set head [get_cells -quiet u_window_bitmap.head*]
    set window [get_cells -quiet u_window_bitmap.window*]
    set head_ends [get_pins -quiet -of_objects $head -filter "direction == input"]
    set window_ends [get_pins -quiet -of_objects $window -filter "direction == input"]
    set head_paths [classes::paths -from $head]
    set advance_paths [classes::paths -to $head_ends]
    set window_paths [classes::paths -to $window_ends]
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    set gate_paths [classes::paths -from $head -to [get_pins -quiet -of_objects $gates -filter "direction == input"]]
    lappend rows [list "head pointer, from the head" [classes::summary $head_paths]]
    lappend rows [list "head pointer, advance into the head" [classes::summary $advance_paths]]
    lappend rows [list "window flops, set and shift" [classes::summary $window_paths]]
    lappend rows [list "clock gates from the head" [classes::summary $gate_paths]]
    foreach {label paths} [list "head pointer, from the head" $head_paths "head pointer, advance" $advance_paths \
        "window flops" $window_paths] {
        if {[llength $paths] > 0} {
            lappend worst_paths $label [lindex $paths 0]
        }
    }

    return [list $rows $worst_paths]
}

proc classes::report {file} {
    variable side
    set side min
    lassign [classes::rows] hold_rows
    set side max
    lassign [classes::rows] rows worst_paths

    set out [open $file w]
    puts $out [format "%-58s %9s %7s %9s %9s %7s" class "setup ps" "below 0" endpoints "hold ps" "below 0"]
    foreach row $rows hold_row $hold_rows {
        lassign $row label summary
        lassign $summary worst failing total
        lassign [lindex $hold_row 1] hold_worst hold_failing
        set shown [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
        set hold_shown [expr {$hold_worst eq "" ? "-" : [format %.1f $hold_worst]}]
        puts $out [format "%-58s %9s %7d %9d %9s %7d" $label $shown $failing $total $hold_shown $hold_failing]
    }
    foreach {label path} $worst_paths {
        puts $out "\nWorst path (setup), $label"
        classes::detail $path $out
    }
    close $out
}
