# SCAN NETLIST
# The equivalence copy leaves the scan outputs out, so the shift simulation takes its own netlist from the
# database, with the chains as stitched.
read_db $::env(SCAN_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
