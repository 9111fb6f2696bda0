# MUTANT PROOFS
# A survivor of the mutant check that looks equivalent is applied as a patch to a copy of the RTL. The copy is
# synthesized, and its netlist is proved against the unchanged RTL. Only a proof that passes (exit 0) passes;
# not equivalent, no answer and a time-out all fail the target.
MUTANT_DIR     ?= $(BUILD)/mutants
MUTANT_PATCHES := tests/cases/mutants

.PHONY: mutant-proofs mutant-proof-slice-5 mutant-proof-slice-105 mutant-proof-timer-5 mutant-proof-merge-12 \
        mutant-proof-loop-20
mutant-proofs mutant-proof-%: THREADS := 3

mutant-proofs: mutant-proof-timer-5 mutant-proof-merge-12 mutant-proof-loop-20 mutant-proof-slice-105 mutant-proof-slice-5

# $(call mutant_rtl,FOLDER,NAME) copies the RTL into the folder and applies the mutant's patch.
define mutant_rtl
	rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)
	cp -r rtl sim $(MUTANT_DIR)/$(1)/
	patch -s -p1 -d $(MUTANT_DIR)/$(1) < $(MUTANT_PATCHES)/$(2).patch
endef

# $(call mutant_slice,NAME) proves the whole slice with the mutant against the slice's RTL.
define mutant_slice
	$(call mutant_rtl,$(1),$(1))
	$(call synthesize,cae_slice,$(MUTANT_DIR)/$(1)/synth,constraints/cae_slice.func.sdc,$(addprefix $(MUTANT_DIR)/$(1)/,$(SLICE_RTL)),,$(SRAM_LIBS),$(SRAM_LEFS))
	$(call equivalence_netlist,$(MUTANT_DIR)/$(1)/equivalence,cae_slice,$(SLICE_RTL),$(MUTANT_DIR)/$(1)/synth/cae_slice.v,$(MUTANT_DIR)/$(1)/synth/stages,{scan_en: 0},free,$(SRAM_LIBS),{rst_n: 0},2)
endef

mutant-proof-slice-5:
	$(call mutant_slice,slice_5)

mutant-proof-slice-105:
	$(call mutant_slice,slice_105)

# $(call mutant_module,NAME,TOP,SOURCES,CONSTANTS,GOLDEN_X) proves one module with the mutant against the same
# module of the RTL. The module's clock is the only constraint, and macros whose model is among the sources are
# compared as logic. Both sides start from the reset.
define mutant_module
	$(call mutant_rtl,$(1)_$(2),$(1))
	printf '%s\n' 'create_clock -name clk -period 1000 [get_ports clk]' > $(MUTANT_DIR)/$(1)_$(2)/clock.sdc
	$(call synthesize,$(2),$(MUTANT_DIR)/$(1)_$(2)/synth,$(MUTANT_DIR)/$(1)_$(2)/clock.sdc,$(addprefix $(MUTANT_DIR)/$(1)_$(2)/,$(3)),,,)
	$(call equivalence_netlist,$(MUTANT_DIR)/$(1)_$(2)/equivalence,$(2),$(3),$(MUTANT_DIR)/$(1)_$(2)/synth/$(2).v,$(MUTANT_DIR)/$(1)_$(2)/synth/stages,$(4),$(5),,{rst_n: 0},1)
endef

mutant-proof-timer-5:
	$(call mutant_module,slice_5,moderation_timer,rtl/slice/moderation_timer.v,{},free)

# The gate of output entry 1 on the inverted clock.
mutant-proof-merge-12:
	$(call mutant_module,top_12,post_merge,rtl/lib/clock_gate.v rtl/spine/post_merge.v,{scan_en: 0},free)

# The loop with its register file as logic, from the macro's model, whose read data is x while the read is off.
mutant-proof-loop-20:
	$(call mutant_module,top_20,queue_state,rtl/lib/regfile_32x46.v sim/fakeregfile_32x46.v rtl/slice/queue_state.v,{},dont_care)
