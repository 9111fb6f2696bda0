# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = flow/cae_top/route/post_drt.tcl

# A speed grade repairs setup after routing by threshold swaps, aiming at this much slack (ps).
ifneq ($(GRADE),)
export ECO_SETUP_MARGIN      = 10
endif
