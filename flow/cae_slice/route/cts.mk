# CLOCK TREE
# LVT buffers keep the slice's insertion short, for the top's tree above it. CTS_TOOL_ARGS comes from the tool
# settings and bounds the skew. Repair follows in POST_CTS_TCL, once the SDC has been read again against the
# built tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS) \
                                -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/cae_slice/route/pre_cts.tcl
export POST_CTS_TCL           = flow/cae_slice/route/post_cts.tcl
export SRAM_CLOCK_LEVELS      = 2
