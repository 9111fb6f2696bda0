# STAGE DEF
read_db $::env(SAVE_RESULTS)/$::env(SAVE_STAGE).odb
write_def $::env(SAVE_DIR)/$::env(SAVE_STAGE).def
if {![info exists ::env(SAVE_NETLIST)]} {
    exit
}

# EQUIVALENCE NETLIST
# The scan outputs and their lockup latches drive nothing once scan is held off, so this copy leaves them
# out, as the reference does. Taps carry no logic.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match DLL* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(SAVE_NETLIST)
