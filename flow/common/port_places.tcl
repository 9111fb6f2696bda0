# PORT BUFFERS BESIDE THEIR PINS
# Global placement pulls a port's buffer toward the logic behind it. In the window-64 slice the buffer of
# cfg_rdata[11] stood 157 um from its pin, and the top then read 0.48 ns of slew at that pin through the slice's
# own wire. Each port buffer farther than PORT_BUFFER_REACH from its pin moves beside it ahead of the repair,
# which then buffers the long net behind it, and the legalization that follows finds it a site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($::env(PORT_BUFFER_REACH) * $dbu)}]
set inset [expr {round(1.0 * $dbu)}]

set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} continue
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} continue
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $inst setLocation $x $y
    incr moved
}
utl::info FLW 975 "port buffers moved beside their pins: $moved"
