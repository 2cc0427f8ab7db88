# Release 1.2: the 1.1 function (the locked 1.0 sources with eco/rtl.patch) laid
# out afresh by a variant of the flow, with its own synthesis script, settings and
# stages in build/r12, and the checks of make signoff on that layout.
# Included from the Makefile; the 1.0 and 1.1 rules are left as they are.

R12_BUILD ?= build/r12
R12_SRC = $(R12_BUILD)/src
R12_PATCHES ?= eco/rtl.patch eco/bench.patch eco/bench12.patch
R12_RTL = $(R12_SRC)/rtl/summer_llr.sv $(filter-out $(R12_SRC)/rtl/summer_llr.sv,$(patsubst %,$(R12_SRC)/%,$(sort $(wildcard rtl/*.sv))))
# The variant's settings file; a later release reuses these rules with its own,
# which sources this one (r14/r14.mk)
R12_VARIANT ?= flow/r12/settings.tcl
R12_SETTINGS = flow/settings.tcl $(sort flow/r12/settings.tcl $(R12_VARIANT))
R12_SYNTH_SCRIPT = tools/synth_r12.tcl
R12_STAGE_FILES = $(filter-out flow/r12/settings.tcl,$(wildcard flow/r12/*.tcl)) $(R12_EXTRA_STAGE_FILES)
# stage scripts of a later release's variant (r14/r14.mk)
R12_EXTRA_STAGE_FILES ?=
# 1.2's own constraints: copies of the 1.0 files, and shift.sdc with one more exception
R12_SDC_DIR ?= r12/sdc
R12_SDC_FILES = $(sort $(wildcard $(R12_SDC_DIR)/*.sdc $(R12_SDC_DIR)/*.tcl))

.PHONY: r12-sources r12-synth r12-place r12-cts r12-route r12-final r12-flow

# patched copy of the 1.0 RTL and bench
$(R12_SRC)/applied: $(ECO_BASE_FILES) $(R12_PATCHES)
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)/tb
	cp -r rtl $(R12_SRC)/
	cp -r tb/ref_model.sv tb/summer_llr_tb.sv tb/kit_cells.sv tb/models $(R12_SRC)/tb/
	for patch in $(R12_PATCHES); do \
	  patch -p1 -s -d $(R12_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

r12-sources: $(R12_SRC)/applied

# The 1.0 stage rules on the variant's folder. The stages call the variant's hooks
# through FLOW_VARIANT, and its settings and scripts are inputs of every stage.
R12_MAKE = $(MAKE) --no-print-directory BUILD=$(R12_BUILD) RTL="$(R12_RTL)" SYNTH_SCRIPT=$(R12_SYNTH_SCRIPT) \
  SETTINGS="$(R12_SETTINGS) $(R12_STAGE_FILES)" FLOW_VARIANT=$(abspath $(R12_VARIANT)) \
  SDC=$(R12_SDC_DIR)/func.sdc SDC_FILES="$(R12_SDC_FILES)"

r12-synth: r12-sources
	@$(R12_MAKE) synth
r12-place: r12-sources
	@$(R12_MAKE) place
r12-cts: r12-sources
	@$(R12_MAKE) cts
r12-route: r12-sources
	@$(R12_MAKE) route
r12-final: r12-sources
	@$(R12_MAKE) final
r12-flow: r12-sources
	@$(R12_MAKE) flow-final
# through global placement with the flow checks and the DEF of an early sign-off run
r12-ci-flow: r12-sources
	@$(R12_MAKE) ci-flow

# hand-off views by the 1.0 rules, in a make of their own, with 1.2's constraints
# read as its stages read them
R12_SIGNOFF ?= build/signoff/summer_llr_r12
.PHONY: r12-views r12-views-abstract
r12-views r12-views-abstract: r12-%:
	$(MAKE) --no-print-directory -f eco/views.mk $* BUILD=$(R12_BUILD) VIEWS_SIGNOFF=$(R12_SIGNOFF) \
	  VIEWS_PARASITICS=$(VIEWS_PARASITICS) SDC_DIR=$(R12_SDC_DIR) SETTINGS="$(R12_SETTINGS)" \
	  FLOW_VARIANT=$(abspath $(R12_VARIANT)) FLOW_BUILD=$(abspath $(R12_BUILD))

# The own checks of make signoff on the 1.2 layout, or on another of its stages
# (CI: R12_LAYOUT=build/r12/6_placed.def)
R12_CHECKS = $(R12_BUILD)/checks
# A file defining the core period ahead of the OCC and four-state benches, for a
# grade whose core_clk differs (r14/r14.mk); empty for 1.2
OCC_DEFINES ?=
XCHECK_DEFINES ?=
R12_HOLD_LIMIT = 1000
R12_LAYOUT ?= $(R12_BUILD)/final.def
R12_EQUIV_DESIGN ?= $(R12_LAYOUT:.def=.odb)

.PHONY: r12-equiv r12-scan-sim r12-occ-sim r12-xcheck r12-vt-check r12-floorplan-check r12-ir-check \
  r12-worst-paths r12-lef-check-cases r12-hold-check r12-breakdown r12-spare-list r12-clock-check

r12-clock-check:
	@$(R12_MAKE) clock-check

# equivalence with the 1.1 RTL, guided by the hints of the clock-gating synthesis
r12-equiv: $(R12_EQUIV_DESIGN)
	@$(MAKE) --no-print-directory equiv EQUIV_DESIGN=$(R12_EQUIV_DESIGN) EQUIV_RTL="$(R12_RTL)" \
	  EQUIV_BUILD=$(R12_BUILD)/equiv FLOW_DIR=$(R12_BUILD) EQUIV_SYNTH_SCRIPT=$(abspath $(R12_SYNTH_SCRIPT)) \
	  EQUIV_HINTS=synth/hints

r12-scan-sim: $(R12_BUILD)/final.def
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(R12_BUILD)/final.odb SCAN_CHAIN_LIST=$(R12_BUILD)/chains.txt \
	  SCAN_BUILD=$(R12_BUILD)/scan

r12-occ-sim: $(R12_SRC)/applied
	@$(MAKE) --no-print-directory occ-sim CHECKS_BUILD=$(R12_CHECKS) OCC_MODEL=$(R12_SRC)/rtl/occ.sv \
	  OCC_SOURCES="$(OCC_DEFINES) tests/occ/pulse_monitor.sv tests/occ/occ_tb.sv $(addprefix $(R12_SRC)/rtl/,occ.sv occ_ctrl.sv \
	  clock_gate.sv clock_mux.sv sync_cell.sv hold_low_reg.sv)"

r12-xcheck: $(R12_SRC)/applied
	@$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(R12_CHECKS) \
	  XCHECK_SOURCES="$(XCHECK_DEFINES) tests/xcheck/xcheck_tb.sv $(R12_RTL) $(R12_SRC)/tb/models/fakeram_256x128.v $(R12_SRC)/tb/models/fakeram_256x64.v"

r12-vt-check: $(R12_BUILD)/final.def
	@$(MAKE) --no-print-directory vt-check VT_DESIGN=$(R12_BUILD)/final.def

r12-floorplan-check: $(R12_LAYOUT)
	@$(MAKE) --no-print-directory floorplan-check PLACED_DEF=$(R12_LAYOUT) CHAIN_LIST=$(R12_BUILD)/chains.txt

r12-ir-check:
	@$(MAKE) --no-print-directory ir-check IR_SIGNOFF=$(R12_SIGNOFF)

r12-worst-paths:
	@$(MAKE) --no-print-directory worst-paths WORST_PATHS_SIGNOFF=$(R12_SIGNOFF) CHECKS_BUILD=$(R12_CHECKS)

r12-lef-check-cases:
	$(MAKE) --no-print-directory -f eco/views.mk lef-check-cases BUILD=$(R12_BUILD) SDC_DIR=$(R12_SDC_DIR)

# hold cells by class, at most R12_HOLD_LIMIT
r12-hold-check: $(R12_LAYOUT)
	@mkdir -p $(R12_CHECKS)
	@python3 scripts/breakdown.py $(R12_LAYOUT) --hold-limit $(R12_HOLD_LIMIT) --out $(R12_CHECKS)/breakdown.rst

# Bad inputs: the count must fail above its limit and on a DEF without nets
.PHONY: r12-hold-check-cases
r12-hold-check-cases:
	@mkdir -p $(R12_CHECKS)/cases
	@printf 'VERSION 5.8 ;\nDESIGN summer_llr ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 2 ;\n- hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n- hold2 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nNETS 1 ;\n- n1 ( hold1 Y ) ( hold2 A ) ;\nEND NETS\nEND DESIGN\n' > $(R12_CHECKS)/cases/two_holds.def
	@if python3 scripts/breakdown.py $(R12_CHECKS)/cases/two_holds.def --hold-limit 1 --out $(R12_CHECKS)/cases/two.rst \
	  > $(R12_CHECKS)/cases/two.log 2>&1; then echo "FAIL r12-hold-check-cases: 2 hold cells passed a limit of 1"; exit 1; fi
	@grep -q '^FAIL hold-buffers: 2 hold buffers' $(R12_CHECKS)/cases/two.log \
	  || { echo "FAIL r12-hold-check-cases: no count in $(R12_CHECKS)/cases/two.log"; exit 1; }
	@python3 scripts/breakdown.py $(R12_CHECKS)/cases/two_holds.def --hold-limit 2 --out $(R12_CHECKS)/cases/two.rst \
	  > $(R12_CHECKS)/cases/two_pass.log 2>&1 || { echo "FAIL r12-hold-check-cases: 2 hold cells failed a limit of 2"; exit 1; }
	@sed '/^NETS/,/^END NETS/d' $(R12_CHECKS)/cases/two_holds.def > $(R12_CHECKS)/cases/no_nets.def
	@if python3 scripts/breakdown.py $(R12_CHECKS)/cases/no_nets.def --hold-limit 1000 --out $(R12_CHECKS)/cases/none.rst \
	  > $(R12_CHECKS)/cases/none.log 2>&1; then echo "FAIL r12-hold-check-cases: a DEF without nets passed"; exit 1; fi
	@echo "PASS r12-hold-check-cases: 2 hold cells fail a limit of 1 and pass 2; a DEF without nets fails"

# generated records: the breakdown of a sign-off run and the list of spares
R12_RECORD_LABEL ?= release 1.2
R12_RECORD_RUN ?= r12-signoff
r12-breakdown: $(R12_BUILD)/final.def
	python3 scripts/breakdown.py $(R12_BUILD)/final.def --power $(R12_SIGNOFF)/power/instances.tsv \
	  --config signoff/summer_llr.limits.toml --label "$(R12_RECORD_LABEL), run $(R12_RECORD_RUN)" --out runs/breakdown-1.2.rst

r12-spare-list: $(R12_BUILD)/final.def
	python3 scripts/spare_list.py $(R12_BUILD)/final.def doc/spares.rst --label "$(R12_RECORD_LABEL)"

# Testbench of 1.2 on the patched copy: the runs of 1.1 and the clear at saturation
R12_BENCH_RUNS = $(ECO_BENCH_RUNS) +test=drop_saturate_clear
R12_BENCH_VARS = BENCH_DIR=$(R12_BUILD)/bench BENCH_FILES="$(addprefix $(R12_SRC)/,$(BENCH_FILES))" \
  BENCH_CELLS=$(R12_SRC)/$(BENCH_CELLS) BENCH_RTL="$(R12_RTL)" BENCH_RUNS="$(R12_BENCH_RUNS)"

.PHONY: r12-bench r12-bench-sim r12-bench-verilator
r12-bench r12-bench-sim r12-bench-verilator: r12-%: $(R12_SRC)/applied
	@$(MAKE) --no-print-directory $* $(R12_BENCH_VARS)

# the breakdown of release 1.1 that the 1.2 plan starts from (run eco1)
r12-breakdown-11:
	python3 scripts/breakdown.py $(ECO_BUILD)/final.def --power $(ECO_SIGNOFF)/power/instances.tsv \
	  --config signoff/summer_llr.limits.toml --label "release 1.1, run eco1" --out runs/breakdown-1.1.rst
