# Release 1.4: the 1.25 GHz grade. Exactly the 1.3 function (the 1.3 patches on
# the locked sources), laid out afresh by the 1.2 variant of the flow with core_clk
# at 800 ps. The 1.2 rules of r12/r12.mk run in a make of their own with the
# grade's folder, patches, constraints, settings and sign-off folder given as
# their variables, so that no fourth copy of them stands and the 1.2 stages'
# inputs stay byte for byte. Included from the Makefile after r13/r13.mk.

R14_BUILD ?= build/r14
R14_SRC = $(R14_BUILD)/src
R14_PATCHES := $(R13_PATCHES)
R14_RTL = $(R14_SRC)/rtl/summer_llr.sv $(filter-out $(R14_SRC)/rtl/summer_llr.sv,$(patsubst %,$(R14_SRC)/%,$(sort $(wildcard rtl/*.sv))))
R14_SDC_DIR = r14/sdc
R14_SDC_FILES = $(sort $(wildcard $(R14_SDC_DIR)/*.sdc $(R14_SDC_DIR)/*.tcl))
R14_VARIANT ?= flow/r14/settings.tcl
R14_STAGE_FILES = $(filter-out flow/r14/settings.tcl,$(wildcard flow/r14/*.tcl))
R14_SIGNOFF ?= build/signoff/summer_llr_1250
R14_CONFIG = signoff/summer_llr_1250.toml
R14_RECORD_LABEL ?= release 1.4
R14_RECORD_RUN ?= r14-signoff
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

# The clear-against-drop sweeps of the errors and drop_clear runs at 800 ps over
# seven seeds, which start the clocks at other phases. The bench's own sweep check
# fails at some phases, where pclk, exactly five core cycles, keeps the sweep off
# some core cycles (seed 1, the sign-off run's, is one of them); this check passes
# when the seeds together reach every cycle from -2 to +2 with no other bench error
# and no model mismatch. The seed-1 runs stay in the bench as they are.
R14_PHASE_SEEDS = 1 2 3 4 5 6 7
R14_PHASE_TESTS = errors drop_clear
R14_PHASE_RUNS = $(foreach test,$(R14_PHASE_TESTS),$(foreach seed,$(R14_PHASE_SEEDS),+test=$(test),+seed=$(seed)))
R14_PHASE_LOG = $(R14_BUILD)/bench/verilator_test-$(1)_seed-$(2).log
.PHONY: r14-bench-phases r14-bench-phases-cases
r14-bench-phases:
	@rm -f $(foreach test,$(R14_PHASE_TESTS),$(foreach seed,$(R14_PHASE_SEEDS),$(call R14_PHASE_LOG,$(test),$(seed))))
	@$(MAKE) --no-print-directory -k -j 4 r14-bench-verilator R14_BENCH_RUNS="$(R14_PHASE_RUNS)" \
	  > $(R14_BUILD)/bench_phases.log 2>&1 || true
	@status=0; for test in $(R14_PHASE_TESTS); do \
	  python3 scripts/sweep_cover.py $$test $(foreach seed,$(R14_PHASE_SEEDS),$(seed)=$(call R14_PHASE_LOG,$${test},$(seed))) \
	    || status=1; done; exit $$status

# bad input: seeds 1 and 6 alone leave core cycle 0 without a drop in the errors run
r14-bench-phases-cases: r14-bench-phases
	@if python3 scripts/sweep_cover.py errors 1=$(call R14_PHASE_LOG,errors,1) 6=$(call R14_PHASE_LOG,errors,6) \
	  > $(R14_BUILD)/bench_phases_cases.log; then \
	  echo "FAIL r14-bench-phases-cases: seeds 1 and 6 of the errors run passed"; exit 1; fi
	@grep -q "^FAIL sweep-cover errors: no seed put a drop in core cycle 0" $(R14_BUILD)/bench_phases_cases.log \
	  || { echo "FAIL r14-bench-phases-cases: no missing cycle named"; cat $(R14_BUILD)/bench_phases_cases.log; exit 1; }
	@echo "PASS r14-bench-phases-cases: seeds 1 and 6 alone fail the errors sweep, on core cycle 0"

# generated records: the spare cells of the 1.4 layout, and the breakdown of a
# sign-off run of it
.PHONY: r14-spare-list r14-breakdown
r14-spare-list: $(R14_BUILD)/final.def
	python3 scripts/spare_list.py $< doc/spares-1.4.rst --label "$(R14_RECORD_LABEL)"

r14-breakdown: $(R14_BUILD)/final.def
	python3 scripts/breakdown.py $< --power $(R14_SIGNOFF)/power/instances.tsv \
	  --config signoff/summer_llr_1250.limits.toml --label "$(R14_RECORD_LABEL), run $(R14_RECORD_RUN)" \
	  --out runs/breakdown-1.4.rst
