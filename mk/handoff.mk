# HAND-OFF
# Both levels' views for integration, in build/handoff/<level>. The LEF and the Liberty views are those of
# views-slice and views-top. The SDC of each mode and both netlists are written here from the final database,
# and the rest is copied as it stands. No flow and no own check runs from here: a report that is missing
# fails the target. The read-back step runs last, in fresh sessions.
.PHONY: handoff handoff-current handoff-read
handoff handoff-current handoff-read: THREADS := 2

HANDOFF_DIR     := $(BUILD)/handoff$(CONFIG_SUFFIX)
HANDOFF_READ    := $(HANDOFF_DIR)/readback
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow fast typical
# The views are compared with the netlists in the timer that wrote them, since two timers' delay calculations
# differ (tools/readback.mk). The open timer reads the netlists again in functional mode: their slack must not be
# negative there either, and its slack at each compared port is listed beside the first timer's, not judged.
include tools/readback.mk
HANDOFF_TIMER      := $(READBACK_TIMER)
HANDOFF_OPEN_TIMER := $(READBACK_OPEN_TIMER)
# The layout tool's interpreter does not search the system's Tcl folders, where the JSON package lies.
HANDOFF_TCLLIB     := $(shell echo 'puts [join $$auto_path]' | tclsh)

HANDOFF_LIBS_cae_slice_SS := $(STD_LIBS) $(SRAM_LIBS)
HANDOFF_LIBS_cae_slice_FF := $(STD_LIBS_FAST) $(SRAM_LIBS)
HANDOFF_LIBS_cae_top_SS   := $(STD_LIBS) $(HANDOFF_DIR)/cae_slice/cae_slice_slow.lib
HANDOFF_LIBS_cae_top_FF   := $(STD_LIBS_FAST) $(HANDOFF_DIR)/cae_slice/cae_slice_fast.lib
HANDOFF_LEFS_cae_slice    := $(TECH_LEF) $(STD_LEFS) $(SRAM_LEFS)
HANDOFF_LEFS_cae_top      := $(TECH_LEF) $(STD_LEFS) $(HANDOFF_DIR)/cae_slice/cae_slice.lef

HANDOFF_ODB_cae_slice  := $(ROUTE_RESULTS)/6_final.odb
HANDOFF_ODB_cae_top    := $(TOP_ROUTE_RESULTS)/6_final.odb
HANDOFF_VIEWS_cae_slice := $(SLICE_ABSTRACT)
HANDOFF_VIEWS_cae_top   := $(TOP_VIEW_DIR)
HANDOFF_FINAL_cae_slice := $(FINAL_DIR)
HANDOFF_FINAL_cae_top   := $(TOP_FINAL_DIR)

# Ports at which each level's Liberty views are compared with its netlist, in functional mode at SS and FF.
HANDOFF_PORTS_cae_slice := post_valid post_data[0] post_irq cfg_done cpl_fl_ready idle \
                           cpl_fl_data[8] cpl_nw_valid cfg_addr[0] post_ready ts_value[0] rst_n
HANDOFF_PORTS_cae_top   := post_valid post_data[100] irq_valid irq_vector[0] ahb_hreadyout ahb_hrdata[3] fl_ready nw_ready \
                           fl_valid fl_data[8] nw_valid nw_data[8] ahb_haddr[4] ahb_hwdata[3] post_ready irq_ready

HANDOFF_TAPS   := $(TOP_ROUTE_REPORTS)/6_final_taps.rpt
HANDOFF_CLOCK  := $(CLOCK_DIR)/clock_report.txt

# $(call handoff_level,LEVEL)
define handoff_level
	@$(foreach file,$(HANDOFF_ODB_$(1)) $(HANDOFF_FINAL_$(1))/$(1).gds $(HANDOFF_FINAL_$(1))/$(1).spef \
	  $(HANDOFF_VIEWS_$(1))/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib),\
	  $(call need,$(file),handoff);)
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)/written
	cp $(HANDOFF_FINAL_$(1))/$(1).gds $(HANDOFF_FINAL_$(1))/$(1).spef $(HANDOFF_VIEWS_$(1))/$(1).lef $(HANDOFF_DIR)/$(1)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	$(foreach mode,$(HANDOFF_MODES),\
	  HANDOFF_LIBS_SLOW='$(HANDOFF_LIBS_$(1)_SS)' HANDOFF_LIBS_FAST='$(HANDOFF_LIBS_$(1)_FF)' \
	  HANDOFF_ODB=$(HANDOFF_ODB_$(1)) HANDOFF_SPEF=$(HANDOFF_FINAL_$(1))/$(1).spef HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(mode) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/written/$(1).$(mode).sdc \
	  $(if $(filter func,$(mode)),HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).logical.v HANDOFF_PHYSICAL=$(HANDOFF_DIR)/$(1)/$(1).physical.v) \
	  $(call layout_script,scripts/handoff_write.tcl,$(HANDOFF_DIR)/$(1)/written/$(mode).log) && \
	  scripts/handoff_reasons.py --constraints constraints/$(1).$(mode).sdc --grade '$(GRADE)' \
	    --written $(HANDOFF_DIR)/$(1)/written/$(1).$(mode).sdc --out $(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc || exit 1;)
endef

# $(call handoff_design,LEVEL,MODE,CORNER,PORTS[,TIMER,RUN SUFFIX])
define handoff_design
	HANDOFF_STEP=design HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_READ_DIR=$(HANDOFF_READ) HANDOFF_RUN=$(1)_$(2)_$(3)$(6) $(if $(4),HANDOFF_PORTS='$(HANDOFF_PORTS_$(1))') \
	  HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' HANDOFF_LIBS='$(HANDOFF_LIBS_$(1)_$(3))' HANDOFF_TCLLIB='$(HANDOFF_TCLLIB)' \
	  $(or $(5),$(HANDOFF_TIMER)) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_read.tcl \
	  > $(HANDOFF_READ)/$(1)_$(2)_$(3)$(6).log 2>&1 || { tail -20 $(HANDOFF_READ)/$(1)_$(2)_$(3)$(6).log; exit 1; }
endef

# $(call handoff_model,LEVEL,CORNER,STANDARD_LIBS,PORTS)
define handoff_model
	HANDOFF_STEP=model HANDOFF_LEVEL=$(1) HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) HANDOFF_PERIOD=$(GRADE_PERIOD_PS) \
	  HANDOFF_READ_DIR=$(HANDOFF_READ) HANDOFF_RUN=$(1)_view_$(2) $(if $(4),HANDOFF_PORTS='$(HANDOFF_PORTS_$(1))') \
	  HANDOFF_LEFS='$(TECH_LEF) $(HANDOFF_DIR)/$(1)/$(1).lef' HANDOFF_LIBS='$(3) $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib' \
	  HANDOFF_TCLLIB='$(HANDOFF_TCLLIB)' $(HANDOFF_TIMER) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_read.tcl \
	  > $(HANDOFF_READ)/$(1)_view_$(2).log 2>&1 || { tail -20 $(HANDOFF_READ)/$(1)_view_$(2).log; exit 1; }
endef

HANDOFF_DESIGN_RUNS := $(foreach level,cae_slice cae_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))
HANDOFF_MODEL_RUNS  := $(foreach level,cae_slice cae_top,$(foreach corner,$(HANDOFF_CORNERS),$(level)_view_$(corner)))
HANDOFF_OPEN_RUNS   := $(foreach level,cae_slice cae_top,$(foreach corner,SS FF,$(level)_func_$(corner)_open))

# Stops before the views are remade when a stage of either layout would run again. HANDOFF_AS_BUILT=1 takes
# the views as they stand instead, and lists the stages whose inputs changed in the folder.
HANDOFF_LAYOUT := handoff-current $(if $(HANDOFF_AS_BUILT),,views-slice views-top)

handoff-current:
	@$(call need,$(ROUTED_VIEWS),handoff)
	@$(call need,$(TOP_VIEW_DIR)/cae_top.lef,handoff)
	mkdir -p $(HANDOFF_DIR)
	scripts/handoff_current.py --make '$(MAKE)' $(if $(HANDOFF_AS_BUILT),--record $(HANDOFF_DIR)/changed_stages.txt) \
	  views-slice views-top

.NOTPARALLEL: handoff
handoff: $(HANDOFF_LAYOUT)
	@$(call need,$(HANDOFF_TAPS),handoff)
	@$(call need,$(HANDOFF_CLOCK),handoff)
	@$(call need,doc/budgets.rst,handoff)
	mkdir -p $(HANDOFF_DIR)
	$(if $(HANDOFF_AS_BUILT),,rm -f $(HANDOFF_DIR)/changed_stages.txt)
	$(call handoff_level,cae_slice)
	$(call handoff_level,cae_top)
	cp $(HANDOFF_TAPS) $(HANDOFF_DIR)/cae_top/taps.rpt
	cp $(HANDOFF_CLOCK) $(HANDOFF_DIR)/cae_top/clock_report.txt
	cp doc/budgets.rst $(HANDOFF_DIR)/cae_slice/budgets.rst
	$(MAKE) --no-print-directory handoff-read
	cd $(HANDOFF_DIR) && find cae_slice cae_top -maxdepth 1 -type f | sort | xargs sha256sum > manifest.sha256

# Each view read once in a session of its own, with no script of the flow or of the sign-off command. Any
# message of a read fails the step but these: the platform's libraries give STA-1212 in the open timer (a
# timing group on an output pin), the view sessions read the standard cells' Liberty without their LEF
# (ORD-2056), and the messages of the first timer that tools/readback.mk lists with their reasons.
HANDOFF_READ_ALLOW := STA-1212 ORD-2056 $(READBACK_LAYOUT_ALLOW)

handoff-read:
	@$(foreach file,$(foreach level,cae_slice cae_top,$(HANDOFF_DIR)/$(level)/$(level).logical.v \
	  $(HANDOFF_DIR)/$(level)/$(level).physical.v $(HANDOFF_DIR)/$(level)/$(level).gds),$(call need,$(file),handoff-read);)
	rm -rf $(HANDOFF_READ) && mkdir -p $(HANDOFF_READ)
	$(foreach level,cae_slice cae_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,\
	  $(call handoff_design,$(level),$(mode),$(corner),$(filter func,$(mode)));)))
	$(foreach level,cae_slice cae_top,$(foreach corner,SS FF,\
	  $(call handoff_design,$(level),func,$(corner),ports,$(HANDOFF_OPEN_TIMER),_open);))
	$(foreach level,cae_slice cae_top,$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_model,$(level),$(corner),$(STD_LIBS$(if $(filter fast,$(corner)),_FAST)$(if $(filter typical,$(corner)),_TYPICAL)),$(filter-out typical,$(corner)));))
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_DIR)/cae_slice/cae_slice.gds --top cae_slice \
	  --netlist $(HANDOFF_DIR)/cae_slice/cae_slice.physical.v --empty 'fake*' --report $(HANDOFF_READ)/cae_slice_gds.txt \
	  > $(HANDOFF_READ)/cae_slice_gds.log 2>&1 || { cat $(HANDOFF_READ)/cae_slice_gds.log; exit 1; }
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_DIR)/cae_top/cae_top.gds --top cae_top --macro cae_slice \
	  --netlist $(HANDOFF_DIR)/cae_top/cae_top.physical.v --netlist $(HANDOFF_DIR)/cae_slice/cae_slice.physical.v \
	  --empty 'fake*' --report $(HANDOFF_READ)/cae_top_gds.txt \
	  > $(HANDOFF_READ)/cae_top_gds.log 2>&1 || { cat $(HANDOFF_READ)/cae_top_gds.log; exit 1; }
	scripts/handoff_summary.py --dir $(HANDOFF_READ) --allow $(HANDOFF_READ_ALLOW) --design $(HANDOFF_DESIGN_RUNS) $(HANDOFF_OPEN_RUNS) \
	  --model $(HANDOFF_MODEL_RUNS) \
	  --compare $(foreach level,cae_slice cae_top,$(level)_view_slow=$(level)_func_SS $(level)_view_fast=$(level)_func_FF) \
	  --beside $(foreach level,cae_slice cae_top,$(foreach corner,SS FF,$(level)_func_$(corner)=$(level)_func_$(corner)_open)) \
	  --gds $(HANDOFF_READ)/cae_slice_gds.txt $(HANDOFF_READ)/cae_top_gds.txt --out $(HANDOFF_DIR)/readback.txt
