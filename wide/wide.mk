# Release 1.5: the wide-bank derivative. The 1.3 function with the accumulator in
# four 256x256 SRAMs: the 1.3 patches and the 1.4 bench on the locked sources,
# then eco/rtl15.patch (the lanes, the mapper's gather and the sram_256x256
# wrapper) and eco/bench15.patch (our model of the wide macro and the bank probe
# at four banks). Included from the Makefile after r14/r14.mk.

WIDE_BUILD ?= build/wide
WIDE_SRC = $(WIDE_BUILD)/src
WIDE_PATCHES := $(R14_PATCHES) eco/rtl15.patch eco/bench15.patch
WIDE_RTL = $(WIDE_SRC)/rtl/summer_llr.sv $(patsubst %,$(WIDE_SRC)/%,$(sort $(filter-out rtl/summer_llr.sv rtl/sram_256x128.sv,\
  $(wildcard rtl/*.sv)) rtl/sram_256x256.sv))
WIDE_BENCH_FILES = tb/ref_model.sv tb/summer_llr_tb.sv tb/models/fakeram7_256x256.v tb/models/fakeram_256x64.v

.PHONY: wide-sources wide-bench wide-bench-sim wide-bench-verilator lane-test wide-lane wide-lane-cases r13-lane

# In the make of the 1.2 rules for the layout (WIDE_AS_R12 below), r12/r12.mk's
# rule makes this copy, the same way.
ifneq ($(abspath $(R12_SRC)),$(abspath $(WIDE_SRC)))
$(WIDE_SRC)/applied: $(ECO_BASE_FILES) $(WIDE_PATCHES)
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)/tb
	cp -r rtl $(WIDE_SRC)/
	cp -r tb/ref_model.sv tb/summer_llr_tb.sv tb/kit_cells.sv tb/models $(WIDE_SRC)/tb/
	for patch in $(WIDE_PATCHES); do \
	  patch -p1 -s -d $(WIDE_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
endif

wide-sources: $(WIDE_SRC)/applied

# the 1.4 bench with the wide patch, every run of 1.3 at 888.9 ps
WIDE_BENCH_VARS = BENCH_DIR=$(WIDE_BUILD)/bench BENCH_FILES="$(addprefix $(WIDE_SRC)/,$(WIDE_BENCH_FILES))" \
  BENCH_CELLS=$(WIDE_SRC)/$(BENCH_CELLS) BENCH_RTL="$(WIDE_RTL)" BENCH_RUNS="$(R13_BENCH_RUNS)"

wide-bench wide-bench-sim wide-bench-verilator: wide-%: $(WIDE_SRC)/applied
	@$(MAKE) --no-print-directory $* $(WIDE_BENCH_VARS)

# Column step run of design review R27, on a copy of the patched 1.5 sources
# with eco/bench15_step.patch, in the simulator and in Verilator. The 1.5
# sources are an order-only prerequisite, so this target makes them when they
# are missing but never remakes them under a run that reads build/wide.
WIDE_STEP_BUILD ?= build/wide-column-step
WIDE_STEP_SRC = $(WIDE_STEP_BUILD)/src
WIDE_STEP_BENCH = $(WIDE_STEP_BUILD)/bench
WIDE_STEP_RUN = +test=column_step
# bad input: dies spread over both groups, where in_ready must not fall
WIDE_STEP_CASE = +test=column_step,+column_offset=1
WIDE_STEP_VARS = BENCH_DIR=$(WIDE_STEP_BENCH) BENCH_FILES="$(addprefix $(WIDE_STEP_SRC)/,$(WIDE_BENCH_FILES))" \
  BENCH_CELLS=$(WIDE_STEP_SRC)/$(BENCH_CELLS) BENCH_RTL="$(patsubst $(WIDE_SRC)/%,$(WIDE_STEP_SRC)/%,$(WIDE_RTL))"
wide_step_logs = $(foreach tool,sim verilator,$(WIDE_STEP_BENCH)/$(tool)_$(call bench_name,$(1)).log)

.PHONY: wide-column-step wide-column-step-cases

$(WIDE_STEP_SRC)/applied: eco/bench15_step.patch | $(WIDE_SRC)/applied
	rm -rf $(WIDE_STEP_SRC)
	mkdir -p $(WIDE_STEP_BUILD)
	cp -r $(WIDE_SRC) $(WIDE_STEP_SRC)
	rm -f $@
	patch -p1 -s -d $(WIDE_STEP_SRC) --no-backup-if-mismatch < eco/bench15_step.patch
	touch $@

wide-column-step: $(WIDE_STEP_SRC)/applied
	@$(MAKE) --no-print-directory bench $(WIDE_STEP_VARS) BENCH_RUNS="$(WIDE_STEP_RUN)"; status=$$?; \
	  grep -H "^FIGURE column_step" $(call wide_step_logs,$(WIDE_STEP_RUN)); exit $$status

wide-column-step-cases: $(WIDE_STEP_SRC)/applied
	@if $(MAKE) --no-print-directory bench $(WIDE_STEP_VARS) BENCH_RUNS="$(WIDE_STEP_CASE)" \
	  > $(WIDE_STEP_BUILD)/cases.log 2>&1; then \
	  echo "FAIL wide-column-step-cases: the dies spread over both groups passed"; exit 1; fi
	@for log in $(call wide_step_logs,$(WIDE_STEP_CASE)); do \
	  if ! grep -qx "BENCH FAIL: in_ready never fell with three dies in column step" $$log \
	    || [ "$$(grep -c 'ERROR:\|MISMATCH' $$log)" != 1 ]; then \
	    echo "FAIL wide-column-step-cases: $$log does not fail on the stall check alone"; grep "ERROR:\|MISMATCH\|BENCH" $$log; exit 1; fi; \
	  grep -H "^FIGURE column_step" $$log; \
	done
	@echo "PASS wide-column-step-cases: with the dies spread over both groups, the stall check fails in both simulators"

# Bank lane test: no port traffic takes a count past 15, so the saturation of
# the increments is tried on one lane of its own, in the simulator (four
# states) and in Verilator (tests/lane/run.sh). LANE_CELLS is 64 on the wide
# lane and 32 on the 1.3 lane.
LANE_RTL ?= $(WIDE_SRC)/rtl
LANE_MODELS ?= $(WIDE_SRC)/tb/models
LANE_CELLS ?= 64
LANE_BUILD ?= $(WIDE_BUILD)/lane
LANE_SOURCES = tests/lane/bank_lane_tb.sv $(LANE_RTL)/bank_lane.sv $(LANE_RTL)/clock_gate.sv \
  $(wildcard $(LANE_RTL)/sram_256x*.sv) $(wildcard $(LANE_MODELS)/*.v)

lane-test:
	@mkdir -p $(LANE_BUILD)
	@$(call require,bank-lane,$(LANE_SOURCES))
	@$(call simulate,$(LANE_SOURCES),bank_lane_tb,-GCELLS=$(LANE_CELLS) --timescale 1ns/1ps) \
	  > $(LANE_BUILD)/bank-lane.log 2>&1; $(call result,bank-lane,$(LANE_BUILD)/bank-lane.log)
	@sh tests/lane/run.sh $(abspath $(LANE_RTL)) $(abspath $(LANE_MODELS)) $(abspath $(LANE_BUILD))/verilator > $(LANE_BUILD)/verilator.log 2>&1 \
	  || { echo "FAIL bank-lane (Verilator): see $(LANE_BUILD)/verilator.log"; tail -5 $(LANE_BUILD)/verilator.log; exit 1; }
	@echo "PASS bank-lane (Verilator), $(LANE_CELLS) cells"

wide-lane: $(WIDE_SRC)/applied
	@$(MAKE) --no-print-directory lane-test

r13-lane: $(R13_SRC)/applied
	@$(MAKE) --no-print-directory lane-test LANE_RTL=$(R13_SRC)/rtl LANE_MODELS=$(R13_SRC)/tb/models LANE_CELLS=32 \
	  LANE_BUILD=$(R13_BUILD)/lane

# bad input: a lane whose count wraps from 15 to 0 must fail
wide-lane-cases: $(WIDE_SRC)/applied
	@rm -rf $(LANE_BUILD)/wrap
	@mkdir -p $(LANE_BUILD)/wrap
	@cp $(LANE_RTL)/*.sv $(LANE_BUILD)/wrap/
	@sed -i "s/(write_sense_q\[k\] && count != 4'd15) ?/write_sense_q[k] ?/" $(LANE_BUILD)/wrap/bank_lane.sv
	@if cmp -s $(LANE_RTL)/bank_lane.sv $(LANE_BUILD)/wrap/bank_lane.sv; then \
	  echo "FAIL wide-lane-cases: the saturation term was not found"; exit 1; fi
	@if $(MAKE) --no-print-directory lane-test LANE_RTL=$(LANE_BUILD)/wrap LANE_BUILD=$(LANE_BUILD)/wrap/run \
	  > $(LANE_BUILD)/wrap.log 2>&1; then \
	  echo "FAIL wide-lane-cases: the wrapping lane passed"; exit 1; fi
	@grep -q "^FAIL bank-lane:" $(LANE_BUILD)/wrap.log \
	  || { echo "FAIL wide-lane-cases: no result line"; cat $(LANE_BUILD)/wrap.log; exit 1; }
	@echo "PASS wide-lane-cases: a lane that wraps 15 + 1 to 0 fails the bank lane test"

# Layout of 1.5: the 1.2 rules of r12/r12.mk in a make of their own with the
# derivative's folder, sources, synthesis script, constraints and settings, as
# for 1.4. The stages whose 1.0 scripts name the narrow banks (macro placement,
# flow checks, pictures and GDS) take the derivative's own scripts by the
# Makefile's variables, so no input of an earlier release's stage changes.
WIDE_SDC_DIR = wide/sdc
WIDE_VARIANT ?= flow/wide/settings.tcl
# the derivative's hooks, and 1.4's port buffers
WIDE_STAGE_FILES = flow/wide/lane_gates.tcl flow/wide/spares.tcl flow/wide/leaf_order.tcl flow/r14/port_buffers.tcl
WIDE_SIGNOFF ?= build/signoff/summer_llr_wide
WIDE_MACROS = fakeram7_256x256 fakeram_256x64

WIDE_AS_R12 = R12_BUILD=$(WIDE_BUILD) R12_PATCHES="$(WIDE_PATCHES)" R12_RTL="$(WIDE_RTL)" \
  R12_SYNTH_SCRIPT=tools/synth_wide.tcl R12_SDC_DIR=$(WIDE_SDC_DIR) R12_VARIANT=$(WIDE_VARIANT) \
  R12_EXTRA_STAGE_FILES="$(WIDE_STAGE_FILES)" R12_SIGNOFF=$(WIDE_SIGNOFF) \
  R12_RECORD_LABEL="release 1.5" R12_RECORD_RUN=wide-signoff \
  MACRO_STAGE=flow/wide/macros_pins_pdn.tcl MACRO_PLACEMENT=flow/wide/macros.tcl FLOW_CHECKS=flow/wide/checks.tcl \
  PICTURE_SCRIPT=flow/wide/picture.tcl GDS_SCRIPT=flow/wide/gds.py EQUIV_MACROS="$(WIDE_MACROS)" \
  EQUIV_SDC=$(WIDE_SDC_DIR)/func.sdc

WIDE_FROM_R12 = synth ci-flow place cts route final equiv
.PHONY: $(addprefix wide-,$(WIDE_FROM_R12))
$(addprefix wide-,$(WIDE_FROM_R12)): wide-%:
	@$(MAKE) --no-print-directory r12-$* $(WIDE_AS_R12)

# Stage-rule targets that r12/r12.mk does not wrap, run in the 1.2 rules' make.
# The wide-stage-NAME rules only make sense there.
WIDE_STAGE_TARGETS = picture gds final-picture
.PHONY: $(addprefix wide-,$(WIDE_STAGE_TARGETS)) wide-flow
$(addprefix wide-,$(WIDE_STAGE_TARGETS)): wide-%:
	@$(MAKE) --no-print-directory wide-stage-$* $(WIDE_AS_R12)
wide-stage-%: r12-sources
	@test "$(abspath $(R12_BUILD))" = "$(abspath $(WIDE_BUILD))" || { echo "wide-stage-$* runs only under make wide-$*"; exit 1; }
	@$(R12_MAKE) $*

# Every stage to GDS, the picture and the clock check, which reads the wide bank's
# views by CLOCK_CHECK_MACROS
wide-flow:
	@$(MAKE) --no-print-directory r12-final wide-stage-gds wide-stage-final-picture wide-stage-clock-check \
	  $(WIDE_AS_R12) $(WIDE_CHECK_VARS)

# Own checks of the final layout by the 1.2 rules, with the wide bank's views:
# clock check, scan shift, OCC, Vt share, hold cells, the abstract and the views
WIDE_CHECKS_FROM_R12 = clock-check scan-sim occ-sim vt-check hold-check ir-check views-abstract views
WIDE_CHECK_VARS = CLOCK_CHECK_MACROS="$(WIDE_MACROS)" \
  SCAN_MACRO_MODELS="$(WIDE_SRC)/tb/models/fakeram7_256x256.v $(WIDE_SRC)/tb/models/fakeram_256x64.v"
.PHONY: $(addprefix wide-,$(WIDE_CHECKS_FROM_R12))
$(addprefix wide-,$(WIDE_CHECKS_FROM_R12)): wide-%:
	@$(MAKE) --no-print-directory r12-$* $(WIDE_AS_R12) $(WIDE_CHECK_VARS)

# four-state check on the wide RTL and our model of the wide macro
.PHONY: wide-xcheck
wide-xcheck: $(WIDE_SRC)/applied
	@$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(WIDE_BUILD)/checks \
	  XCHECK_SOURCES="tests/xcheck/xcheck_tb.sv $(WIDE_RTL) $(WIDE_SRC)/tb/models/fakeram7_256x256.v $(WIDE_SRC)/tb/models/fakeram_256x64.v"

# Timing, cell mix, power and IR estimate of the final layout by the placement
# report's rules, in build/wide/final_report/reports
.PHONY: wide-final-report
wide-final-report: $(WIDE_BUILD)/final.def flow/wide/final_report.tcl flow/report.tcl
	FLOW_BUILD=$(abspath $(WIDE_BUILD)) FLOW_SDC=$(abspath $(WIDE_SDC_DIR)/func.sdc) FLOW_NETLIST=$(abspath $(WIDE_BUILD)/synth.v) \
	  FLOW_VARIANT=$(abspath $(WIDE_VARIANT)) $(call layout,flow/wide/final_report.tcl) > $(WIDE_BUILD)/logs/final_report.log 2>&1 \
	  || { tail -20 $(WIDE_BUILD)/logs/final_report.log; exit 1; }
	@grep -E "^(cells|slvt|utilization|ir|worst|Total)" $(WIDE_BUILD)/final_report/reports/final.rpt

# Floorplan, pin and scan targets on the placed or final layout, with four banks
# (WIDE_LAYOUT=build/wide/6_placed.def after placement)
WIDE_LAYOUT ?= $(WIDE_BUILD)/final.def
WIDE_CHECK_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_*.lef)) \
  $(patsubst %,$(PLATFORM_LEF)/%.lef,$(WIDE_MACROS))
.PHONY: wide-floorplan-check
wide-floorplan-check: $(WIDE_LAYOUT)
	@$(call require,floorplan-check,$(WIDE_LAYOUT) $(WIDE_CHECK_LEFS) $(WIDE_BUILD)/chains.txt)
	@$(PYTHON) scripts/check_floorplan.py --def $(WIDE_LAYOUT) --lef $(WIDE_CHECK_LEFS) \
	  --settings flow/settings.tcl flow/r12/settings.tcl $(WIDE_VARIANT) --chains $(WIDE_BUILD)/chains.txt \
	  --bank-master fakeram7_256x256 --banks 4

# Setup paths by class on a stage of the 1.5 layout, by the 1.4 rule
# (make wide-path-classes WIDE_PATH_STAGE=6_placed)
WIDE_PATH_STAGE ?= 6_placed
.PHONY: wide-path-classes
wide-path-classes:
	@$(MAKE) --no-print-directory r14-path-classes R14_BUILD=$(WIDE_BUILD) R14_SDC_DIR=$(WIDE_SDC_DIR) \
	  R14_VARIANT=$(WIDE_VARIANT) R14_PATH_STAGE=$(WIDE_PATH_STAGE)

# generated record: the breakdown of a sign-off run of the 1.5 layout
# (runs/breakdown-1.5.rst), from sign-off's power table of that run
WIDE_RECORD_LABEL ?= release 1.5
WIDE_RECORD_RUN ?= wide-record
.PHONY: wide-breakdown
wide-breakdown: $(WIDE_BUILD)/final.def
	python3 scripts/breakdown.py $< --power $(WIDE_SIGNOFF)/power/instances.tsv \
	  --config signoff/summer_llr_wide.limits.toml --label "$(WIDE_RECORD_LABEL), run $(WIDE_RECORD_RUN)" \
	  --out runs/breakdown-1.5.rst
