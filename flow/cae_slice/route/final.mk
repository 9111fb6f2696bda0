# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = flow/cae_slice/route/pre_final.tcl
export POST_FINAL_REPORT_TCL = flow/cae_slice/route/final.tcl
