source flow/common/placed.tcl

# TIMING CLASSES
source flow/cae_slice/classes.tcl
classes::report $::env(REPORTS_DIR)/placed_classes.rpt
