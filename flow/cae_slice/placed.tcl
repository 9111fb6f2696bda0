source flow/common/placed.tcl

# TIMING CLASSES
source flow/cae_slice/classes.tcl
classes::report $::env(REPORTS_DIR)/placed_classes.rpt

# NETS ACROSS THE STRIP
source flow/cae_slice/crossings.tcl
crossings::report $::env(REPORTS_DIR)/placed_crossings.rpt
