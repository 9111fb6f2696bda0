THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

SYNTHESIS    := gatesyn
LAYOUT       := /usr/local/bin/laypnr
EQUIVALENCE  := eqcheck
SIMULATOR    := poppy
PICTURES     := openroad

# LIBRARIES (slow corner, RVT first: it gives the flops and clock buffers)
# The layout of a speed grade or of the window-64 derivative may also take SLVT, which the timing tools must then
# read. Synthesis keeps to RVT and LVT in every configuration, so that SLVT enters only where the layout's repair
# needs it.
SYNTH_VT_TAGS := RVT LVT
VT_TAGS      := $(SYNTH_VT_TAGS) $(if $(GRADE)$(WINDOW_DEPTH),SLVT)
SYNTH_STD_LIBS = $(filter $(foreach vt,$(SYNTH_VT_TAGS),%_$(vt)_SS_nldm_211120.lib.gz %_$(vt)_SS_nldm_220122.lib.gz %_$(vt)_SS_nldm_220123.lib),$(STD_LIBS))
STD_LIBS     := $(foreach vt,$(VT_TAGS),\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
STD_LIBS_FAST := $(subst _SS_,_FF_,$(STD_LIBS))
STD_LIBS_TYPICAL := $(subst _SS_,_TT_,$(STD_LIBS))
STD_LEFS     := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(if $(GRADE)$(WINDOW_DEPTH),$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
SRAM_VIEWS   := fakeram_256x64 fakeram_32x46 fakeregfile_32x46
SRAM_LIBS    := $(foreach view,$(SRAM_VIEWS),$(LIB_DIR)/$(view).lib)
SRAM_LEFS    := $(foreach view,$(SRAM_VIEWS),$(LEF_DIR)/$(view).lef)

# The platform sets DONT_USE_CELLS itself, so the flow takes the full list on its command line.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) --version; $(EQUIVALENCE) --version; $(SIMULATOR) --version

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,RTL,BLACKBOXES,MACRO_LIBS,MACRO_LEFS)
# A constraint that synthesis cannot apply (SDC-002) fails the step. RTL_DEFINES (NAME=VALUE words, from the
# Makefile) are defined for every RTL file.
define synthesize
	rm -rf $(2) && mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_RTL='$(4)' SYNTH_BLACKBOXES='$(5)' \
	SYNTH_LIBS='$(SYNTH_STD_LIBS)' SYNTH_MACRO_LIBS='$(6)' SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_LEFS='$(STD_LEFS) $(7)' \
	SYNTH_THREADS=$(THREADS) SYNTH_CLOCK_GATING=1 SYNTH_EFFORT=medium SYNTH_DEFINES='$(RTL_DEFINES)' \
	$(SYNTHESIS) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	@if grep -n 'SDC-002\|ERROR' $(2)/synth.log; then echo 'synthesis: the constraints did not apply cleanly'; exit 1; fi
	@grep 'FLOW-040' $(2)/synth.log
endef

# LAYOUT
# $(call layout,CONFIG,WORK_DIR,NETLIST,NICKNAME,TARGETS)
# The netlist comes from our own synthesis. The flow's synthesis step is left to run, because with
# SYNTH_NETLIST_FILES set it only copies the netlist and the SDC into the flow's results.
# A constraint that the timer cannot match, when the flow reads the SDC, fails the step.
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
	  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(3) \
	  DONT_USE_CELLS='$(DONT_USE)' $(5)
	@if grep -n 'WARNING STA.*\(not found\|matches nothing\|no match\)' $(2)/logs/asap7/$(4)/base/1_synth.log; then \
	  echo 'layout: the constraints did not apply cleanly'; exit 1; fi
endef

# $(call route_layout,CONFIG,WORK_DIR,TARGETS,LOG)
# The stages after placement, each started from the database that the one before left (the flow's do- targets),
# so the flow itself remakes nothing upstream. The tree builder spends skew on timing unless -max_skew bounds
# it (30 ps here, 15 in a speed grade, where the skew it spent made the spine's port registers late against
# the mean that the port budgets count from), and the final extraction keeps its result over a short with
# -allow_connection_faults.
define route_layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
	  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	  CTS_TOOL_ARGS='-max_skew $(if $(GRADE),15,30)' FINAL_EXTRACT_ARGS='-allow_connection_faults' \
	  $(3) > $(4) 2>&1 || { tail -40 $(4); exit 1; }
endef

# $(call layout_script,SCRIPT,LOG) runs a script of the layout tool on its own.
define layout_script
	$(LAYOUT) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call picture,DEF,LEFS,PNG)
# Cells under a pixel are not drawn, so the picture is taken at 0.25 um a pixel and then cut to 16 colours.
define picture
	PICTURE_DEF=$(1) PICTURE_LEFS='$(2)' PICTURE_PNG=$(3).full.png PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	$(PICTURES) -no_init -threads $(THREADS) -exit scripts/picture.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	magick $(3).full.png -colors 16 PNG8:$(3)
endef

# $(call picture_script,SCRIPT,DEF,LEFS,PNG) takes the picture with a script of its own.
define picture_script
	PICTURE_DEF=$(2) PICTURE_LEFS='$(3)' PICTURE_PNG=$(4).full.png PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	$(PICTURES) -no_init -threads $(THREADS) -exit $(1) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
	magick $(4).full.png -colors 16 PNG8:$(4)
endef

# SIMULATION
# $(call simulate,TOP,LOG,LIBRARIES,SOURCES,INCLUDE_DIRS,DEFINES)
# Four states, timing paths and checks off. Cell and macro models are read as libraries, so only the bench is a
# top. A run that does not end with its bench's PASS line fails, also where the simulator exits 0.
define simulate
	$(SIMULATOR) sim --top $(1) --seed 1 --threads $(THREADS) --build-threads $(THREADS) -nospecify \
	  --timescale 1ns/1ps $(addprefix -v ,$(3)) $(addprefix +incdir+,$(5)) $(addprefix -D,$(6)) $(4) \
	  > $(2) 2>&1; status=$$?; tail -12 $(2); [ $$status -eq 0 ] && grep -q '^$(1): PASS' $(2)
endef

# $(call simulate_plusargs,TOP,LOG,LIBRARIES,SOURCES,INCLUDE_DIRS,DEFINES,PLUSARGS)
# As simulate, with plusargs (+NAME=VALUE) handed to the run.
define simulate_plusargs
	$(SIMULATOR) sim --top $(1) --seed 1 --threads $(THREADS) --build-threads $(THREADS) -nospecify \
	  --timescale 1ns/1ps $(addprefix -v ,$(3)) $(addprefix +incdir+,$(5)) $(addprefix -D,$(6)) $(4) $(7) \
	  > $(2) 2>&1; status=$$?; tail -12 $(2); [ $$status -eq 0 ] && grep -q '^$(1): PASS' $(2)
endef

# EQUIVALENCE
# $(call equivalence,DIR,TOP,RTL,NETLIST,STAGES)
# The reference is read with RTL_DEFINES, as synthesis reads the RTL. The checker refuses links and inputs in
# its own folder, so it runs in the real folder with the inputs one folder below. Scan is held off and the scan
# outputs are left out of both sides.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTHESIS) ref --top $(2) $(foreach lib,$(STD_LIBS) $(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
	  $(addprefix -D ,$(RTL_DEFINES)) --threads $(THREADS) -o $(1)/inputs/reference.v $(3) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp $(4) $(1)/inputs/netlist.v
	cp -r $(5) $(1)/inputs/stages
	printf '%s\n' \
	  "input_paths:" "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(2)'" "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(STD_LIBS) $(SRAM_LIBS),'$(lib)')))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	  "constants: {scan_en: 0}" "clock_gates: as_enables" "hints: ['inputs/stages']" \
	  "threads: $(THREADS)" "budget_wall_s: 1200" "report_json: report.json" "log_file: eqcheck.log" \
	  > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,

# $(call equivalence_netlist,DIR,TOP,RTL,NETLIST,STAGES,CONSTANTS,GOLDEN_X,MACRO_LIBS,RESET,RESET_CYCLES)
# For a netlist straight from synthesis, which keeps every port of the RTL, so no port is removed. CONSTANTS is
# the job's map of held inputs ({} for none). GOLDEN_X is free, or dont_care where the reference's findings name
# x (a behavioural macro model that reads x while disabled). MACRO_LIBS are the libraries of the macros that
# stay boxes; a macro whose model is among the RTL is compared as logic. RESET ({rst_n: 0}) is held for
# RESET_CYCLES ticks, so that both sides start from the reset, as every instance in the chip does.
define equivalence_netlist
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTHESIS) ref --top $(2) $(foreach lib,$(STD_LIBS) $(8),--lib $(lib)) --findings $(1)/findings.txt \
	  $(addprefix -D ,$(RTL_DEFINES)) --threads $(THREADS) -o $(1)/inputs/reference.v $(3) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp $(4) $(1)/inputs/netlist.v
	cp -r $(5) $(1)/inputs/stages
	printf '%s\n' \
	  "input_paths:" "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(2)'" "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(STD_LIBS) $(8),'$(lib)')))]" \
	  "mode: replace" "golden_x: $(7)" "coarse_cells: true" "clock: ['clk']" \
	  "reset: $(9)" "reset_cycles: $(10)" \
	  "constants: $(6)" "clock_gates: as_enables" "hints: ['inputs/stages']" \
	  "threads: $(THREADS)" "budget_wall_s: 1200" "report_json: report.json" "log_file: eqcheck.log" \
	  > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef
