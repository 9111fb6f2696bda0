# Every run of the top's bench, on the RTL, under the timer-wait probe. The probe reads the slices' timers by
# hierarchical reference, which the sign-off bench may not do, so it is built here and never by the sign-off.
# Each run must end with the bench's PASS line and the probe's, and a run that fails to build or to finish fails
# the target. BENCH_PROBE_PLUSARGS is added to every run, to lower a bound and see its check fail.
BENCH_PROBE_DIR      ?= $(BUILD)/bench_probes$(CONFIG_SUFFIX)
BENCH_PROBE_PLUSARGS ?=
# A speed grade's runs take its period, as the sign-off command's bench does from the design's first clock.
BENCH_PROBE_PERIOD    = $(if $(GRADE),+period_ns=$(shell python3 -c 'import json; print(json.load(open("$(BENCH_PROBE_DESIGN)"))["clocks"][0]["period_ns"])'))
BENCH_PROBE_DESIGN   := designs/cae_top$(CONFIG_SUFFIX).json
BENCH_PROBE_MODELS    = $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v) $(wildcard sim/*.v)
BENCH_PROBE_SOURCES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_PROBE_DESIGN)"))["files"]))') \
                        tb/cae_model.sv tb/cae_tb.sv tb/timer_probe.sv

# one word a run, its plusargs joined by commas
BENCH_PROBE_RUNS      = $(shell python3 -c 'import json; print(" ".join(",".join(p.split()) for p in json.load(open("$(BENCH_PROBE_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: bench-probes
bench-probes: THREADS := 4

bench-probes:
	rm -rf $(BENCH_PROBE_DIR) && mkdir -p $(BENCH_PROBE_DIR)
	@test -n "$(BENCH_PROBE_RUNS)" || { echo "bench-probes: no runs in $(BENCH_PROBE_DESIGN)"; exit 1; }
	@failed=""; \
	for run in $(BENCH_PROBE_RUNS); do \
	  log=$(BENCH_PROBE_DIR)/$$(echo $$run | tr -d +).log; \
	  echo "=== $$run"; \
	  if ( $(call simulate_plusargs,timer_probe,$$log,$(BENCH_PROBE_MODELS),$(BENCH_PROBE_SOURCES),tb,$(RTL_DEFINES),$$(echo $$run | tr , ' ') $(BENCH_PROBE_PLUSARGS) $(BENCH_PROBE_PERIOD)) ) \
	     && grep -q '^BENCH PASS' $$log && ! grep -q '^PROBE ERROR' $$log; then :; \
	  else failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-probes: failed:$$failed"; exit 1; fi; \
	echo "bench-probes: $(words $(BENCH_PROBE_RUNS)) runs passed"
