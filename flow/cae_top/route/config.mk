include flow/cae_top/config.mk
include flow/cae_top/route/cts.mk
include flow/cae_top/route/grt.mk
include flow/cae_top/route/detail.mk
include flow/cae_top/route/final.mk

# CONSTRAINTS
# SDC_FILE is unset from the clock tree on, so the hooks read the flow's constraints under a name of their own.
# These leave scan_en free, so that the shift paths get hold repair as well.
export ROUTE_SDC = flow/cae_top/route/flow.sdc
ifeq ($(WINDOW_DEPTH),16)
export TOP_SCAN_IN_SETUP = 1
endif

# WIRE ESTIMATES
export LAYER_PARASITICS_FILE = flow/cae_top/route/rc.tcl

# REPAIR MARGINS
# A speed grade keeps 10 ps in hand at the top, since flat timing of the routed top read its input ports 3 ps
# worse than the flow's own estimate.
export SETUP_SLACK_MARGIN = $(if $(GRADE),10,0)
export HOLD_SLACK_MARGIN  = 10
