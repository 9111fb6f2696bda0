# LIBRARIES
# Both corners are loaded so that the reference pin of the port budgets is the register nearest the mean
# arrival at SS and at FF, as in the flow's own final SDC.
define_corners slow fast
foreach lib $::env(HANDOFF_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_LIBS_FAST) {
    read_liberty -corner fast $lib
}

# ROUTED DESIGN
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The port budgets count from the mean arrival of the routed tree, so the mode's SDC is read over the
# parasitics with the tree marked as built.
set ::clock_tree_built 1
read_sdc constraints/$::env(HANDOFF_LEVEL).$::env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_SDC)

# NETLISTS
# Fill, tap and decap cells are the masters with supply pins alone. The logical netlist leaves them out, and
# the physical one keeps them with every supply connection.
if {[info exists ::env(HANDOFF_NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap mterm [$master getMTerms] {
                expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
            }]
            if {![llength $signals] && ![$master isBlock]} {
                lappend physical [$master getName]
            }
        }
    }
    puts "physical-only masters: [lsort $physical]"
    write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
    write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL)
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
