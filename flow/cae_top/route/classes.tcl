# TIMING CLASSES
# Setup at the slow corner and hold at the fast one by class of path across the top: the spine's own register
# paths, the ports, and the paths into and out of the slices' pins, each slice in its view.
namespace eval classes {}

proc classes::paths {side args} {
    set scene [expr {$side eq "max" ? "slow" : "fast"}]
    find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
        -sort_by_slack {*}$args
}

# Worst slack, endpoints below zero and endpoints of a set of paths.
proc classes::summary {paths} {
    set worst ""
    set failing 0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst $failing [llength $paths]]
}

proc classes::detail {path out} {
    puts $out [format "  slack %.1f ps, %s to %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    set previous ""
    foreach point [$path points] {
        set time [sta::time_sta_ui [$point arrival]]
        set pin [$point pin]
        set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
        puts $out [format "    %7.1f %7.1f  %-56s %s" [expr {$previous eq "" ? 0 : $time - $previous}] $time \
            [get_full_name $pin] $cell]
        set previous $time
    }
}

proc classes::report {file} {
    set spine [lmap cell [all_registers] { if {[get_property $cell ref_name] eq "cae_slice"} continue; set cell }]
    set slices [get_cells -filter "ref_name == cae_slice" *]
    set slice_inputs [get_pins -of_objects $slices -filter "direction == input && name != clk"]
    set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
    set classes [list \
        "spine register to register" [list -from $spine -to $spine] \
        "output ports" [list -to [all_outputs]] \
        "input ports" [list -from [all_inputs -no_clocks]] \
        "into the slices' pins" [list -to $slice_inputs] \
        "out of the slices' pins" [list -through $slice_outputs] \
        "slice to slice" [list -through $slice_outputs -to $slice_inputs]]

    set out [open $file w]
    puts $out [format "%-28s %9s %7s %9s %9s %7s" class "setup ps" "below 0" endpoints "hold ps" "below 0"]
    set worst_paths {}
    foreach {label selection} $classes {
        set setup [classes::paths max {*}$selection]
        lassign [classes::summary $setup] worst failing total
        lassign [classes::summary [classes::paths min {*}$selection]] hold_worst hold_failing
        puts $out [format "%-28s %9s %7d %9d %9s %7d" $label [expr {$worst eq "" ? "-" : [format %.1f $worst]}] \
            $failing $total [expr {$hold_worst eq "" ? "-" : [format %.1f $hold_worst]}] $hold_failing]
        if {[llength $setup] > 0} {
            lappend worst_paths $label [lindex $setup 0]
        }
    }
    foreach {label path} $worst_paths {
        puts $out "\nWorst path (setup), $label"
        classes::detail $path $out
    }
    close $out
    puts [exec cat $file]
}
