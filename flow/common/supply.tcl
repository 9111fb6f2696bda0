# SUPPLY CHECK
# Every supply net must be one connected piece that reaches each standard cell and macro.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
