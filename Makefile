include tools/tools.mk

BUILD     := build
# A trailing slash is dropped, so that both spellings of a folder give the same paths and stamps.
override BUILD := $(patsubst %/,%,$(BUILD))
# The flow's settings find the build folders under this name.
export PROJECT_BUILD := $(BUILD)

# SPEED GRADE
# GRADE selects the speed grade. Empty builds release 1.0 at 1.0 GHz; GRADE=1100mhz builds the 1.1 GHz grade
# from the same RTL, floorplan and outline, in folders of its own and against sign-off configurations of its
# own. The constraints read the grade from the environment (constraints/grade.tcl), so make exports it.
GRADE ?=
export GRADE
GRADES := 1100mhz
ifneq ($(filter-out $(GRADES),$(GRADE)),)
$(error GRADE is '$(GRADE)': leave it empty for release 1.0, or give one of $(GRADES))
endif
GRADE_PERIOD_PS := $(if $(GRADE),909,1000)
GRADE_PERIOD_NS := $(if $(GRADE),0.909,1.0)

# WINDOW DERIVATIVES
# WINDOW_DEPTH=64 or 16 builds the derivative with that reorder window, at 1.0 GHz, in folders and against
# sign-off configurations of its own. The slices take their depth from the define CAE_WINDOW_DEPTH, and the top
# instantiates them without overrides, so the define goes to every tool that reads the RTL: synthesis, the
# simulator and the reference side of the equivalence check. Empty keeps the RTL's default of 32.
WINDOW_DEPTH ?=
export WINDOW_DEPTH
WINDOW_DEPTHS := 16 64
ifneq ($(filter-out $(WINDOW_DEPTHS),$(WINDOW_DEPTH)),)
$(error WINDOW_DEPTH is '$(WINDOW_DEPTH)': leave it empty for release 1.0, or give one of $(WINDOW_DEPTHS))
endif
ifneq ($(and $(GRADE),$(WINDOW_DEPTH)),)
$(error the window derivatives are built at 1.0 GHz only: give GRADE or WINDOW_DEPTH, not both)
endif
RTL_DEFINES := $(if $(WINDOW_DEPTH),CAE_WINDOW_DEPTH=$(WINDOW_DEPTH))

# The window-16 slice has two outlines, A (release 1.0's width) and B (release 1.0's height). WINDOW16_OUTLINE
# picks one for the slice's flow; give each its own BUILD.
WINDOW16_OUTLINE ?= A
export WINDOW16_OUTLINE
ifneq ($(filter-out A B,$(WINDOW16_OUTLINE)),)
$(error WINDOW16_OUTLINE is '$(WINDOW16_OUTLINE)': give A or B)
endif

# One suffix names the configuration's folders, pictures and sign-off files.
CONFIG_SUFFIX   := $(if $(GRADE),_$(GRADE))$(if $(WINDOW_DEPTH),_window$(WINDOW_DEPTH))
SLICE_CONFIG    := signoff/cae_slice$(CONFIG_SUFFIX).toml
TOP_CONFIG      := signoff/cae_top$(CONFIG_SUFFIX).toml

SLICE_DIR := $(BUILD)/cae_slice$(CONFIG_SUFFIX)
TOP_DIR   := $(BUILD)/cae_top$(CONFIG_SUFFIX)

LIB_RTL   := $(sort $(wildcard rtl/lib/*.v))
SLICE_RTL := $(LIB_RTL) $(sort $(wildcard rtl/slice/*.v))
SPINE_RTL := $(LIB_RTL) $(sort $(wildcard rtl/spine/*.v))

SLICE_SDC  := $(wildcard constraints/cae_slice.*.sdc) constraints/grade.tcl
TOP_SDC    := $(wildcard constraints/cae_top.*.sdc) constraints/grade.tcl
COMMON_FLOW := $(wildcard flow/common/*.tcl) scripts/picture.tcl
SLICE_FLOW := flow/cae_slice/config.mk $(wildcard flow/cae_slice/*.tcl) $(COMMON_FLOW)
TOP_FLOW   := flow/cae_top/config.mk $(wildcard flow/cae_top/*.tcl) $(COMMON_FLOW)

SLICE_RESULTS := $(SLICE_DIR)/orfs/results/asap7/cae_slice/base
SLICE_REPORTS := $(SLICE_DIR)/orfs/reports/asap7/cae_slice/base
TOP_RESULTS   := $(TOP_DIR)/orfs/results/asap7/cae_top/base
TOP_REPORTS   := $(TOP_DIR)/orfs/reports/asap7/cae_top/base

STAGES := 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place

.PHONY: all ci tools-check synth-slice place-slice equivalence-slice abstract-slice synth-top place-top \
        picture-slice picture-top floorplan-check bench model signoff release digests versions FORCE

all: place-slice equivalence-slice floorplan-check

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so each stage follows content, not dates.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

# STAGE DEFS
# $(call save_stages,RESULTS,DIR,NAME) writes the DEF of every stage and the netlist for the equivalence check.
define save_stages
	$(foreach stage,$(STAGES),SAVE_RESULTS=$(1) SAVE_DIR=$(2) SAVE_STAGE=$(stage) \
	  $(call layout_script,flow/common/save.tcl,$(2)/save_$(stage).log);)
	SAVE_RESULTS=$(1) SAVE_DIR=$(2) SAVE_STAGE=3_place SAVE_NETLIST=$(2)/$(3).eq.v \
	  $(call layout_script,flow/common/save.tcl,$(2)/save_netlist.log)
endef

# SLICE
$(SLICE_DIR)/synth.stamp: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(SLICE_DIR)/synth/cae_slice.v: $(SLICE_DIR)/synth.stamp
	$(call synthesize,cae_slice,$(SLICE_DIR)/synth,constraints/cae_slice.func.sdc,$(SLICE_RTL),,$(SRAM_LIBS),$(SRAM_LEFS))

synth-slice: $(SLICE_DIR)/synth/cae_slice.v

# The outline is no file, so the window-16 slice's stamp takes it through one that changes only with it.
ifeq ($(WINDOW_DEPTH),16)
SLICE_OUTLINE := $(SLICE_DIR)/outline.txt
$(SLICE_OUTLINE): FORCE
	@mkdir -p $(dir $@)
	@echo $(WINDOW16_OUTLINE) | cmp -s - $@ || echo $(WINDOW16_OUTLINE) > $@
endif

$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/synth/cae_slice.v $(SLICE_FLOW) $(SLICE_SDC) tools/tools.mk $(SLICE_OUTLINE) FORCE
	$(stamp)

$(SLICE_DIR)/place/3_place.def: $(SLICE_DIR)/place.stamp
	rm -rf $(SLICE_DIR)/orfs $(SLICE_DIR)/place
	$(call layout,flow/cae_slice/config.mk,$(SLICE_DIR)/orfs,$(SLICE_DIR)/synth/cae_slice.v,cae_slice,place)
	mkdir -p $(SLICE_DIR)/place
	cp $(SLICE_REPORTS)/placed_* $(SLICE_DIR)/place/
	$(call save_stages,$(SLICE_RESULTS),$(SLICE_DIR)/place,cae_slice)
	cat $(SLICE_DIR)/place/placed_slack.rpt

place-slice: $(SLICE_DIR)/place/3_place.def

$(SLICE_DIR)/equivalence.pass: $(SLICE_DIR)/place/3_place.def $(SLICE_DIR)/synth/cae_slice.v
	rm -f $@
	$(call equivalence,$(SLICE_DIR)/equivalence,cae_slice,$(SLICE_RTL),$(SLICE_DIR)/place/cae_slice.eq.v,$(SLICE_DIR)/synth/stages)
	touch $@

equivalence-slice: $(SLICE_DIR)/equivalence.pass

floorplan-check: $(SLICE_DIR)/place/3_place.def
	CHECK_DEF=$(SLICE_DIR)/place/3_place.def CHECK_LEVEL=cae_slice CHECK_LOG=$(SLICE_DIR)/place/check.rpt \
	  CHECK_LEFS='$(TECH_LEF) $(STD_LEFS) $(SRAM_LEFS)' \
	  $(call layout_script,scripts/check_floorplan.tcl,$(SLICE_DIR)/place/check.log)
	cat $(SLICE_DIR)/place/check.rpt
	$(if $(and $(wildcard $(TOP_DIR)/place/3_place.def),$(wildcard $(TOP_MACRO_LEFS))),\
	  CHECK_DEF=$(TOP_DIR)/place/3_place.def CHECK_LEVEL=cae_top CHECK_LOG=$(TOP_DIR)/place/check.rpt \
	  CHECK_LEFS='$(TECH_LEF) $(STD_LEFS) $(TOP_MACRO_LEFS)' \
	  $(call layout_script,scripts/check_floorplan.tcl,$(TOP_DIR)/place/check.log); cat $(TOP_DIR)/place/check.rpt)

picture-slice: runs/img/cae_slice$(CONFIG_SUFFIX)_place.png

runs/img/cae_slice$(CONFIG_SUFFIX)_place.png: $(SLICE_DIR)/place/3_place.def scripts/picture.tcl
	mkdir -p runs/img
	$(call picture,$(SLICE_DIR)/place/3_place.def,$(TECH_LEF) $(STD_LEFS) $(SRAM_LEFS),$(SLICE_DIR)/place/picture.png)
	cp $(SLICE_DIR)/place/picture.png $@

# SLICE ABSTRACT
# The top takes the slice as a macro: its LEF and one timing view per corner, each written in a session of its
# own from constraints without the driving cell. Once views-slice has written the routed slice's views, these
# stand for the abstract, and are rebuilt from the routed slice when it changes. Until then the abstract comes
# from the placement, with ideal clocks.
SLICE_ABSTRACT := $(SLICE_DIR)/views
ROUTED_VIEWS   := $(SLICE_ABSTRACT)/routed.txt

ifeq ($(wildcard $(ROUTED_VIEWS)),)
$(SLICE_ABSTRACT)/cae_slice.lef: $(SLICE_DIR)/place/3_place.def flow/cae_slice/abstract.tcl
	rm -rf $(SLICE_ABSTRACT) && mkdir -p $(SLICE_ABSTRACT)
	ABSTRACT_ODB=$(SLICE_RESULTS)/3_place.odb ABSTRACT_DIR=$(SLICE_ABSTRACT) ABSTRACT_CORNER=slow \
	  ABSTRACT_LIBS='$(STD_LIBS) $(SRAM_LIBS)' SDC_NO_DRIVER=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/cae_slice/abstract.tcl,$(SLICE_ABSTRACT)/slow.log)
	ABSTRACT_ODB=$(SLICE_RESULTS)/3_place.odb ABSTRACT_DIR=$(SLICE_ABSTRACT) ABSTRACT_CORNER=fast \
	  ABSTRACT_LIBS='$(STD_LIBS_FAST) $(SRAM_LIBS)' SDC_NO_DRIVER=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/cae_slice/abstract.tcl,$(SLICE_ABSTRACT)/fast.log)
	ABSTRACT_ODB=$(SLICE_RESULTS)/3_place.odb ABSTRACT_DIR=$(SLICE_ABSTRACT) ABSTRACT_CORNER=typical \
	  ABSTRACT_LIBS='$(STD_LIBS_TYPICAL) $(SRAM_LIBS)' SDC_NO_DRIVER=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/cae_slice/abstract.tcl,$(SLICE_ABSTRACT)/typical.log)

abstract-slice: $(SLICE_ABSTRACT)/cae_slice.lef
else
$(SLICE_ABSTRACT)/cae_slice.lef: $(ROUTED_VIEWS)

abstract-slice: $(ROUTED_VIEWS)
endif

# SLICE CLOCK TREE AND ROUTING
# The stages run in a work folder of their own, from a copy of the placed database, so that a new placement
# does not pull the floor from under a running route. Each stage has its own stamp over its settings and the
# database of the stage before, so a change reruns the stages from the one it touches, and a stage whose
# database comes out the same stops the rerun there.
ROUTE_DIR     := $(SLICE_DIR)/route
ROUTE_CONFIG  := flow/cae_slice/route/config.mk
ROUTE_RESULTS := $(ROUTE_DIR)/orfs/results/asap7/cae_slice/base
ROUTE_REPORTS := $(ROUTE_DIR)/orfs/reports/asap7/cae_slice/base
FINAL_DIR     := $(SLICE_DIR)/final
ROUTE_COMMON  := $(ROUTE_CONFIG) flow/cae_slice/route/rc.tcl flow/cae_slice/route/flow.sdc $(SLICE_SDC) \
                 flow/cae_slice/config.mk tools/tools.mk
CTS_FLOW      := flow/cae_slice/route/cts.mk flow/cae_slice/route/pre_cts.tcl flow/cae_slice/route/post_cts.tcl flow/common/port_buffers.tcl \
                 flow/cae_slice/route/clock.tcl
GRT_FLOW      := flow/cae_slice/route/grt.mk flow/cae_slice/route/post_grt.tcl flow/cae_slice/classes.tcl
DETAIL_FLOW   := flow/cae_slice/route/detail.mk flow/cae_slice/route/post_drt.tcl
FINAL_FLOW    := flow/cae_slice/route/final.mk flow/cae_slice/route/pre_final.tcl flow/cae_slice/route/final.tcl

.PHONY: grt-slice route-slice gds-slice views-slice picture-slice-route

$(SLICE_DIR)/cts.stamp: $(SLICE_DIR)/place/3_place.def $(ROUTE_COMMON) $(CTS_FLOW) FORCE
	$(stamp)

$(ROUTE_RESULTS)/4_cts.odb: $(SLICE_DIR)/cts.stamp
	mkdir -p $(ROUTE_RESULTS) && rm -f $(ROUTE_RESULTS)/3_* $(ROUTE_RESULTS)/4_*
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc $(ROUTE_RESULTS)/
	$(call route_layout,$(ROUTE_CONFIG),$(ROUTE_DIR)/orfs,do-4_1_cts do-4_cts,$(ROUTE_DIR)/cts.log)
	cat $(ROUTE_REPORTS)/4_cts_repaired.rpt

$(SLICE_DIR)/grt.stamp: $(ROUTE_RESULTS)/4_cts.odb $(GRT_FLOW) FORCE
	$(stamp)

$(ROUTE_RESULTS)/5_1_grt.odb: $(SLICE_DIR)/grt.stamp
	rm -f $(ROUTE_RESULTS)/5_1_*
	$(call route_layout,$(ROUTE_CONFIG),$(ROUTE_DIR)/orfs,do-5_1_grt,$(ROUTE_DIR)/grt.log)
	cat $(ROUTE_REPORTS)/5_1_grt_slack.rpt

grt-slice: $(ROUTE_RESULTS)/5_1_grt.odb

$(SLICE_DIR)/detail.stamp: $(ROUTE_RESULTS)/5_1_grt.odb $(DETAIL_FLOW) FORCE
	$(stamp)

$(ROUTE_RESULTS)/5_route.odb: $(SLICE_DIR)/detail.stamp
	rm -f $(ROUTE_RESULTS)/5_2_* $(ROUTE_RESULTS)/5_3_* $(ROUTE_RESULTS)/5_route.*
	$(call route_layout,$(ROUTE_CONFIG),$(ROUTE_DIR)/orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTE_DIR)/detail.log)

route-slice: $(ROUTE_RESULTS)/5_route.odb

# SLICE GDS
# The final report writes the DEF, netlist and SPEF; KLayout then streams the GDS, in which the SRAMs stay empty
# (GDS_ALLOW_EMPTY).
$(SLICE_DIR)/final.stamp: $(ROUTE_RESULTS)/5_route.odb $(FINAL_FLOW) FORCE
	$(stamp)

$(FINAL_DIR)/cae_slice.gds: $(SLICE_DIR)/final.stamp
	rm -rf $(FINAL_DIR) $(ROUTE_RESULTS)/6_*
	$(call route_layout,$(ROUTE_CONFIG),$(ROUTE_DIR)/orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(ROUTE_DIR)/final.log)
	mkdir -p $(FINAL_DIR)
	cp $(ROUTE_RESULTS)/6_final.def $(FINAL_DIR)/cae_slice.def
	cp $(ROUTE_RESULTS)/6_final.v $(FINAL_DIR)/cae_slice.v
	cp $(ROUTE_RESULTS)/6_final.spef $(FINAL_DIR)/cae_slice.spef
	cp $(ROUTE_RESULTS)/6_final.gds $(FINAL_DIR)/cae_slice.gds
	cat $(ROUTE_REPORTS)/6_final_slack.rpt

$(FINAL_DIR)/cae_slice.def: $(FINAL_DIR)/cae_slice.gds

gds-slice: $(FINAL_DIR)/cae_slice.gds

# SLICE VIEWS
# One session a corner, each with only that corner's libraries, from the functional SDC without the driving cell.
$(SLICE_DIR)/views.stamp: $(FINAL_DIR)/cae_slice.def flow/cae_slice/route/views.tcl $(SLICE_SDC) FORCE
	$(stamp)

$(ROUTED_VIEWS): $(SLICE_DIR)/views.stamp
	rm -rf $(SLICE_ABSTRACT) && mkdir -p $(SLICE_ABSTRACT)
	$(foreach corner,slow fast typical,\
	  VIEW_ODB=$(ROUTE_RESULTS)/6_final.odb VIEW_SPEF=$(FINAL_DIR)/cae_slice.spef VIEW_DIR=$(SLICE_ABSTRACT) \
	  VIEW_CORNER=$(corner) VIEW_LIBS='$(VIEW_LIBS_$(corner)) $(SRAM_LIBS)' SDC_NO_DRIVER=1 \
	  $(call layout_script,flow/cae_slice/route/views.tcl,$(SLICE_ABSTRACT)/$(corner).log);)
	cd $(SLICE_ABSTRACT) && sha256sum cae_slice.lef cae_slice_*.lib > routed.txt

VIEW_LIBS_slow    := $(STD_LIBS)
VIEW_LIBS_fast    := $(STD_LIBS_FAST)
VIEW_LIBS_typical := $(STD_LIBS_TYPICAL)

views-slice: $(ROUTED_VIEWS)

picture-slice-route: runs/img/cae_slice$(CONFIG_SUFFIX)_route.png

runs/img/cae_slice$(CONFIG_SUFFIX)_route.png: $(FINAL_DIR)/cae_slice.def flow/cae_slice/route/picture.tcl
	mkdir -p runs/img
	$(call picture_script,flow/cae_slice/route/picture.tcl,$(FINAL_DIR)/cae_slice.def,$(TECH_LEF) $(STD_LEFS) $(SRAM_LEFS),$(FINAL_DIR)/picture.png)
	cp $(FINAL_DIR)/picture.png $@

# TOP
TOP_MACRO_LIBS := $(SLICE_ABSTRACT)/cae_slice_slow.lib
TOP_MACRO_LEFS := $(SLICE_ABSTRACT)/cae_slice.lef

$(TOP_DIR)/synth.stamp: $(SPINE_RTL) rtl/slice/cae_slice.v $(TOP_SDC) tools/synth.tcl tools/tools.mk \
                        $(SLICE_ABSTRACT)/cae_slice.lef $(TOP_MACRO_LIBS) FORCE
	$(stamp)

$(TOP_DIR)/synth/cae_top.v: $(TOP_DIR)/synth.stamp
	$(call synthesize,cae_top,$(TOP_DIR)/synth,constraints/cae_top.func.sdc,$(SPINE_RTL) rtl/slice/cae_slice.v,cae_slice,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

synth-top: $(TOP_DIR)/synth/cae_top.v

# The slice's abstract and views count as inputs of the top's placement, since moving a pin changes neither
# the top's netlist nor its flow.
TOP_SLICE_VIEWS := $(SLICE_ABSTRACT)/cae_slice.lef

$(TOP_DIR)/place.stamp: $(TOP_DIR)/synth/cae_top.v $(TOP_FLOW) $(TOP_SDC) tools/tools.mk $(TOP_SLICE_VIEWS) FORCE
	$(stamp)

$(TOP_DIR)/place/3_place.def: $(TOP_DIR)/place.stamp
	rm -rf $(TOP_DIR)/orfs $(TOP_DIR)/place
	$(call layout,flow/cae_top/config.mk,$(TOP_DIR)/orfs,$(TOP_DIR)/synth/cae_top.v,cae_top,place)
	mkdir -p $(TOP_DIR)/place
	cp $(TOP_REPORTS)/placed_* $(TOP_DIR)/place/
	$(call save_stages,$(TOP_RESULTS),$(TOP_DIR)/place,cae_top)
	cat $(TOP_DIR)/place/placed_slack.rpt

place-top: $(TOP_DIR)/place/3_place.def

picture-top: runs/img/cae_top$(CONFIG_SUFFIX)_place.png

runs/img/cae_top$(CONFIG_SUFFIX)_place.png: $(TOP_DIR)/place/3_place.def scripts/picture.tcl
	mkdir -p runs/img
	$(call picture,$(TOP_DIR)/place/3_place.def,$(TECH_LEF) $(STD_LEFS) $(TOP_MACRO_LEFS),$(TOP_DIR)/place/picture.png)
	cp $(TOP_DIR)/place/picture.png $@

# TOP CLOCK TREE AND ROUTING
# As for the slice: each stage in a work folder of its own, started from a copy of the placed database, with a
# stamp over its settings and the database of the stage before.
TOP_ROUTE_DIR     := $(TOP_DIR)/route
TOP_ROUTE_CONFIG  := flow/cae_top/route/config.mk
TOP_ROUTE_RESULTS := $(TOP_ROUTE_DIR)/orfs/results/asap7/cae_top/base
TOP_ROUTE_REPORTS := $(TOP_ROUTE_DIR)/orfs/reports/asap7/cae_top/base
TOP_FINAL_DIR     := $(TOP_DIR)/final
TOP_ROUTE_COMMON  := $(TOP_ROUTE_CONFIG) flow/cae_top/route/rc.tcl flow/cae_top/route/flow.sdc $(TOP_SDC) \
                     flow/cae_top/config.mk tools/tools.mk $(ROUTED_VIEWS)
TOP_CTS_FLOW      := flow/cae_top/route/cts.mk flow/cae_top/route/pre_cts.tcl flow/cae_top/route/post_cts.tcl flow/common/port_buffers.tcl \
                     flow/cae_top/route/clock.tcl flow/cae_top/route/htree.tcl
TOP_GRT_FLOW      := flow/cae_top/route/grt.mk flow/cae_top/route/pre_grt.tcl flow/cae_top/route/post_grt.tcl flow/common/vt_recover.tcl \
                     flow/cae_top/route/htree.tcl flow/cae_top/route/wires.tcl flow/cae_top/route/classes.tcl
TOP_DETAIL_FLOW   := flow/cae_top/route/detail.mk flow/cae_top/route/post_drt.tcl flow/cae_top/route/wires.tcl
TOP_FINAL_FLOW    := flow/cae_top/route/final.mk flow/cae_top/route/pre_final.tcl flow/cae_top/route/final.tcl \
                     flow/cae_top/route/clock.tcl

.PHONY: route-top gds-top picture-top-route

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place/3_place.def $(TOP_ROUTE_COMMON) $(TOP_CTS_FLOW) FORCE
	$(stamp)

# The derivative balances the spine's tree to the slices' mean register arrival, measured on the routed slice at
# SS for each clock slew (flow/cae_top/route/slice_arrival.tcl).
TOP_SLICE_ARRIVAL := $(TOP_ROUTE_DIR)/slice_arrival.txt

$(TOP_SLICE_ARRIVAL): $(ROUTED_VIEWS) flow/cae_top/route/slice_arrival.tcl $(SLICE_SDC)
	mkdir -p $(TOP_ROUTE_DIR)
	ARRIVAL_ODB=$(ROUTE_RESULTS)/6_final.odb ARRIVAL_SPEF=$(FINAL_DIR)/cae_slice.spef ARRIVAL_FILE=$@ \
	  ARRIVAL_LIBS='$(STD_LIBS) $(SRAM_LIBS)' SDC_NO_DRIVER=1 \
	  $(call layout_script,flow/cae_top/route/slice_arrival.tcl,$(TOP_ROUTE_DIR)/slice_arrival.log)

ifneq ($(WINDOW_DEPTH),)
$(TOP_DIR)/cts.stamp: $(TOP_SLICE_ARRIVAL)
endif

$(TOP_ROUTE_RESULTS)/4_cts.odb: $(TOP_DIR)/cts.stamp
	mkdir -p $(TOP_ROUTE_RESULTS) && rm -f $(TOP_ROUTE_RESULTS)/3_* $(TOP_ROUTE_RESULTS)/4_*
	cp $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_ROUTE_RESULTS)/
	$(call route_layout,$(TOP_ROUTE_CONFIG),$(TOP_ROUTE_DIR)/orfs,do-4_1_cts do-4_cts,$(TOP_ROUTE_DIR)/cts.log)
	cat $(TOP_ROUTE_REPORTS)/4_cts_taps.rpt $(TOP_ROUTE_REPORTS)/4_cts_balance.rpt

$(TOP_DIR)/grt.stamp: $(TOP_ROUTE_RESULTS)/4_cts.odb $(TOP_GRT_FLOW) FORCE
	$(stamp)

$(TOP_ROUTE_RESULTS)/5_1_grt.odb: $(TOP_DIR)/grt.stamp
	rm -f $(TOP_ROUTE_RESULTS)/5_1_*
	$(call route_layout,$(TOP_ROUTE_CONFIG),$(TOP_ROUTE_DIR)/orfs,do-5_1_grt,$(TOP_ROUTE_DIR)/grt.log)
	cat $(TOP_ROUTE_REPORTS)/5_1_grt_slack.rpt

$(TOP_DIR)/detail.stamp: $(TOP_ROUTE_RESULTS)/5_1_grt.odb $(TOP_DETAIL_FLOW) FORCE
	$(stamp)

$(TOP_ROUTE_RESULTS)/5_route.odb: $(TOP_DIR)/detail.stamp
	rm -f $(TOP_ROUTE_RESULTS)/5_2_* $(TOP_ROUTE_RESULTS)/5_3_* $(TOP_ROUTE_RESULTS)/5_route.*
	$(call route_layout,$(TOP_ROUTE_CONFIG),$(TOP_ROUTE_DIR)/orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_ROUTE_DIR)/detail.log)

route-top: $(TOP_ROUTE_RESULTS)/5_route.odb

# TOP GDS
# The final report writes the DEF, netlist and SPEF, and the GDS takes in the slice's own GDS.
$(TOP_DIR)/final.stamp: $(TOP_ROUTE_RESULTS)/5_route.odb $(TOP_FINAL_FLOW) $(FINAL_DIR)/cae_slice.gds FORCE
	$(stamp)

$(TOP_FINAL_DIR)/cae_top.gds: $(TOP_DIR)/final.stamp
	rm -rf $(TOP_FINAL_DIR) $(TOP_ROUTE_RESULTS)/6_*
	$(call route_layout,$(TOP_ROUTE_CONFIG),$(TOP_ROUTE_DIR)/orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(TOP_ROUTE_DIR)/final.log)
	mkdir -p $(TOP_FINAL_DIR)
	cp $(TOP_ROUTE_RESULTS)/6_final.def $(TOP_FINAL_DIR)/cae_top.def
	cp $(TOP_ROUTE_RESULTS)/6_final.v $(TOP_FINAL_DIR)/cae_top.v
	cp $(TOP_ROUTE_RESULTS)/6_final.spef $(TOP_FINAL_DIR)/cae_top.spef
	cp $(TOP_ROUTE_RESULTS)/6_final.gds $(TOP_FINAL_DIR)/cae_top.gds
	cat $(TOP_ROUTE_REPORTS)/6_final_slack.rpt $(TOP_ROUTE_REPORTS)/6_final_taps.rpt

$(TOP_FINAL_DIR)/cae_top.def: $(TOP_FINAL_DIR)/cae_top.gds

gds-top: $(TOP_FINAL_DIR)/cae_top.gds

# TOP VIEWS AND CONSTRAINTS
# The chip's own LEF and one timing view a corner, as for the slice, and the final SDC of both levels beside
# their GDS.
TOP_VIEW_DIR := $(TOP_DIR)/views

.PHONY: views-top sdc-final

$(TOP_DIR)/views.stamp: $(TOP_FINAL_DIR)/cae_top.def flow/cae_top/route/views.tcl $(TOP_SDC) $(ROUTED_VIEWS) FORCE
	$(stamp)

$(TOP_VIEW_DIR)/cae_top.lef: $(TOP_DIR)/views.stamp
	rm -rf $(TOP_VIEW_DIR) && mkdir -p $(TOP_VIEW_DIR)
	$(foreach corner,slow fast typical,\
	  VIEW_ODB=$(TOP_ROUTE_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_FINAL_DIR)/cae_top.spef VIEW_DIR=$(TOP_VIEW_DIR) \
	  VIEW_CORNER=$(corner) VIEW_LIBS='$(VIEW_LIBS_$(corner)) $(SLICE_ABSTRACT)/cae_slice_$(corner).lib' \
	  $(call layout_script,flow/cae_top/route/views.tcl,$(TOP_VIEW_DIR)/$(corner).log);)

views-top: $(TOP_VIEW_DIR)/cae_top.lef

$(FINAL_DIR)/cae_slice.sdc: $(FINAL_DIR)/cae_slice.gds
	cp $(ROUTE_RESULTS)/6_final.sdc $@

$(TOP_FINAL_DIR)/cae_top.sdc: $(TOP_FINAL_DIR)/cae_top.gds
	cp $(TOP_ROUTE_RESULTS)/6_final.sdc $@

sdc-final: $(FINAL_DIR)/cae_slice.sdc $(TOP_FINAL_DIR)/cae_top.sdc

picture-top-route: runs/img/cae_top$(CONFIG_SUFFIX)_route.png runs/img/cae_top$(CONFIG_SUFFIX)_clock.png runs/img/cae_top$(CONFIG_SUFFIX)_htree.png

TOP_PICTURE_LEFS = $(TECH_LEF) $(STD_LEFS) $(TOP_MACRO_LEFS)

runs/img/cae_top$(CONFIG_SUFFIX)_route.png: $(TOP_FINAL_DIR)/cae_top.def flow/cae_top/route/picture.tcl
	mkdir -p runs/img
	$(call picture_script,flow/cae_top/route/picture.tcl,$(TOP_FINAL_DIR)/cae_top.def,$(TOP_PICTURE_LEFS),$(TOP_FINAL_DIR)/picture.png)
	cp $(TOP_FINAL_DIR)/picture.png $@

runs/img/cae_top$(CONFIG_SUFFIX)_clock.png: $(TOP_FINAL_DIR)/cae_top.def flow/cae_top/route/picture.tcl
	mkdir -p runs/img
	PICTURE_CLOCK=1 $(call picture_script,flow/cae_top/route/picture.tcl,$(TOP_FINAL_DIR)/cae_top.def,$(TOP_PICTURE_LEFS),$(TOP_FINAL_DIR)/clock.png)
	cp $(TOP_FINAL_DIR)/clock.png $@

runs/img/cae_top$(CONFIG_SUFFIX)_htree.png: $(TOP_FINAL_DIR)/cae_top.def flow/cae_top/route/picture.tcl
	mkdir -p runs/img
	PICTURE_CLOCK=1 PICTURE_HTREE=1 $(call picture_script,flow/cae_top/route/picture.tcl,$(TOP_FINAL_DIR)/cae_top.def,$(TOP_PICTURE_LEFS),$(TOP_FINAL_DIR)/htree.png)
	cp $(TOP_FINAL_DIR)/htree.png $@

# OWN CHECKS
# These read the flow's results as they stand and never remake them, so that a check cannot start a placement
# or a route under a running flow. A result that is missing fails the check.
OWN_DIR     := $(BUILD)/own$(CONFIG_SUFFIX)
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SLICE_ODB   := $(SLICE_RESULTS)/3_place.odb
TOP_ODB     := $(TOP_RESULTS)/3_place.odb
TOP_FINAL_ODB := $(TOP_DIR)/route/orfs/results/asap7/cae_top/base/6_final.odb

.PHONY: xcheck scan-check cell-mix
xcheck scan-check cell-mix: THREADS := 3

# $(call need,FILE,CHECK)
need = test -f $(1) || { echo "$(2): $(1) is missing"; exit 1; }

# Reset from an unknown start, in four states, on the RTL (or a copy of it in XCHECK_RTL_DIR).
XCHECK_DIR     := $(OWN_DIR)/xcheck
XCHECK_RTL_DIR ?= rtl
XCHECK_RTL     = $(sort $(wildcard $(XCHECK_RTL_DIR)/lib/*.v $(XCHECK_RTL_DIR)/slice/*.v $(XCHECK_RTL_DIR)/spine/*.v))
XCHECK_MODELS  = $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v) $(wildcard sim/*.v)

xcheck:
	@$(call need,$(XCHECK_RTL_DIR)/spine/cae_top.v,xcheck)
	mkdir -p $(XCHECK_DIR)
	$(call simulate,reset_xcheck_tb,$(XCHECK_DIR)/sim.log,$(XCHECK_MODELS),tb/cae_model.sv $(XCHECK_RTL) tests/cases/reset_xcheck_tb.sv,,$(RTL_DEFINES))

# Scan shift through every chain of the placed slice, of the routed slice when it exists, and of the placed
# top with the placed slice in it. SCAN_SLICE_NETLIST takes another slice netlist in place of the placed one.
SCAN_DIR           := $(OWN_DIR)/scan
SCAN_MODELS         = $(SCAN_DIR)/cells.v $(wildcard sim/*.v)
SCAN_SLICE_NETLIST ?= $(SCAN_DIR)/cae_slice/cae_slice.v
# The tag SRAM model counts its instances into the bench's package, so every run that reads it compiles the
# package too.
SCAN_BENCH         := tb/cae_model.sv tests/cases/scan_shift_tb.sv

# $(call scan_shift,DIR,DUT,NETLIST,LIBRARIES,CHAIN_OPTIONS)
define scan_shift
	scripts/scan_chains.py --netlist $(3) $(5) --out $(1)/chains.svh
	$(call simulate,scan_shift_tb,$(1)/sim.log,$(SCAN_MODELS) $(4),$(3) $(SCAN_BENCH),$(1),SCAN_DUT=$(2))
endef

scan-check:
	@$(call need,$(SLICE_ODB),scan-check)
	mkdir -p $(SCAN_DIR)/cae_slice $(SCAN_DIR)/cae_slice_routed $(SCAN_DIR)/cae_top
	scripts/scan_cells.py --kit $(CELL_MODELS) --out $(SCAN_DIR)/cells.v
	SCAN_ODB=$(SLICE_ODB) SCAN_NETLIST=$(SCAN_DIR)/cae_slice/cae_slice.v \
	  $(call layout_script,scripts/scan_netlist.tcl,$(SCAN_DIR)/cae_slice/netlist.log)
	$(call scan_shift,$(SCAN_DIR)/cae_slice,cae_slice,$(SCAN_SLICE_NETLIST))
	$(if $(wildcard $(FINAL_DIR)/cae_slice.v),\
	  cp $(FINAL_DIR)/cae_slice.v $(SCAN_DIR)/cae_slice_routed/cae_slice.v)
	$(if $(wildcard $(FINAL_DIR)/cae_slice.v),\
	  $(call scan_shift,$(SCAN_DIR)/cae_slice_routed,cae_slice,$(SCAN_DIR)/cae_slice_routed/cae_slice.v))
	$(if $(wildcard $(TOP_ODB)),\
	  SCAN_ODB=$(TOP_ODB) SCAN_NETLIST=$(SCAN_DIR)/cae_top/cae_top.v \
	  $(call layout_script,scripts/scan_netlist.tcl,$(SCAN_DIR)/cae_top/netlist.log))
	$(if $(wildcard $(TOP_ODB)),\
	  $(call scan_shift,$(SCAN_DIR)/cae_top,cae_top,$(SCAN_DIR)/cae_top/cae_top.v,$(SCAN_SLICE_NETLIST),--slice-netlist $(SCAN_SLICE_NETLIST)))
	$(if $(and $(wildcard $(TOP_FINAL_ODB)),$(wildcard $(FINAL_DIR)/cae_slice.v)),\
	  mkdir -p $(SCAN_DIR)/cae_top_routed && SCAN_ODB=$(TOP_FINAL_ODB) SCAN_NETLIST=$(SCAN_DIR)/cae_top_routed/cae_top.v \
	  $(call layout_script,scripts/scan_netlist.tcl,$(SCAN_DIR)/cae_top_routed/netlist.log))
	$(if $(and $(wildcard $(TOP_FINAL_ODB)),$(wildcard $(FINAL_DIR)/cae_slice.v)),\
	  $(call scan_shift,$(SCAN_DIR)/cae_top_routed,cae_top,$(SCAN_DIR)/cae_top_routed/cae_top.v,$(SCAN_DIR)/cae_slice_routed/cae_slice.v,--slice-netlist $(SCAN_DIR)/cae_slice_routed/cae_slice.v))

# Hold-buffer area and SLVT share of the placed slice, the routed slice when it exists, and the placed top.
CELL_MIX_DIR        := $(OWN_DIR)/cell_mix
CELL_MIX_HOLD_LIMIT ?= 10
CELL_MIX_SLVT_LIMIT ?= 32

# $(call cell_mix,DEF,LEFS,NAME)
define cell_mix
	MIX_DEF=$(1) MIX_LEFS='$(2)' MIX_REPORT=$(CELL_MIX_DIR)/$(3).rpt \
	  MIX_HOLD_LIMIT=$(CELL_MIX_HOLD_LIMIT) MIX_SLVT_LIMIT=$(CELL_MIX_SLVT_LIMIT) \
	  $(call layout_script,scripts/cell_mix.tcl,$(CELL_MIX_DIR)/$(3).log)
endef

cell-mix:
	@$(call need,$(SLICE_DIR)/place/3_place.def,cell-mix)
	mkdir -p $(CELL_MIX_DIR)
	$(call cell_mix,$(SLICE_DIR)/place/3_place.def,$(TECH_LEF) $(STD_LEFS) $(SRAM_LEFS),cae_slice_place)
	cat $(CELL_MIX_DIR)/cae_slice_place.rpt
	$(if $(wildcard $(FINAL_DIR)/cae_slice.def),\
	  $(call cell_mix,$(FINAL_DIR)/cae_slice.def,$(TECH_LEF) $(STD_LEFS) $(SRAM_LEFS),cae_slice_final) \
	  && cat $(CELL_MIX_DIR)/cae_slice_final.rpt)
	$(if $(and $(wildcard $(TOP_DIR)/place/3_place.def),$(wildcard $(TOP_MACRO_LEFS))),\
	  $(call cell_mix,$(TOP_DIR)/place/3_place.def,$(TECH_LEF) $(STD_LEFS) $(TOP_MACRO_LEFS),cae_top_place) \
	  && cat $(CELL_MIX_DIR)/cae_top_place.rpt)
	$(if $(and $(wildcard $(TOP_DIR)/final/cae_top.def),$(wildcard $(TOP_MACRO_LEFS))),\
	  $(call cell_mix,$(TOP_DIR)/final/cae_top.def,$(TECH_LEF) $(STD_LEFS) $(TOP_MACRO_LEFS),cae_top_final) \
	  && cat $(CELL_MIX_DIR)/cae_top_final.rpt)

include mk/flat.mk
include mk/power.mk
include mk/handoff.mk
include mk/mutants.mk
include mk/probes.mk
include mk/equivalence.mk

# VERIFICATION AND SIGN-OFF
ci:
	scripts/ci.sh

tools-check:
	@$(TOOL_VERSIONS)

bench:
	signoff run $(TOP_CONFIG) --only design,bench --out build/signoff_bench$(CONFIG_SUFFIX)

model:
	model/run.sh

# Both levels from the RTL to GDS, the sign-off command on each, and the project's own checks.
signoff:
	scripts/signoff.sh

# The same with the sign-off command's release bars at both levels (nothing may be open), and then the
# hand-off views, which are gathered whatever the verdict.
release:
	RELEASE=1 scripts/signoff.sh; status=$$?; $(MAKE) --no-print-directory handoff || exit 1; \
	  $(MAKE) --no-print-directory digests || exit 1; exit $$status

# Checksums of the final layouts and netlists of both levels and of the hand-off netlists, the GDS with its
# time stamps zeroed, so that a rebuild can be compared with a release.
DIGESTS := $(BUILD)/digests$(CONFIG_SUFFIX).txt
digests:
	@set -e; : > $(DIGESTS).tmp; \
	for level in cae_slice cae_top; do \
	  final=$(BUILD)/$${level}$(CONFIG_SUFFIX)/final; handoff=$(HANDOFF_DIR)/$$level; \
	  for file in $$final/$$level.v $$final/$$level.def $$final/$$level.spef \
	      $$handoff/$$level.logical.v $$handoff/$$level.physical.v; do \
	    sha256sum $$file >> $(DIGESTS).tmp; done; \
	  scripts/gds_digest.py $$final/$$level.gds >> $(DIGESTS).tmp; done; \
	mv $(DIGESTS).tmp $(DIGESTS); cat $(DIGESTS)

versions:
	@$(TOOL_VERSIONS)
