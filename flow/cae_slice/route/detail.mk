# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = flow/cae_slice/route/post_drt.tcl
