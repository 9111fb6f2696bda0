# FLAT TIMING AND CLOCK REPORT
# Both time cae_top with the slices read as netlists, each instance with its own copy of the slice's SPEF, one
# session a corner and mode with only that corner's libraries. Once the top is routed they take its netlist
# and SPEF from build/cae_top/final. Until then its netlist and estimated wires come from the placed database,
# and flat timing keeps the clocks ideal, since the top has no tree.
.PHONY: flat-timing clock-report
flat-timing clock-report: THREADS := 4

FLAT_DIR    := $(OWN_DIR)/flat
FLAT_PLACED := $(FLAT_DIR)/placed
CLOCK_DIR   := $(OWN_DIR)/clock

ifneq ($(wildcard $(TOP_DIR)/final/cae_top.spef),)
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final/cae_top.v
FLAT_TOP_SPEF    ?= $(TOP_DIR)/final/cae_top.spef
FLAT_TOP_ORIGIN  ?= routed top, extracted
FLAT_CLOCKS      ?= propagated
else
FLAT_TOP_NETLIST ?= $(FLAT_PLACED)/cae_top.v
FLAT_TOP_SPEF    ?= $(FLAT_PLACED)/cae_top.spef
FLAT_TOP_ORIGIN  ?= placed top, wires estimated from the placement, no clock tree
FLAT_CLOCKS      ?= ideal
endif
# The slice likewise: from its final netlist and SPEF once routed, else from its placed database.
ifneq ($(wildcard $(FINAL_DIR)/cae_slice.spef),)
FLAT_SLICE_NETLIST ?= $(FINAL_DIR)/cae_slice.v
FLAT_SLICE_SPEF    ?= $(FINAL_DIR)/cae_slice.spef
else
FLAT_SLICE_NETLIST ?= $(FLAT_PLACED)/cae_slice.v
FLAT_SLICE_SPEF    ?= $(FLAT_PLACED)/cae_slice.spef
endif
FLAT_LIBS_SS       := $(STD_LIBS) $(SRAM_LIBS)
FLAT_LIBS_FF       := $(STD_LIBS_FAST) $(SRAM_LIBS)

# Drivers with loads that may lack parasitics: the placed top's estimate leaves out the tie cell on post_addr[0],
# and two tie nets into u_slice_ne are joined to their drivers only in the top's file.
FLAT_UNANNOTATED_LIMIT ?= 4

# Added to every -max port delay of the SDC, in ps, to see the port classes fail on a tighter budget.
FLAT_PORT_TIGHTEN ?= 0

CLOCK_INSERTION_LIMIT ?= 595
CLOCK_SKEW_LIMIT      ?= 100
CLOCK_TAP_LIMIT       ?= 20
# The branch wires are mirror images with each via on its nearest tracks, so they may differ by a few track
# steps only.
CLOCK_WIRE_LIMIT      ?= 0.1
CLOCK_TAP_REPORT      ?= $(TOP_ROUTE_REPORTS)/6_final_taps.rpt

# $(call flat_inputs,CHECK)
define flat_inputs
	$(if $(filter $(FLAT_PLACED)/%,$(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)),$(call flat_placed_slice,$(1)))
	@$(foreach file,$(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_LIBS_SS) $(FLAT_LIBS_FF),$(call need,$(file),$(1));)
	$(if $(filter $(FLAT_PLACED)/%,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)),$(call flat_placed,$(1)))
	@$(foreach file,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF),$(call need,$(file),$(1));)
endef

# $(call flat_placed,CHECK)
define flat_placed
	@$(call need,$(TOP_ODB),$(1))
	@$(call need,$(TOP_MACRO_LIBS),$(1))
	mkdir -p $(FLAT_PLACED)
	PLACED_ODB=$(TOP_ODB) PLACED_DIR=$(FLAT_PLACED) PLACED_LIBS='$(FLAT_LIBS_SS) $(TOP_MACRO_LIBS)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,scripts/flat_placed.tcl,$(FLAT_PLACED)/placed.log)
endef

# $(call flat_placed_slice,CHECK)
define flat_placed_slice
	@$(call need,$(SLICE_ODB),$(1))
	mkdir -p $(FLAT_PLACED)
	PLACED_ODB=$(SLICE_ODB) PLACED_DIR=$(FLAT_PLACED) PLACED_NAME=cae_slice PLACED_LIBS='$(FLAT_LIBS_SS)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,scripts/flat_placed.tcl,$(FLAT_PLACED)/placed_slice.log)
endef

# $(call flat_session,SCRIPT,MODE,CORNER,CLOCKS,LOG,OUTPUTS)
define flat_session
	FLAT_LIBS='$(FLAT_LIBS_$(3))' FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_TOP_ORIGIN='$(FLAT_TOP_ORIGIN)' FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_CLOCKS=$(4) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) $(6) \
	  $(call layout_script,$(1),$(5))
endef

FLAT_RUNS := func_SS func_FF shift_SS shift_FF

flat-timing:
	$(call flat_inputs,flat-timing)
	mkdir -p $(FLAT_DIR)
	rm -f $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt $(FLAT_DIR)/$(run).paths) $(FLAT_DIR)/summary.txt
	$(foreach run,$(FLAT_RUNS),\
	  $(call flat_session,scripts/flat_timing.tcl,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(FLAT_CLOCKS),\
	  $(FLAT_DIR)/$(run).log,FLAT_REPORT=$(FLAT_DIR)/$(run).rpt FLAT_PORT_TIGHTEN=$(FLAT_PORT_TIGHTEN)) && tail -1 $(FLAT_DIR)/$(run).log;)
	tclsh scripts/flat_summary.tcl $(FLAT_DIR)/summary.txt $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt)

# Outside delay and slack of each slice port group, from flat timing at SS against the grade's budgets.
.PHONY: flat-budgets
flat-budgets: THREADS := 4
flat-budgets:
	$(call flat_inputs,flat-budgets)
	mkdir -p $(FLAT_DIR)
	$(call flat_session,scripts/flat_budgets.tcl,func,SS,$(FLAT_CLOCKS),$(FLAT_DIR)/budgets.log,FLAT_BUDGETS_REPORT=$(FLAT_DIR)/budgets.txt FLAT_PORT_TIGHTEN=0)
	cat $(FLAT_DIR)/budgets.txt

# The clock report always propagates the clocks. On the placed top that times the top's clock nets unbuffered.
clock-report:
	$(call flat_inputs,clock-report)
	mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/SS.txt $(CLOCK_DIR)/FF.txt $(CLOCK_DIR)/clock_report.txt
	$(foreach corner,SS FF,\
	  $(call flat_session,scripts/clock_arrivals.tcl,func,$(corner),propagated,$(CLOCK_DIR)/$(corner).log,\
	  CLOCK_FIGURES=$(CLOCK_DIR)/$(corner).txt) && tail -1 $(CLOCK_DIR)/$(corner).log;)
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_TAP_LIMIT=$(CLOCK_TAP_LIMIT) \
	  CLOCK_WIRE_LIMIT=$(CLOCK_WIRE_LIMIT) CLOCK_TAP_REPORT=$(CLOCK_TAP_REPORT) \
	  tclsh scripts/clock_report.tcl $(CLOCK_DIR)/clock_report.txt $(CLOCK_DIR)/SS.txt $(CLOCK_DIR)/FF.txt
