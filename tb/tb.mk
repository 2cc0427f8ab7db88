# Top-level testbench: every run on the simulator and on Verilator, as the
# sign-off bench check builds it. Include from the project's root.

BENCH_DIR ?= build/bench
BENCH_PERIOD_NS = 0.888889

BENCH_FILES = tb/ref_model.sv tb/summer_llr_tb.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
BENCH_CELLS = tb/kit_cells.sv
BENCH_RTL = $(sort $(wildcard rtl/*.sv))

# One entry for each run, with spaces written as commas
BENCH_RUNS = \
	+test=workload \
	+test=peak \
	+test=mapping \
	+test=backpressure \
	+test=waitvalid \
	+test=resets,+verilator+rand+reset+2,+verilator+seed+7 \
	+test=errors \
	+test=apb_table \
	+test=table_reset \
	+test=saturation \
	+test=random,+seed=2 \
	+test=random,+seed=3 \
	+test=scan

comma = ,
bench_name = $(subst +,,$(subst $(comma),_,$(subst =,-,$(1))))
bench_args = $(subst $(comma), ,$(1))

include tools/bench.mk

.PHONY: bench bench-sim bench-verilator bench-verilator-extra bench-always

# Each run passes when its last line is BENCH PASS and no line says otherwise
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|ERROR:\|MISMATCH' $(1)

# Plusargs and simulator options of each run, by run name
$(foreach run,$(BENCH_RUNS),$(eval bench_plusargs.$(call bench_name,$(run)) = $(call bench_args,$(run))))
$(foreach run,$(BENCH_RUNS),$(eval bench_sim_options.$(call bench_name,$(run)) = \
  $(if $(findstring resets,$(run)),$(BENCH_SIM_RANDOM_START))))

# Each run is a target of its own, so make -j runs them side by side. The
# recipe always succeeds and leaves the run's verdict line in its .result file.
# $(1) log name, $(2) command
bench_result = \
	start=$$(date +%s.%N); \
	$(2); \
	if $(call bench_verdict,$(BENCH_DIR)/$(1).log); then verdict=pass; else verdict=FAIL; fi; \
	printf '%-72s %s %6.1f s\n' "$(1)" $$verdict $$(echo "$$(date +%s.%N) - $$start" | bc) > $@

bench-always:

bench_verilator_run = $(BENCH_DIR)/verilator/sim $(bench_plusargs.$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator_$*.log 2>&1

$(BENCH_DIR)/sim_%.result: $(BENCH_DIR)/files.f bench-always
	@$(call bench_result,sim_$*,$(call bench_sim_run,sim_$*,$(bench_plusargs.$*),$(bench_sim_options.$*)))

$(BENCH_DIR)/verilator_%.result: $(BENCH_DIR)/verilator/sim bench-always
	@$(call bench_result,verilator_$*,$(bench_verilator_run))

bench_sim_results = $(foreach run,$(1),$(BENCH_DIR)/sim_$(call bench_name,$(run)).result)
bench_verilator_results = $(foreach run,$(1),$(BENCH_DIR)/verilator_$(call bench_name,$(run)).result)

# $(1) result files, printed in the order of BENCH_RUNS
bench_summary = \
	cat $(1) /dev/null; \
	awk '$$2 == "pass" { passed++ } $$2 != "pass" { failed++ } \
	  END { printf "%d passed, %d failed\n", passed, failed; exit (failed > 0) }' $(1) /dev/null

bench: $(call bench_sim_results,$(BENCH_RUNS)) $(call bench_verilator_results,$(BENCH_RUNS))
	@$(call bench_summary,$^)

bench-sim: $(call bench_sim_results,$(BENCH_RUNS))
	@$(call bench_summary,$^)

bench-verilator: $(call bench_verilator_results,$(BENCH_RUNS))
	@$(call bench_summary,$^)

# The sign-off command's bench check runs every entry of design.json's bench
# plusargs in Verilator, so CI runs here only the rest. Its runs stand in for
# ours only while it builds the same bench, that is with no defines of its own.
BENCH_SIGNOFF_RUNS = $(shell python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; \
  print("" if bench.get("defines") else " ".join(run.replace(" ", ",") for run in bench["plusargs"]))')
BENCH_EXTRA_RUNS = $(filter-out $(BENCH_SIGNOFF_RUNS),$(BENCH_RUNS))

bench-verilator-extra: $(call bench_verilator_results,$(BENCH_EXTRA_RUNS))
	@echo "runs left to the sign-off bench check: $(words $(filter-out $(BENCH_EXTRA_RUNS),$(BENCH_RUNS)))"
	@$(call bench_summary,$^)

$(BENCH_DIR)/files.f: $(BENCH_FILES) $(BENCH_CELLS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $^ > $@

# Verilator inlines every task into the bench's main process, one C++ function
# of about 87,000 lines that took over seven minutes to compile at the default
# -Os. It is compiled at -O0 instead, in about a minute, and the longest run
# then takes about ten seconds.
BENCH_BUILD_JOBS ?= 4
# the sign-off bench's define: BENCH_VERILATOR_DEFINES=-DBENCH_PORTS_ONLY
BENCH_VERILATOR_DEFINES ?=

$(BENCH_DIR)/verilator/sim: $(BENCH_FILES) $(BENCH_CELLS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j $(BENCH_BUILD_JOBS) $(BENCH_VERILATOR_DEFINES) \
	  --build-jobs $(BENCH_BUILD_JOBS) -MAKEFLAGS OPT_FAST=-O0 \
	  --top-module summer_llr_tb -Mdir $(BENCH_DIR)/verilator -o sim $^ > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/verilator/build.log; exit 1; }
