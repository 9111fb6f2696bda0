foreach lef $::env(MIX_LEFS) {
    read_lef $lef
}
read_def $::env(MIX_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]

# CELLS
# Taps, fillers and decaps carry no logic and stay out of both totals. Hold repair names each buffer it adds
# hold<N>, and no other step of the flow uses that prefix.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *WELLTAP* [$master getType]]} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}
if {$cells == 0} {
    puts "CELL MIX FAILED: no standard cells in $::env(MIX_DEF)"
    exit 1
}

# LIMITS
set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set hold_limit $::env(MIX_HOLD_LIMIT)
set slvt_limit $::env(MIX_SLVT_LIMIT)
set failures {}
set lines [list "cell mix of $::env(MIX_DEF)" \
    [format "standard cells: %d, %.1f um2" $cells $area] \
    [format "hold buffers: %d, %.1f um2, %.2f%% of the area (limit %s%%)" $hold_cells $hold_area $hold_share $hold_limit] \
    [format "SLVT cells: %d, %.2f%% of the cells (limit %s%%)" $slvt_cells $slvt_share $slvt_limit]]
if {$hold_share > $hold_limit} {
    lappend failures [format "hold buffers %.2f%% > %s%%" $hold_share $hold_limit]
}
if {$slvt_share > $slvt_limit} {
    lappend failures [format "SLVT cells %.2f%% > %s%%" $slvt_share $slvt_limit]
}
lappend lines [expr {[llength $failures] ? "CELL MIX FAILED: [join $failures {, }]" : "CELL MIX PASSED"}]

set out [open $::env(MIX_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
