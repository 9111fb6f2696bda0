include flow/cae_slice/config.mk
include flow/cae_slice/route/cts.mk
include flow/cae_slice/route/grt.mk
include flow/cae_slice/route/detail.mk
include flow/cae_slice/route/final.mk

# CONSTRAINTS
# SDC_FILE is unset from the clock tree on, so the hooks read the flow's constraints under a name of their own.
# These leave scan_en free, so that the shift paths get hold repair as well.
export ROUTE_SDC = flow/cae_slice/route/flow.sdc

# WIRE ESTIMATES
export LAYER_PARASITICS_FILE = flow/cae_slice/route/rc.tcl

# REPAIR MARGINS
# Flat timing of the top reads hold inside a block 4 to 6 ps worse than the block alone, so the block keeps 10.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
