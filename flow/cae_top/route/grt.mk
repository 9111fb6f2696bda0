# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = flow/cae_top/route/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = flow/cae_top/route/post_grt.tcl

# A speed grade gives SLVT cells back to LVT where global-route timing keeps this much slack (ps); the estimate
# at global route read the routed top 30 ps too slow.
ifneq ($(GRADE),)
export VT_RECOVER_MARGIN     = 25
endif

# The window derivatives report setup and hold at global route by class of path (classes.tcl).
ifeq ($(WINDOW_DEPTH),64)
export TOP_CLASSES           = 1
endif
ifeq ($(WINDOW_DEPTH),16)
export TOP_CLASSES           = 1
endif
