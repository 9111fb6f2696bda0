# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = flow/cae_top/route/post_drt.tcl

# A speed grade repairs setup after routing, aiming at this much slack (ps) in the flow's own timing, which
# read the worst input path 6 ps better than flat timing did.
ifneq ($(GRADE),)
export ECO_SETUP_MARGIN      = 20
endif
