# VIEWS
# Only this corner's libraries are loaded, so that the timing view takes no other corner's delays.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_sdc constraints/cae_slice.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model is written from ideal clocks, so it holds no latency of the slice's own tree.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cae_slice_$corner -cell_name cae_slice $::env(ABSTRACT_DIR)/cae_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/cae_slice.lef
}
