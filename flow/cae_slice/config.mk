export DESIGN_NAME     = cae_slice
export DESIGN_NICKNAME = cae_slice
export PLATFORM        = asap7

# CONFIGURATION
# GRADE and WINDOW_DEPTH come from the project's make (both empty for release 1.0); the constraints read the
# grade from the environment.
CONFIG_SUFFIX = $(if $(GRADE),_$(GRADE))$(if $(WINDOW_DEPTH),_window$(WINDOW_DEPTH))
PROJECT_BUILD ?= build

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_BUILD)/cae_slice$(CONFIG_SUFFIX)/synth/cae_slice.v
export SDC_FILE             = constraints/cae_slice.func.sdc

# LIBRARIES
export ASAP7_USE_VT = RVT LVT $(if $(GRADE)$(WINDOW_DEPTH),SLVT)
export CORNER       = WC
export CORNERS      = slow fast

SRAM_VIEWS = fakeram_256x64 fakeram_32x46 fakeregfile_32x46
SRAM_LIBS  = $(foreach view,$(SRAM_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(view).lib)

export ADDITIONAL_LEFS  = $(foreach view,$(SRAM_VIEWS),$(PLATFORM_DIR)/lef/$(view).lef)
export ADDITIONAL_LIBS  = $(SRAM_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# FLOORPLAN
# The outline follows the synthesized area (outline.tcl), so neither CORE_UTILIZATION nor DIE_AREA is set here.
export SLICE_UTILIZATION = 0.52
export SLICE_MARGIN      = 1.08
export PRE_FLOORPLAN_TCL = flow/cae_slice/outline.tcl
# A speed grade keeps release 1.0's outline, whatever its synthesized area.
ifneq ($(GRADE),)
export SLICE_DIE = 66.528 211.680
endif
# The window-16 derivative has two outlines at 52%: A keeps release 1.0's core width and takes its height from
# the area, B keeps release 1.0's core height and takes its width from the area. The project's make passes
# WINDOW16_OUTLINE.
ifeq ($(WINDOW_DEPTH),16)
ifeq ($(WINDOW16_OUTLINE),A)
export SLICE_CORE_WIDTH = 64.368
endif
ifeq ($(WINDOW16_OUTLINE),B)
export SLICE_CORE_HEIGHT = 209.520
endif
endif
export POST_FLOORPLAN_TCL = flow/cae_slice/floorplan.tcl

# SRAM column, north to south: tag 0 to 3, then configuration A, queue state and configuration B. The tag read
# data all go north to the ring writer, so the four tag SRAMs stand together at the north end and the narrow
# SRAMs at the south end, next to the configuration pins.
ifeq ($(WINDOW_DEPTH),)
export SRAM_COLUMN ?= u_tag_table.g_bank?0?.* u_tag_table.g_bank?1?.* u_tag_table.g_bank?2?.* u_tag_table.g_bank?3?.* \
                      u_config_store.u_sram_a.* u_queue_state.u_regfile.* u_config_store.u_sram_b.*
endif
ifeq ($(WINDOW_DEPTH),64)
# The window-64 derivative keeps release 1.0's height (the wide slice). Column A on the east edge holds four tags
# and the three narrow SRAMs, with the queue-state register file and both configuration SRAMs in the open middle,
# facing the logic. The other four tags stand as back-to-back pairs at the two ends of the slice, west of column
# A (SRAM_PAIRS, each pair west to east and north pair first): the western tag in R0 faces the logic, the eastern
# one in MY faces the end channel that it shares with column A's end tag. The writer reads banks l and l + 4
# into data lane l, so each end channel holds two fold partners (0 and 4 north, 3 and 7 south), and banks 1 and 5,
# 2 and 6 stand next to each other across the band's corner.
export SRAM_COLUMN ?= u_tag_table.g_bank?0?.* u_tag_table.g_bank?1?.* u_config_store.u_sram_a.* \
                      u_queue_state.u_regfile.* u_config_store.u_sram_b.* u_tag_table.g_bank?2?.* \
                      u_tag_table.g_bank?3?.*
export SRAM_PAIRS ?= u_tag_table.g_bank?5?.* u_tag_table.g_bank?4?.* \
                     u_tag_table.g_bank?6?.* u_tag_table.g_bank?7?.*
# Each end channel is sized from the signal nets on the pins of its two tags (macros.tcl counts them): at release
# 1.0's 0.7245 nets a track (1,286 nets over about 1,775 tracks across the slice's middle) and 35 usable vertical
# tracks a micron on M3 and M5 at the global router's 25% reserve, with 20% margin, rounded up to 0.432 um.
export SRAM_CHANNEL_RATIO  = 0.7245
export SRAM_CHANNEL_TRACKS = 35
export SRAM_CHANNEL_MARGIN = 1.2
endif
ifeq ($(WINDOW_DEPTH),16)
# The window-16 derivative has two tags and the three narrow SRAMs, one column on the east edge in R0. The
# first SRAM_COLUMN_NORTH of them hang from the north edge of the core and the rest stand on its south edge, so
# the east edge is open to the logic between the two groups. The tags go north, next to the ring writer's data
# stage and the posting pins. The queue-state register file heads the south group, nearest the read-modify-write
# loop, and the two configuration SRAMs, which are read together, stand below it next to the configuration pins.
export SRAM_COLUMN ?= u_tag_table.g_bank?0?.* u_tag_table.g_bank?1?.* \
                      u_queue_state.u_regfile.* u_config_store.u_sram_a.* u_config_store.u_sram_b.*
export SRAM_COLUMN_NORTH = 2
# The crossing and class reports count capacity at release 1.0's ratio, as for the window-64 slice.
export SRAM_CHANNEL_RATIO  = 0.7245
export SRAM_CHANNEL_TRACKS = 35
endif
export SRAM_HALO            = 2.16
export SRAM_GAP             = 0.192
export MACRO_PLACEMENT_TCL  = flow/cae_slice/macros.tcl
export MACRO_PLACE_HALO     = 2.16 2.16
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16

export PDN_TCL      = flow/cae_slice/pdn.tcl
export POST_PDN_TCL = flow/common/supply.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# PLACEMENT AND SCAN
export PLACE_DENSITY                 = 0.62
# The window-64 derivative places without timing weights. On the first pass's taller outline they left 44,722
# tracks of global-placement overflow against 6,022, more nets across the slice's middle (1,963 against 1,579)
# and a worse placed slack (-98.6 against -53.8 ps).
ifeq ($(WINDOW_DEPTH),64)
export GPL_TIMING_DRIVEN             = 0
endif
export SCAN_CHAINS                   = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/cae_slice/scan.tcl
export PRE_IO_PLACEMENT_TCL          = flow/cae_slice/pins.tcl
export POST_GLOBAL_PLACE_TCL         = flow/common/checks.tcl
export POST_RESIZE_TCL               = flow/common/repair.tcl
# Every configuration puts back the input buffers that repair removed (flow/common/port_buffers.tcl), and all
# but the speed grade hold them, since the repair at global route can take a restored buffer out again. In the
# default configuration the setup repair took out the buffer of post_ready, a late input, which left the port
# on logic.
export PORT_BUFFER_CELL              = BUFx4f_ASAP7_75t_L
ifeq ($(GRADE),)
export PORT_BUFFER_HOLD              = 1
endif
ifneq ($(WINDOW_DEPTH),)
export PRE_RESIZE_TCL                = flow/common/port_places.tcl
export PORT_BUFFER_REACH             = 10
endif
export POST_DETAIL_PLACE_TCL         = flow/common/placed.tcl
# The derivatives' placement adds the reports by class of path and of the nets across the slice.
ifneq ($(WINDOW_DEPTH),)
export POST_DETAIL_PLACE_TCL         = flow/cae_slice/placed.tcl
endif
