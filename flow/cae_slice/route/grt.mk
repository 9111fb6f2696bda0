# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = flow/cae_slice/route/post_grt.tcl
