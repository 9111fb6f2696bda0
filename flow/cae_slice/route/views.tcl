# VIEWS
# Only this corner's libraries are loaded: with several, every view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The port budgets count from the mean arrival of the routed tree, so the SDC is read over the parasitics,
# and these are read again for the loads that it sets.
set ::clock_tree_built 1
read_sdc constraints/cae_slice.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name cae_slice_$corner -cell_name cae_slice $::env(VIEW_DIR)/cae_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cae_slice.lef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
