# PLACED LEVEL
# Until a level is routed, flat timing takes its netlist and its wires, estimated from the placement, from the
# placed database. PLACED_NAME is the level (cae_top unless given).
foreach lib $::env(PLACED_LIBS) {
    read_liberty $lib
}
set name [expr {[info exists ::env(PLACED_NAME)] ? $::env(PLACED_NAME) : "cae_top"}]
read_db $::env(PLACED_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACED_DIR)/$name.v
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_DIR)/$name.spef
