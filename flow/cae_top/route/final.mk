# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = flow/cae_top/route/pre_final.tcl
export POST_FINAL_REPORT_TCL = flow/cae_top/route/final.tcl

# GDS
# The slice's own GDS goes into the merge, so only the SRAMs inside it stay empty.
export ADDITIONAL_GDS  = $(PROJECT_BUILD)/cae_slice$(CONFIG_SUFFIX)/final/cae_slice.gds
export GDS_ALLOW_EMPTY = fake.*
