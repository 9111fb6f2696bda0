# CLOCK TREE
# The trunk, the root gates and the four branches are placed by htree.tcl. The tree builder then makes the
# spine's tree from the root, with the slice's LVT buffers, and post_cts.tcl balances it to the slices.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS) \
                                -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/cae_top/route/pre_cts.tcl
export POST_CTS_TCL           = flow/cae_top/route/post_cts.tcl
export HTREE_BUFFER           = BUFx12f_ASAP7_75t_L
export HTREE_DELAY_BUFFER     = BUFx4f_ASAP7_75t_L
export HTREE_BALANCE_LIMIT    = 40

# The slice's view gives only its latest register clock path. Flat timing of the routed top put the slices'
# mean register arrival 12 ps below it at SS, so the spine is balanced to that mean.
export HTREE_SLICE_OFFSET     = -12

# The window derivatives balance to the slices' mean register arrival as measured on the routed slice
# (slice_arrival.tcl). The window-64 slice's mean lies 34 to 44 ps below the view's latest path, not 12 ps, and
# its first pass, balanced by the offset, left the spine's registers 48 ps late.
ifeq ($(WINDOW_DEPTH),64)
export HTREE_SLICE_ARRIVAL    = $(PROJECT_BUILD)/cae_top$(CONFIG_SUFFIX)/route/slice_arrival.txt
endif
ifeq ($(WINDOW_DEPTH),16)
export HTREE_SLICE_ARRIVAL    = $(PROJECT_BUILD)/cae_top$(CONFIG_SUFFIX)/route/slice_arrival.txt
endif

# A speed grade keeps a placement blockage this wide (um) beside the branch buffers' open sides (htree.tcl).
ifneq ($(GRADE),)
export HTREE_GUARD            = 0.432
endif
