# Standard-cell power of the whole chip in the workload's idle window, against its full-load window. The top is
# taken from its final netlist and SPEF once the route has written them. Until then IDLE_POWER_TOP_ODB names a
# database with the clock tree in it, whose wires are estimated from the placement. The placed top has no tree,
# so its clock port would drive every spine register through one unbuffered net.
IDLE_POWER_DIR           := $(OWN_DIR)/power
IDLE_POWER_LIMIT         ?= 15
IDLE_POWER_MIN_ANNOTATED ?= 90
IDLE_POWER_TOP_FINAL     := $(TOP_DIR)/final
IDLE_POWER_VCD           := $(IDLE_POWER_DIR)/activity.vcd
IDLE_POWER_MODELS         = $(IDLE_POWER_DIR)/cells.v $(wildcard sim/*.v)
IDLE_POWER_BENCH         := tb/cae_model.sv tb/cae_tb.sv tests/cases/idle_power_tb.sv
IDLE_POWER_SOURCES        = $(IDLE_POWER_DIR)/cae_top.v $(IDLE_POWER_DIR)/cae_slice.v $(IDLE_POWER_BENCH)
IDLE_POWER_LIBS           = $(STD_LIBS_TYPICAL) $(SRAM_LIBS)
# A speed grade's workload runs at the grade's period, which gives the activity at that clock.
IDLE_POWER_PLUSARGS      := $(if $(GRADE),+period_ns=$(GRADE_PERIOD_NS))

ifneq ($(wildcard $(IDLE_POWER_TOP_FINAL)/cae_top.spef),)
IDLE_POWER_TOP_ODB ?=
else
IDLE_POWER_TOP_ODB ?= $(TOP_DIR)/route/orfs/results/asap7/cae_top/base/4_cts.odb
endif

.PHONY: idle-power
idle-power: THREADS := 3

define idle_power_top_estimated
	@$(call need,$(IDLE_POWER_TOP_ODB),idle-power)
	cp $(IDLE_POWER_TOP_ODB) $(IDLE_POWER_DIR)/cae_top.odb
	SCAN_ODB=$(IDLE_POWER_DIR)/cae_top.odb SCAN_NETLIST=$(IDLE_POWER_DIR)/cae_top.v \
	  $(call layout_script,scripts/scan_netlist.tcl,$(IDLE_POWER_DIR)/netlist.log)
	POWER_LIBS='$(STD_LIBS_TYPICAL) $(SLICE_ABSTRACT)/cae_slice_typical.lib' POWER_TOP_ODB=$(IDLE_POWER_DIR)/cae_top.odb \
	  POWER_TOP_SPEF=$(IDLE_POWER_DIR)/cae_top.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,scripts/power_top_rc.tcl,$(IDLE_POWER_DIR)/rc.log)
endef

define idle_power_top_final
	@$(call need,$(IDLE_POWER_TOP_FINAL)/cae_top.v,idle-power)
	cp $(IDLE_POWER_TOP_FINAL)/cae_top.v $(IDLE_POWER_TOP_FINAL)/cae_top.spef $(IDLE_POWER_DIR)/
endef

# Every input is copied first, so that a flow that rewrites one while the check runs cannot give the simulation
# and the power analysis different netlists.
idle-power:
	@$(call need,$(FINAL_DIR)/cae_slice.v,idle-power)
	@$(call need,$(FINAL_DIR)/cae_slice.spef,idle-power)
	rm -rf $(IDLE_POWER_DIR) && mkdir -p $(IDLE_POWER_DIR)
	cp $(FINAL_DIR)/cae_slice.v $(FINAL_DIR)/cae_slice.spef $(IDLE_POWER_DIR)/
	scripts/scan_cells.py --kit $(CELL_MODELS) --out $(IDLE_POWER_DIR)/cells.v
	$(if $(IDLE_POWER_TOP_ODB),$(idle_power_top_estimated),$(idle_power_top_final))
	$(call simulate_plusargs,idle_power_tb,$(IDLE_POWER_DIR)/sim.log,$(IDLE_POWER_MODELS),$(IDLE_POWER_SOURCES),tb,POWER_VCD='"$(IDLE_POWER_VCD)"' $(RTL_DEFINES),$(IDLE_POWER_PLUSARGS))
	POWER_TOP_FROM='$(or $(IDLE_POWER_TOP_ODB),$(IDLE_POWER_TOP_FINAL))' POWER_SLICE_FROM=$(FINAL_DIR) \
	  POWER_SIM_LOG=$(IDLE_POWER_DIR)/sim.log POWER_VCD=$(IDLE_POWER_VCD) POWER_SCOPE=idle_power_tb/bench/dut \
	  POWER_LIBS='$(IDLE_POWER_LIBS)' POWER_TOP_NETLIST=$(IDLE_POWER_DIR)/cae_top.v \
	  POWER_TOP_SPEF=$(IDLE_POWER_DIR)/cae_top.spef POWER_SLICE_NETLIST=$(IDLE_POWER_DIR)/cae_slice.v \
	  POWER_SLICE_SPEF=$(IDLE_POWER_DIR)/cae_slice.spef POWER_REPORT=$(IDLE_POWER_DIR)/idle_power.rpt \
	  POWER_LIMIT=$(IDLE_POWER_LIMIT) POWER_MIN_ANNOTATED=$(IDLE_POWER_MIN_ANNOTATED) \
	  $(call layout_script,scripts/idle_power.tcl,$(IDLE_POWER_DIR)/power.log)
	cat $(IDLE_POWER_DIR)/idle_power.rpt
