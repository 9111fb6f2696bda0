# SLICE REGISTER ARRIVALS
# The routed slice at the slow corner, with its extracted wires and its functional SDC over the built tree, as
# its timing views are written. The views give only the earliest and latest register clock path, so the mean
# arrival at the slice's flops and latches, which the spine's tree is balanced to, is measured here, at each
# input slew of the views' clock table.
foreach lib $::env(ARRIVAL_LIBS) {
    read_liberty $lib
}
read_db $::env(ARRIVAL_ODB)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc constraints/cae_slice.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
        lappend pins [get_pins [$inst getName]/CLK]
    }
}
if {![llength $pins]} {
    utl::error FLW 962 "no register in $::env(ARRIVAL_ODB)"
}

# Each pin's figure is the midpoint of its early and late rising arrival, which takes out the derates, as the
# balance counts the spine's registers (clock.tcl).
set out [open $::env(ARRIVAL_FILE) w]
puts $out [format "# %s: %d flops and latches, arrival from the clk pin at SS" [file tail $::env(ARRIVAL_ODB)] [llength $pins]]
puts $out "# slew_ps mean_ps earliest_ps latest_ps"
foreach slew {0 5 10 20 40 80 160} {
    set_input_transition $slew [get_ports clk]
    set sum 0.0
    set earliest ""
    set latest ""
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            utl::error FLW 963 "no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
    puts $out [format "%g %.2f %.2f %.2f" $slew [expr {$sum / [llength $pins]}] $earliest $latest]
}
close $out
puts [exec cat $::env(ARRIVAL_FILE)]
