include tools/tools.mk

BUILD     := build
SLICE_DIR := $(BUILD)/cae_slice
TOP_DIR   := $(BUILD)/cae_top

LIB_RTL   := $(sort $(wildcard rtl/lib/*.v))
SLICE_RTL := $(LIB_RTL) $(sort $(wildcard rtl/slice/*.v))
SPINE_RTL := $(LIB_RTL) $(sort $(wildcard rtl/spine/*.v))

SLICE_SDC  := $(wildcard constraints/cae_slice.*.sdc)
TOP_SDC    := $(wildcard constraints/cae_top.*.sdc)
COMMON_FLOW := $(wildcard flow/common/*.tcl) scripts/picture.tcl
SLICE_FLOW := flow/cae_slice/config.mk $(wildcard flow/cae_slice/*.tcl) $(COMMON_FLOW)
TOP_FLOW   := flow/cae_top/config.mk $(wildcard flow/cae_top/*.tcl) $(COMMON_FLOW)

SLICE_RESULTS := $(SLICE_DIR)/orfs/results/asap7/cae_slice/base
SLICE_REPORTS := $(SLICE_DIR)/orfs/reports/asap7/cae_slice/base
TOP_RESULTS   := $(TOP_DIR)/orfs/results/asap7/cae_top/base
TOP_REPORTS   := $(TOP_DIR)/orfs/reports/asap7/cae_top/base

STAGES := 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place

.PHONY: all synth-slice place-slice equivalence-slice abstract-slice synth-top place-top \
        picture-slice picture-top floorplan-check bench model signoff versions FORCE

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

$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/synth/cae_slice.v $(SLICE_FLOW) $(SLICE_SDC) tools/tools.mk FORCE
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

picture-slice: runs/img/cae_slice_place.png

runs/img/cae_slice_place.png: $(SLICE_DIR)/place/3_place.def scripts/picture.tcl
	mkdir -p runs/img
	$(call picture,$(SLICE_DIR)/place/3_place.def,$(TECH_LEF) $(STD_LEFS) $(SRAM_LEFS),$(SLICE_DIR)/place/picture.png)
	cp $(SLICE_DIR)/place/picture.png $@

# SLICE ABSTRACT
# The top takes the placed slice as a macro: its LEF and one timing view per corner, each written in a session
# of its own from constraints without the driving cell.
SLICE_ABSTRACT := $(SLICE_DIR)/views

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

# TOP
TOP_MACRO_LIBS := $(SLICE_ABSTRACT)/cae_slice_slow.lib
TOP_MACRO_LEFS := $(SLICE_ABSTRACT)/cae_slice.lef

$(TOP_DIR)/synth.stamp: $(SPINE_RTL) rtl/slice/cae_slice.v $(TOP_SDC) tools/synth.tcl tools/tools.mk \
                        $(SLICE_ABSTRACT)/cae_slice.lef FORCE
	$(stamp)

$(TOP_DIR)/synth/cae_top.v: $(TOP_DIR)/synth.stamp
	$(call synthesize,cae_top,$(TOP_DIR)/synth,constraints/cae_top.func.sdc,$(SPINE_RTL) rtl/slice/cae_slice.v,cae_slice,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

synth-top: $(TOP_DIR)/synth/cae_top.v

$(TOP_DIR)/place.stamp: $(TOP_DIR)/synth/cae_top.v $(TOP_FLOW) $(TOP_SDC) tools/tools.mk FORCE
	$(stamp)

$(TOP_DIR)/place/3_place.def: $(TOP_DIR)/place.stamp
	rm -rf $(TOP_DIR)/orfs $(TOP_DIR)/place
	$(call layout,flow/cae_top/config.mk,$(TOP_DIR)/orfs,$(TOP_DIR)/synth/cae_top.v,cae_top,place)
	mkdir -p $(TOP_DIR)/place
	cp $(TOP_REPORTS)/placed_* $(TOP_DIR)/place/
	$(call save_stages,$(TOP_RESULTS),$(TOP_DIR)/place,cae_top)
	cat $(TOP_DIR)/place/placed_slack.rpt

place-top: $(TOP_DIR)/place/3_place.def

picture-top: runs/img/cae_top_place.png

runs/img/cae_top_place.png: $(TOP_DIR)/place/3_place.def scripts/picture.tcl
	mkdir -p runs/img
	$(call picture,$(TOP_DIR)/place/3_place.def,$(TECH_LEF) $(STD_LEFS) $(TOP_MACRO_LEFS),$(TOP_DIR)/place/picture.png)
	cp $(TOP_DIR)/place/picture.png $@

# VERIFICATION AND SIGN-OFF
bench:
	signoff run signoff/cae_top.toml --only design,bench --out build/signoff_bench

model:
	model/run.sh

# The full rebuild (clock tree, routing and both levels' sign-off) is not in this Makefile yet.
signoff:
	@echo "signoff: the routed flow is not set up yet; nothing was signed off"
	@exit 1

versions:
	@$(TOOL_VERSIONS)
