export DESIGN_NAME     = cae_top
export DESIGN_NICKNAME = cae_top
export PLATFORM        = asap7

# CONFIGURATION
# GRADE and WINDOW_DEPTH come from the project's make (both empty for release 1.0): each configuration's top
# places that configuration's slice.
CONFIG_SUFFIX = $(if $(GRADE),_$(GRADE))$(if $(WINDOW_DEPTH),_window$(WINDOW_DEPTH))
PROJECT_BUILD ?= build

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_BUILD)/cae_top$(CONFIG_SUFFIX)/synth/cae_top.v
export SDC_FILE             = constraints/cae_top.func.sdc

# LIBRARIES
# The slices enter as macros, from the abstract and the per-corner timing views of the placed slice.
SLICE_ABSTRACT = $(PROJECT_BUILD)/cae_slice$(CONFIG_SUFFIX)/views
export ASAP7_USE_VT    = RVT LVT $(if $(GRADE)$(WINDOW_DEPTH),SLVT)
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(SLICE_ABSTRACT)/cae_slice.lef
export ADDITIONAL_LIBS = $(SLICE_ABSTRACT)/cae_slice_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/cae_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/cae_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.* cae_slice

# FLOORPLAN
# The die holds the four slices around a spine strip in the middle, with a channel between the two slices of
# each side (outline.tcl).
export TOP_MARGIN         = 2.16
export TOP_SPINE          = 40.176
export TOP_CHANNEL        = 4.32
export PRE_FLOORPLAN_TCL  = flow/cae_top/outline.tcl
export POST_FLOORPLAN_TCL = flow/cae_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/cae_top/macros.tcl
export MACRO_PLACE_HALO   = 2.16 2.16
export MACRO_ROWS_HALO_X  = 2.16
export MACRO_ROWS_HALO_Y  = 2.16

export PDN_TCL      = flow/cae_top/pdn.tcl
export POST_PDN_TCL = flow/common/supply.tcl
# The window derivatives' grid adds straps over the slices' SRAM groups, which it reads from the placed slice
# (columns.tcl).
ifeq ($(WINDOW_DEPTH),64)
export TOP_SRAM_DEF = $(PROJECT_BUILD)/cae_slice$(CONFIG_SUFFIX)/place/3_place.def
endif
ifeq ($(WINDOW_DEPTH),16)
export TOP_SRAM_DEF = $(PROJECT_BUILD)/cae_slice$(CONFIG_SUFFIX)/place/3_place.def
endif

# ROUTING
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M6
export IO_PLACER_V       = M5 M7

# PLACEMENT AND SCAN
export PLACE_DENSITY                 = 0.50
export SCAN_CHAINS                   = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/cae_top/scan.tcl
export PRE_IO_PLACEMENT_TCL          = flow/cae_top/pins.tcl
export POST_GLOBAL_PLACE_TCL         = flow/common/checks.tcl
export POST_RESIZE_TCL               = flow/common/repair.tcl
# A speed grade and the window derivatives put back the input buffers that repair removed
# (flow/common/port_buffers.tcl). On the window-64 top, setup repair at placement took out fl_valid's buffer
# and the repair at global route took out the one put back, so the derivatives also hold them.
ifneq ($(GRADE),)
export PORT_BUFFER_CELL              = BUFx4f_ASAP7_75t_L
endif
ifeq ($(WINDOW_DEPTH),64)
export PORT_BUFFER_CELL              = BUFx4f_ASAP7_75t_L
export PORT_BUFFER_HOLD              = 1
endif
ifeq ($(WINDOW_DEPTH),16)
export PORT_BUFFER_CELL              = BUFx4f_ASAP7_75t_L
export PORT_BUFFER_HOLD              = 1
endif
export POST_DETAIL_PLACE_TCL         = flow/common/placed.tcl
# The window-64 derivative repeats the spine's long buses ahead of repair (repeaters.tcl): BUFx12f in LVT every
# 120 um gave 0.42 to 0.57 ps a micron on M4 to M7 at SS, against 1.1 to 2.4 ps with the repair's buffering.
ifeq ($(WINDOW_DEPTH),64)
export PRE_RESIZE_TCL      = flow/cae_top/repeaters.tcl
export REPEATER_CELL       = BUFx12f_ASAP7_75t_L
export REPEATER_SPACING    = 120
export REPEATER_MIN_LENGTH = 100
export REPEATER_UNITS      = u_fl_ingress u_nw_ingress u_router u_post_merge
endif
# The window-16 derivative takes the same plan on whichever of its buses reach 100 um.
ifeq ($(WINDOW_DEPTH),16)
export PRE_RESIZE_TCL      = flow/cae_top/repeaters.tcl
export REPEATER_CELL       = BUFx12f_ASAP7_75t_L
export REPEATER_SPACING    = 120
export REPEATER_MIN_LENGTH = 100
export REPEATER_UNITS      = u_fl_ingress u_nw_ingress u_router u_post_merge
endif
