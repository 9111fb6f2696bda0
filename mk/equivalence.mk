# The routed slice against its RTL, as for the placed slice: the netlist comes from the final database with the
# scan outputs and their lockup latches left out. It reads the flow's results and never remakes them.
ROUTED_EQ_NETLIST := $(SLICE_DIR)/equivalence_netlist/cae_slice.eq.v

.PHONY: equivalence-slice-routed
equivalence-slice-routed:
	@$(call need,$(ROUTE_RESULTS)/6_final.odb,equivalence-slice-routed)
	rm -rf $(dir $(ROUTED_EQ_NETLIST)) && mkdir -p $(dir $(ROUTED_EQ_NETLIST))
	SAVE_RESULTS=$(ROUTE_RESULTS) SAVE_DIR=$(dir $(ROUTED_EQ_NETLIST)) SAVE_STAGE=6_final SAVE_NETLIST=$(ROUTED_EQ_NETLIST) \
	  $(call layout_script,flow/common/save.tcl,$(dir $(ROUTED_EQ_NETLIST))save.log)
	$(call equivalence,$(SLICE_DIR)/equivalence_routed,cae_slice,$(SLICE_RTL),$(ROUTED_EQ_NETLIST),$(SLICE_DIR)/synth/stages)
