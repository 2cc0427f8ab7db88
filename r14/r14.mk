# Release 1.4: the 1.25 GHz grade. Exactly the 1.3 function (the 1.3 patches on
# the locked sources), laid out afresh by the 1.2 variant of the flow with core_clk
# at 800 ps. The 1.2 rules of r12/r12.mk run in a make of their own with the
# grade's folder, patches, constraints, settings and sign-off folder given as
# their variables, so that no fourth copy of them stands and the 1.2 stages'
# inputs stay byte for byte. Included from the Makefile after r13/r13.mk.

R14_BUILD ?= build/r14
R14_SRC = $(R14_BUILD)/src
# the 1.3 patches, and the 1.4 bench: the 1.3 bench with a phase step in its
# clear-against-drop sweep (eco/bench14.patch) and scan_en lowered before the
# scan run's capture raises test_mode (eco/bench14_capture.patch)
R14_PATCHES := $(R13_PATCHES) eco/bench14.patch eco/bench14_capture.patch
R14_RTL = $(R14_SRC)/rtl/summer_llr.sv $(filter-out $(R14_SRC)/rtl/summer_llr.sv,$(patsubst %,$(R14_SRC)/%,$(sort $(wildcard rtl/*.sv))))
R14_SDC_DIR = r14/sdc
R14_SDC_FILES = $(sort $(wildcard $(R14_SDC_DIR)/*.sdc $(R14_SDC_DIR)/*.tcl))
R14_VARIANT ?= flow/r14/settings.tcl
R14_STAGE_FILES = $(filter-out flow/r14/settings.tcl,$(wildcard flow/r14/*.tcl))
R14_SIGNOFF ?= build/signoff/summer_llr_1250
R14_CONFIG = signoff/summer_llr_1250.toml
R14_RECORD_LABEL ?= release 1.4.1
R14_RECORD_RUN ?= release141
R14_CHECKS = $(R14_BUILD)/checks
# the bench runs of 1.3, at the grade's core period
R14_BENCH_RUNS := $(R13_BENCH_RUNS)
R14_PERIOD_NS = 0.8

# the 1.2 rules with the grade's variables
R14_AS_R12 = R12_BUILD=$(R14_BUILD) R12_PATCHES="$(R14_PATCHES)" R12_SDC_DIR=$(R14_SDC_DIR) \
  R12_VARIANT=$(R14_VARIANT) R12_EXTRA_STAGE_FILES="$(R14_STAGE_FILES)" R12_SIGNOFF=$(R14_SIGNOFF) R12_BENCH_RUNS="$(R14_BENCH_RUNS)" \
  R12_RECORD_LABEL="$(R14_RECORD_LABEL)" R12_RECORD_RUN=$(R14_RECORD_RUN) BENCH_PERIOD_NS=$(R14_PERIOD_NS) \
  OCC_DEFINES=tests/occ/period_800.sv XCHECK_DEFINES=tests/xcheck/period_800.sv

R14_FROM_R12 = sources synth ci-flow place cts route final flow views views-abstract clock-check equiv scan-sim \
  occ-sim xcheck vt-check floorplan-check ir-check worst-paths lef-check-cases hold-check hold-check-cases \
  bench bench-sim bench-verilator
.PHONY: $(addprefix r14-,$(R14_FROM_R12))
$(addprefix r14-,$(R14_FROM_R12)): r14-%:
	@$(MAKE) --no-print-directory r12-$* $(R14_AS_R12)

# Setup paths by class on a stage of the 1.4 layout, at SS in each mode
# (runs/r14-measure.rst): make r14-path-classes R14_PATH_STAGE=6_placed
R14_PATH_STAGE ?= 6_placed
R14_PATH_LABEL ?= $(R14_BUILD)/$(R14_PATH_STAGE).odb
.PHONY: r14-path-classes path-classes-cases
r14-path-classes: $(R14_BUILD)/$(R14_PATH_STAGE).odb scripts/path_report.tcl scripts/path_classes.py
	@mkdir -p $(R14_CHECKS)
	FLOW_BUILD=$(abspath $(R14_BUILD)) FLOW_SDC=$(abspath $(R14_SDC_DIR)/func.sdc) FLOW_NETLIST=$(abspath $(R14_BUILD)/synth.v) \
	  FLOW_VARIANT=$(abspath $(R14_VARIANT)) PATH_STAGE=$(abspath $<) PATH_REPORT=$(abspath $(R14_CHECKS))/paths_$(R14_PATH_STAGE).txt \
	  $(call layout,scripts/path_report.tcl) > $(R14_CHECKS)/paths_$(R14_PATH_STAGE).log 2>&1 \
	  || { tail -20 $(R14_CHECKS)/paths_$(R14_PATH_STAGE).log; exit 1; }
	python3 scripts/path_classes.py $(R14_CHECKS)/paths_$(R14_PATH_STAGE).txt --source "$(R14_PATH_LABEL)" \
	  --title "Setup paths by class, $(R14_PATH_STAGE)" > $(R14_CHECKS)/paths_$(R14_PATH_STAGE).rst
	@echo "wrote $(R14_CHECKS)/paths_$(R14_PATH_STAGE).rst"

# Bad inputs of the path classes: a report without a mode's paths, and a path cut
# off before its slack, must each fail
path-classes-cases:
	@mkdir -p $(R14_CHECKS)/cases
	@printf 'MODE func\nStartpoint: a (rising edge-triggered flip-flop clocked by core_clk)\nEndpoint: b (rising edge-triggered flip-flop clocked by core_clk)\nPath Group: core_clk\n   10.0   10.0   data arrival time\n   5.0   slack (MET)\n' \
	  > $(R14_CHECKS)/cases/one_mode.txt
	@if python3 scripts/path_classes.py $(R14_CHECKS)/cases/one_mode.txt --title t --source s > /dev/null 2>&1; then \
	  echo "FAIL path-classes-cases: a report with one mode passed"; exit 1; fi
	@{ cat $(R14_CHECKS)/cases/one_mode.txt; for mode in shift capture; do sed -e "s/MODE func/MODE $$mode/" \
	  $(R14_CHECKS)/cases/one_mode.txt; done; } > $(R14_CHECKS)/cases/three_modes.txt
	@python3 scripts/path_classes.py $(R14_CHECKS)/cases/three_modes.txt --title t --source s > /dev/null \
	  || { echo "FAIL path-classes-cases: a good report of three modes failed"; exit 1; }
	@head -n -1 $(R14_CHECKS)/cases/three_modes.txt > $(R14_CHECKS)/cases/cut.txt
	@if python3 scripts/path_classes.py $(R14_CHECKS)/cases/cut.txt --title t --source s > /dev/null 2>&1; then \
	  echo "FAIL path-classes-cases: a path cut off before its slack passed"; exit 1; fi
	@echo "PASS path-classes-cases: one mode and a cut path fail; three good modes pass"

# The 1.3 bench at 800 ps, kept runnable as the record of its miss there
# (runs/r14-bench.rst): the errors and drop_clear runs fail its own sweep check,
# since each step of the clear-against-drop sweep starts from a pclk edge and pclk
# is exactly five core cycles. The 1.4 bench mends that (eco/bench14.patch). The
# 1.3 bench runs on the 1.3 RTL, which is the 1.4 RTL byte for byte.
R14_BENCH13_VARS = BENCH_FILES="$(addprefix $(R13_SRC)/,$(BENCH_FILES))" BENCH_CELLS=$(R13_SRC)/$(BENCH_CELLS) \
  BENCH_RTL="$(R13_RTL)" BENCH_PERIOD_NS=$(R14_PERIOD_NS)
.PHONY: r14-bench-13
r14-bench-13: $(R13_SRC)/applied
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(R14_BUILD)/bench13 $(R14_BENCH13_VARS) BENCH_RUNS="$(R14_BENCH_RUNS)"

# The same sweeps of the 1.3 bench in Verilator over seven seeds, which start the
# clocks at other phases: scripts/sweep_cover.py passes when the seeds together
# reach every core cycle from -2 to +2 with no other bench error and no model
# mismatch. Seeds 1 and 6 alone miss cycle 0 in the errors run (its bad-input case).
R14_PHASE_SEEDS = 1 2 3 4 5 6 7
R14_PHASE_TESTS = errors drop_clear
R14_PHASE_RUNS = $(foreach test,$(R14_PHASE_TESTS),$(foreach seed,$(R14_PHASE_SEEDS),+test=$(test),+seed=$(seed)))
R14_PHASE_DIR = $(R14_BUILD)/bench13_phases
R14_PHASE_LOG = $(R14_PHASE_DIR)/verilator_test-$(1)_seed-$(2).log
.PHONY: r14-bench-13-phases r14-bench-13-phases-cases
r14-bench-13-phases: $(R13_SRC)/applied
	@rm -f $(foreach test,$(R14_PHASE_TESTS),$(foreach seed,$(R14_PHASE_SEEDS),$(call R14_PHASE_LOG,$(test),$(seed))))
	@mkdir -p $(R14_PHASE_DIR)
	@$(MAKE) --no-print-directory -k -j 4 bench-verilator BENCH_DIR=$(R14_PHASE_DIR) $(R14_BENCH13_VARS) \
	  BENCH_RUNS="$(R14_PHASE_RUNS)" > $(R14_PHASE_DIR).log 2>&1 || true
	@status=0; for test in $(R14_PHASE_TESTS); do \
	  python3 scripts/sweep_cover.py $$test $(foreach seed,$(R14_PHASE_SEEDS),$(seed)=$(call R14_PHASE_LOG,$${test},$(seed))) \
	    || status=1; done; exit $$status

# bad input: seeds 1 and 6 alone leave core cycle 0 without a drop in the errors run
r14-bench-13-phases-cases: r14-bench-13-phases
	@if python3 scripts/sweep_cover.py errors 1=$(call R14_PHASE_LOG,errors,1) 6=$(call R14_PHASE_LOG,errors,6) \
	  > $(R14_PHASE_DIR)_cases.log; then \
	  echo "FAIL r14-bench-13-phases-cases: seeds 1 and 6 of the errors run passed"; exit 1; fi
	@grep -q "^FAIL sweep-cover errors: no seed put a drop in core cycle 0" $(R14_PHASE_DIR)_cases.log \
	  || { echo "FAIL r14-bench-13-phases-cases: no missing cycle named"; cat $(R14_PHASE_DIR)_cases.log; exit 1; }
	@echo "PASS r14-bench-13-phases-cases: seeds 1 and 6 alone fail the errors sweep of the 1.3 bench, on core cycle 0"

# The 1.4 bench's sweeps at seeds 1 to 7 in both simulators, each run on its own:
# on the 1.4 RTL at 800 ps (r14-sweep-seeds), and on the 1.3 RTL at 888.9 ps
# (r14-sweep-seeds-13). Every run must pass, its own check that the sweep put
# drops in every core cycle from -2 to +2 of the clear included.
R14_SWEEP_VARS = BENCH_FILES="$(addprefix $(R14_SRC)/,$(BENCH_FILES))" BENCH_CELLS=$(R14_SRC)/$(BENCH_CELLS) \
  BENCH_RUNS="$(R14_PHASE_RUNS)"
.PHONY: r14-sweep-seeds r14-sweep-seeds-13
r14-sweep-seeds: $(R14_SRC)/applied
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(R14_BUILD)/sweep_seeds $(R14_SWEEP_VARS) \
	  BENCH_RTL="$(R14_RTL)" BENCH_PERIOD_NS=$(R14_PERIOD_NS)
r14-sweep-seeds-13: $(R14_SRC)/applied $(R13_SRC)/applied
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(R14_BUILD)/sweep_seeds_13 $(R14_SWEEP_VARS) \
	  BENCH_RTL="$(R13_RTL)" BENCH_PERIOD_NS=0.888889

# bad input of the phase step: with ch_clk at 1 ns, pclk is exactly four ch_clk
# periods and offers one ch_clk phase, so the step must fail the run
.PHONY: r14-sweep-phase-cases
r14-sweep-phase-cases: r14-sweep-seeds
	@$(R14_BUILD)/sweep_seeds/verilator/sim +test=drop_clear +seed=1 +period_ns=$(R14_PERIOD_NS) +ch_period_ns=1.0 \
	  > $(R14_BUILD)/sweep_phase_case.log 2>&1 || true
	@if $(call bench_verdict,$(R14_BUILD)/sweep_phase_case.log); then \
	  echo "FAIL r14-sweep-phase-cases: the run with one ch_clk phase passed"; exit 1; fi
	@grep -q "ERROR: sweep step .* found no pclk edge in fifth" $(R14_BUILD)/sweep_phase_case.log \
	  || { echo "FAIL r14-sweep-phase-cases: no step named"; tail -5 $(R14_BUILD)/sweep_phase_case.log; exit 1; }
	@echo "PASS r14-sweep-phase-cases: with one ch_clk phase at the pclk edges the sweep step fails the run"

# The 1.4 bench keeps the 1.3 bench's tag race: built as the sign-off bench check
# builds it, it must fail on the 1.2 RTL and name ERROR_TAG
R14_ON_12_DIR = $(R14_BUILD)/bench_on_12
.PHONY: r14-bench-fails-on-12
r14-bench-fails-on-12: $(R14_SRC)/applied $(R12_SRC)/applied
	@rm -f $(R14_ON_12_DIR)/*.result
	@mkdir -p $(R14_ON_12_DIR)
	@if $(MAKE) --no-print-directory bench-verilator BENCH_DIR=$(R14_ON_12_DIR) \
	  BENCH_FILES="$(addprefix $(R14_SRC)/,$(BENCH_FILES))" BENCH_CELLS=$(R14_SRC)/$(BENCH_CELLS) \
	  BENCH_RTL="$(R12_RTL)" BENCH_RUNS="+test=error_tag_clear" BENCH_VERILATOR_DEFINES=-DBENCH_PORTS_ONLY \
	  > $(R14_ON_12_DIR).log 2>&1; then \
	  echo "FAIL r14-bench-fails-on-12: the tag race passed on the 1.2 RTL"; exit 1; fi
	@grep -m 1 'BENCH FAIL.*ERROR_TAG' $(R14_ON_12_DIR)/verilator_test-error_tag_clear.log \
	  || { echo "FAIL r14-bench-fails-on-12: no ERROR_TAG failure in the run"; tail -5 $(R14_ON_12_DIR).log; exit 1; }
	@echo "PASS r14-bench-fails-on-12: the 1.4 bench's tag race fails on the 1.2 RTL"

# generated records: the spare cells of the 1.4 layout, and the breakdown of a
# sign-off run of it (runs/breakdown-1.4.rst is that of 1.4 as released, run
# r14-record)
R14_BREAKDOWN ?= runs/breakdown-1.4.1.rst
.PHONY: r14-spare-list r14-breakdown
r14-spare-list: $(R14_BUILD)/final.def
	python3 scripts/spare_list.py $< doc/spares-1.4.rst --label "$(R14_RECORD_LABEL)"

r14-breakdown: $(R14_BUILD)/final.def
	python3 scripts/breakdown.py $< --power $(R14_SIGNOFF)/power/instances.tsv \
	  --config signoff/summer_llr_1250.limits.toml --label "$(R14_RECORD_LABEL), run $(R14_RECORD_RUN)" \
	  --out $(R14_BREAKDOWN)
