# Release 1.3: a metal-only ECO on the routed 1.2 database, in which a drop in
# the core cycle of an ERROR.drop clear loads ERROR_TAG. The patched sources, their
# synthesis, the ECO stage in build/r13 and the checks of make signoff on it.
# Included from the Makefile; the 1.0, 1.1 and 1.2 rules are left as they are.

R13_BUILD ?= build/r13
R13_SRC = $(R13_BUILD)/src
R13_PATCHES = $(R12_PATCHES) eco/rtl13.patch eco/bench13.patch
R13_RTL = $(R13_SRC)/rtl/summer_llr.sv $(filter-out $(R13_SRC)/rtl/summer_llr.sv,$(patsubst %,$(R13_SRC)/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: r13-sources

# patched copy of the 1.0 RTL and bench
$(R13_SRC)/applied: $(ECO_BASE_FILES) $(R13_PATCHES)
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)/tb
	cp -r rtl $(R13_SRC)/
	cp -r tb/ref_model.sv tb/summer_llr_tb.sv tb/kit_cells.sv tb/models $(R13_SRC)/tb/
	for patch in $(R13_PATCHES); do \
	  patch -p1 -s -d $(R13_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

r13-sources: $(R13_SRC)/applied

R13_LOGS = $(R13_BUILD)/logs
r13_timed = /usr/bin/time -f "$(1) %e s %M kB" -a -o $(R13_LOGS)/times.txt $(2) > $(R13_LOGS)/$(1).log 2>&1 \
  || { tail -20 $(R13_LOGS)/$(1).log; exit 1; }
R13_VARS = FLOW_BUILD=$(abspath $(R13_BUILD)) FLOW_SDC=$(abspath $(R12_SDC_DIR)/func.sdc) \
  FLOW_VARIANT=$(abspath flow/r12/settings.tcl)

.PHONY: r13-synth r13-final r13-flow

# the patched RTL through the 1.2 synthesis script, which sign-off's equivalence
# check compares the ECO's netlist with
$(R13_BUILD)/synth.inputs: $(R13_SRC)/applied $(R12_SDC_FILES) $(R12_SYNTH_SCRIPT) FORCE
	@mkdir -p $(R13_LOGS)
	@sha256sum $(R13_RTL) $(R12_SDC_FILES) $(R12_SYNTH_SCRIPT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R13_BUILD)/synth.v: SYNTH_SCRIPT = $(R12_SYNTH_SCRIPT)
$(R13_BUILD)/synth.v: $(R13_BUILD)/synth.inputs
	$(call r13_timed,synth,$(call synthesize,$(R13_BUILD),$(R12_SDC_DIR)/func.sdc,$(R13_RTL)))

r13-synth: $(R13_BUILD)/synth.v

# the ECO stage on the routed 1.2 database
$(R13_BUILD)/final.inputs: $(R12_BUILD)/final.odb flow/eco13.tcl $(R12_SETTINGS) $(R12_SDC_FILES) FORCE
	@mkdir -p $(R13_LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R13_BUILD)/final.def: $(R13_BUILD)/final.inputs
	ECO_BUILD=$(abspath $(R13_BUILD)) ECO_START=$(abspath $(R12_BUILD)/final.odb) $(R13_VARS) \
	  $(call r13_timed,eco13,$(call layout,flow/eco13.tcl))

$(R13_BUILD)/final.gds: $(R13_BUILD)/final.def flow/gds.py
	$(call r13_timed,gds,$(GDS_PYTHON) flow/gds.py $(abspath $<) $(abspath $@))

$(R13_BUILD)/final.png: $(R13_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(R13_LOGS)/final_picture.log 2>&1 || { tail -20 $(R13_LOGS)/final_picture.log; exit 1; }

r13-final: $(R13_BUILD)/final.def
r13-flow: r13-sources $(R13_BUILD)/synth.v $(R13_BUILD)/final.def $(R13_BUILD)/final.gds $(R13_BUILD)/final.png $(R13_BUILD)/final_marked.png

# hand-off views by the 1.0 rules, in a make of their own, with 1.2's constraints
R13_SIGNOFF ?= build/signoff/summer_llr_r13
.PHONY: r13-views r13-views-abstract
r13-views r13-views-abstract: r13-%:
	$(MAKE) --no-print-directory -f eco/views.mk $* BUILD=$(R13_BUILD) VIEWS_SIGNOFF=$(R13_SIGNOFF) \
	  VIEWS_PARASITICS=$(VIEWS_PARASITICS) SDC_DIR=$(R12_SDC_DIR) SETTINGS="$(R12_SETTINGS)" \
	  FLOW_VARIANT=$(abspath flow/r12/settings.tcl) FLOW_BUILD=$(abspath $(R13_BUILD))

# The own checks of make signoff on the 1.3 layout. The ECO restitches no chain,
# so the 1.2 chain list stands.
R13_CHECKS = $(R13_BUILD)/checks

.PHONY: r13-clock-check r13-equiv r13-scan-sim r13-occ-sim r13-xcheck r13-vt-check r13-floorplan-check \
  r13-ir-check r13-worst-paths r13-lef-check-cases r13-hold-check r13-breakdown r13-spare-list

$(R13_BUILD)/reports/clock_check.rpt: $(R13_BUILD)/final.def scripts/clock_check.tcl $(R12_SDC_FILES)
	CLOCK_CHECK_LAYOUT=$(abspath $<) CLOCK_CHECK_REPORT=$(abspath $@).new CLOCK_CHECK_SPEF=$(CLOCK_CHECK_SPEF) \
	  CLOCK_CHECK_SDC_DIR=$(abspath $(R12_SDC_DIR)) $(R13_VARS) \
	  $(call r13_timed,clock_check,$(call layout,scripts/clock_check.tcl))
	mv $@.new $@

r13-clock-check: $(R13_BUILD)/reports/clock_check.rpt
	@cat $<

# equivalence with the 1.3 RTL, guided by the hints of its clock-gating synthesis
r13-equiv: $(R13_BUILD)/final.def $(R13_BUILD)/synth.v
	@$(MAKE) --no-print-directory equiv EQUIV_DESIGN=$(R13_BUILD)/final.odb EQUIV_RTL="$(R13_RTL)" \
	  EQUIV_BUILD=$(R13_BUILD)/equiv FLOW_DIR=$(R13_BUILD) EQUIV_SYNTH_SCRIPT=$(abspath $(R12_SYNTH_SCRIPT)) \
	  EQUIV_HINTS=synth/hints

r13-scan-sim: $(R13_BUILD)/final.def
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(R13_BUILD)/final.odb SCAN_CHAIN_LIST=$(R12_BUILD)/chains.txt \
	  SCAN_BUILD=$(R13_BUILD)/scan

r13-occ-sim: $(R13_SRC)/applied
	@$(MAKE) --no-print-directory occ-sim CHECKS_BUILD=$(R13_CHECKS) OCC_MODEL=$(R13_SRC)/rtl/occ.sv \
	  OCC_SOURCES="tests/occ/pulse_monitor.sv tests/occ/occ_tb.sv $(addprefix $(R13_SRC)/rtl/,occ.sv occ_ctrl.sv \
	  clock_gate.sv clock_mux.sv sync_cell.sv hold_low_reg.sv)"

r13-xcheck: $(R13_SRC)/applied
	@$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(R13_CHECKS) \
	  XCHECK_SOURCES="tests/xcheck/xcheck_tb.sv $(R13_RTL) $(R13_SRC)/tb/models/fakeram_256x128.v $(R13_SRC)/tb/models/fakeram_256x64.v"

r13-vt-check: $(R13_BUILD)/final.def
	@$(MAKE) --no-print-directory vt-check VT_DESIGN=$(R13_BUILD)/final.def

r13-floorplan-check: $(R13_BUILD)/final.def
	@$(MAKE) --no-print-directory floorplan-check PLACED_DEF=$(R13_BUILD)/final.def CHAIN_LIST=$(R12_BUILD)/chains.txt

r13-ir-check:
	@$(MAKE) --no-print-directory ir-check IR_SIGNOFF=$(R13_SIGNOFF)

r13-worst-paths:
	@$(MAKE) --no-print-directory worst-paths WORST_PATHS_SIGNOFF=$(R13_SIGNOFF) CHECKS_BUILD=$(R13_CHECKS)

r13-lef-check-cases:
	$(MAKE) --no-print-directory -f eco/views.mk lef-check-cases BUILD=$(R13_BUILD) SDC_DIR=$(R12_SDC_DIR)

# hold cells by class, within the 1.2 limit
r13-hold-check: $(R13_BUILD)/final.def
	@mkdir -p $(R13_CHECKS)
	@python3 scripts/breakdown.py $(R13_BUILD)/final.def --hold-limit $(R12_HOLD_LIMIT) --out $(R13_CHECKS)/breakdown.rst

# generated records: the breakdown of a sign-off run and the list of spares with those in use
R13_RECORD_LABEL ?= release 1.3
R13_RECORD_RUN ?= r13-signoff
r13-breakdown: $(R13_BUILD)/final.def
	python3 scripts/breakdown.py $(R13_BUILD)/final.def --power $(R13_SIGNOFF)/power/instances.tsv \
	  --config signoff/summer_llr.limits.toml --label "$(R13_RECORD_LABEL), run $(R13_RECORD_RUN)" --out runs/breakdown-1.3.rst

# Testbench of 1.3 on the patched copy: the runs of 1.2 and the tag race
R13_BENCH_RUNS = $(R12_BENCH_RUNS) +test=error_tag_clear
R13_BENCH_VARS = BENCH_DIR=$(R13_BUILD)/bench BENCH_FILES="$(addprefix $(R13_SRC)/,$(BENCH_FILES))" \
  BENCH_CELLS=$(R13_SRC)/$(BENCH_CELLS) BENCH_RTL="$(R13_RTL)" BENCH_RUNS="$(R13_BENCH_RUNS)"

.PHONY: r13-bench r13-bench-sim r13-bench-verilator
r13-bench r13-bench-sim r13-bench-verilator: r13-%: $(R13_SRC)/applied
	@$(MAKE) --no-print-directory $* $(R13_BENCH_VARS)

# The tag race against the 1.2 RTL: the 1.3 bench, built as the sign-off bench
# check builds it, must fail there and name ERROR_TAG
R13_ON_12_DIR = $(R13_BUILD)/bench_on_12
.PHONY: r13-bench-fails-on-12
r13-bench-fails-on-12: $(R13_SRC)/applied $(R12_SRC)/applied
	@rm -f $(R13_ON_12_DIR)/*.result
	@if $(MAKE) --no-print-directory bench-verilator BENCH_DIR=$(R13_ON_12_DIR) \
	  BENCH_FILES="$(addprefix $(R13_SRC)/,$(BENCH_FILES))" BENCH_CELLS=$(R13_SRC)/$(BENCH_CELLS) \
	  BENCH_RTL="$(R12_RTL)" BENCH_RUNS="+test=error_tag_clear" BENCH_VERILATOR_DEFINES=-DBENCH_PORTS_ONLY \
	  > $(R13_ON_12_DIR).log 2>&1; then \
	  echo "FAIL r13-bench-fails-on-12: the tag race passed on the 1.2 RTL"; exit 1; fi
	@grep -m 1 'BENCH FAIL.*ERROR_TAG' $(R13_ON_12_DIR)/verilator_test-error_tag_clear.log \
	  || { echo "FAIL r13-bench-fails-on-12: no ERROR_TAG failure in the run"; tail -5 $(R13_ON_12_DIR).log; exit 1; }
	@echo "PASS r13-bench-fails-on-12: the tag race fails on the 1.2 RTL"

# GDS layers that differ from 1.2, all metal or via; the report lists them for the mask order
.PHONY: r13-gds-layers r13-gds-layers-record gds-layers-cases
r13-gds-layers: $(R13_BUILD)/final.gds
	@mkdir -p $(R13_CHECKS)
	$(GDS_PYTHON) scripts/gds_layers.py $(R12_BUILD)/final.gds $(R13_BUILD)/final.gds \
	  --label "$(R13_RECORD_LABEL), run $(R13_RECORD_RUN)" --out $(R13_CHECKS)/gds_layers.rst

r13-gds-layers-record: r13-gds-layers
	cp $(R13_CHECKS)/gds_layers.rst runs/gds-layers-1.3.rst

gds-layers-cases:
	$(GDS_PYTHON) tests/cases/gds_layers_cases.py $(R13_CHECKS)/gds_cases

r13-spare-list: $(R13_BUILD)/final.def
	python3 scripts/spare_list.py $(R13_BUILD)/final.def doc/spares.rst --label "$(R13_RECORD_LABEL)" --used-by 1.3

# the picture of the whole die, with a ring around the spares in use
R13_PICTURE_AREA = 0 0 221.4 221.4
$(R13_BUILD)/final_marked.png: $(R13_BUILD)/final.def flow/picture.tcl scripts/mark_picture.py
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(R13_BUILD)/final_area.png) PICTURE_AREA="$(R13_PICTURE_AREA)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(R13_LOGS)/marked_picture.log 2>&1 \
	  || { tail -20 $(R13_LOGS)/marked_picture.log; exit 1; }
	$(GDS_PYTHON) scripts/mark_picture.py $(R13_BUILD)/final_area.png $< $@ --area "$(R13_PICTURE_AREA)" \
	  --cells "$$(python3 scripts/spare_list.py $< /dev/null --used-by 1.3 --print-used)"
