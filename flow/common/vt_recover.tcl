# THRESHOLD RECOVERY
# The repair swaps cells to SLVT wherever a path misses, and at the grade's top that reached 31% of the cells.
# Each SLVT cell whose worst path through it keeps more than VT_RECOVER_MARGIN ps of setup slack goes back to
# its LVT twin, which has the same footprint and pins, so no wire changes. The cells with the most slack go
# first, and each cell's slack is read again after the swaps before it, so that SLVT stays on the critical
# paths only. Clock tree cells are left as they are.
proc vt_recover {margin} {
    set db [ord::get_db]
    set candidates {}
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} continue
        incr slvt
        if {[$inst isDoNotTouch] || [$db findMaster $twin] eq "NULL"} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} continue
        lappend candidates [list [vt_slack $inst] [$inst getName] $twin]
    }

    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate first name twin
        if {$first <= $margin} break
        set inst [[ord::get_db_block] findInst $name]
        if {[vt_slack $inst] <= $margin} continue
        replace_cell [get_cells $name] [get_lib_cells */$twin]
        incr swapped
    }
    utl::info FLW 971 "threshold recovery: $swapped of $slvt SLVT cells back to LVT, margin $margin ps"
}

# Worst setup slack over the cell's output pins, in ps.
proc vt_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
