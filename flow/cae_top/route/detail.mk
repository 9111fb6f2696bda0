# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = flow/cae_top/route/post_drt.tcl

# A speed grade repairs setup after routing, aiming at this much slack (ps) in the flow's own timing, which
# read the worst input path 6 ps better than flat timing did.
ifneq ($(GRADE),)
export ECO_SETUP_MARGIN      = 20
endif
# The default configuration does the same with 40 ps, and goes on to the sizing round until the margin is met. Its
# reroute of the congested spine after the repair at global route took post_ready's paths to the post merge's
# credit count from +3.7 to -33.0 ps; the routed top then missed by 13.5 ps in the flow and by 17.9 ps at
# sign-off. Swaps alone reached +8.0 ps in the flow, and a margin of 20 ps met it (+17.5 ps at sign-off), but
# flat timing still read an output of the posting bus, a mux driving the long wire to the north edge, 0.1 ps short.
ifeq ($(GRADE)$(WINDOW_DEPTH),)
export ECO_SETUP_MARGIN      = 40
export ECO_SIZING_BELOW      = 40
endif
