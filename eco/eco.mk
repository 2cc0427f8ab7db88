# Release 1.1, an ECO on the release-1.0 layout: the patched sources, their
# synthesis, the ECO stage on build/flow/final.odb and the 1.1 checks.
# Included from the Makefile; the 1.0 sources and scripts are left as they are.

ECO_BUILD ?= build/eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_BASE_FILES = $(sort $(wildcard rtl/*.sv)) tb/ref_model.sv tb/summer_llr_tb.sv tb/kit_cells.sv \
  $(sort $(wildcard tb/models/*.v))
ECO_RTL = $(ECO_SRC)/rtl/summer_llr.sv $(filter-out $(ECO_SRC)/rtl/summer_llr.sv,$(patsubst %,$(ECO_SRC)/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco1-sources

# patched copy of the 1.0 RTL and bench
$(ECO_SRC)/applied: $(ECO_BASE_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tb
	cp -r rtl $(ECO_SRC)/
	cp -r tb/ref_model.sv tb/summer_llr_tb.sv tb/kit_cells.sv tb/models $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco1-sources: $(ECO_SRC)/applied

ECO_LOGS = $(ECO_BUILD)/logs
eco_timed = /usr/bin/time -f "$(1) %e s %M kB" -a -o $(ECO_LOGS)/times.txt $(2) > $(ECO_LOGS)/$(1).log 2>&1 \
  || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }

.PHONY: eco1-synth

# the patched RTL through the 1.0 synthesis script
$(ECO_BUILD)/synth.inputs: $(ECO_SRC)/applied $(SDC_FILES) $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(ECO_LOGS)
	@sha256sum $(ECO_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.inputs
	$(call eco_timed,synth,$(call synthesize,$(ECO_BUILD),$(SDC),$(ECO_RTL)))

eco1-synth: $(ECO_BUILD)/synth.v

# registers whose next state the patch changes
ECO_REGISTERS = u_tracker.drop_count[*]
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(ECO_LIB_DIR)/fakeram_256x128.lib $(ECO_LIB_DIR)/fakeram_256x64.lib

.PHONY: eco1-cone eco1-route

$(ECO_BUILD)/cone.tcl: $(ECO_BUILD)/synth.v scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $< --liberty $(ECO_LIBS) \
	  $(foreach register,$(ECO_REGISTERS),--register '$(register)') --out $@

eco1-cone: $(ECO_BUILD)/cone.tcl

# the ECO stage on the routed 1.0 database
$(ECO_BUILD)/eco1_routed.inputs: $(BUILD)/final.odb $(ECO_BUILD)/cone.tcl flow/eco1.tcl $(SETTINGS) $(SDC_FILES) FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/eco1_routed.def: $(ECO_BUILD)/eco1_routed.inputs
	ECO_BUILD=$(abspath $(ECO_BUILD)) ECO_START=$(abspath $(BUILD)/final.odb) ECO_CONE=$(abspath $(ECO_BUILD)/cone.tcl) \
	  $(call eco_timed,eco1_route,$(call layout,flow/eco1.tcl))

eco1-route: $(ECO_BUILD)/eco1_routed.def

# Sign-off's extraction of the routed ECO, which the repair stage times on
ECO_SIGNOFF_JOBS ?= 4
ECO_ROUTED_SIGNOFF = $(ECO_BUILD)/routed-signoff

$(ECO_BUILD)/routed_parasitics.done: $(ECO_BUILD)/eco1_routed.def
	signoff run signoff/summer_llr_eco1.toml --only parasitics -j $(ECO_SIGNOFF_JOBS) --out $(ECO_ROUTED_SIGNOFF) \
	  -D layout=$(ECO_BUILD)/eco1_routed.def > $(ECO_LOGS)/routed_parasitics.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/routed_parasitics.log; exit 1; }
	tail -1 $(ECO_LOGS)/routed_parasitics.log | grep -q '^SIGNOFF PARTIAL' \
	  || { tail -20 $(ECO_LOGS)/routed_parasitics.log; exit 1; }
	ls $(ECO_ROUTED_SIGNOFF)/parasitics/SS.spef $(ECO_ROUTED_SIGNOFF)/parasitics/FF.spef > $@

# timing repair on that extraction, then the GDS, the picture and the clock check
$(ECO_BUILD)/final.inputs: $(ECO_BUILD)/eco1_routed.def $(ECO_BUILD)/routed_parasitics.done flow/eco1_repair.tcl \
  $(SETTINGS) $(SDC_FILES) FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.inputs
	ECO_BUILD=$(abspath $(ECO_BUILD)) ECO_SPEF_DIR=$(abspath $(ECO_ROUTED_SIGNOFF))/parasitics \
	  $(call eco_timed,eco1_repair,$(call layout,flow/eco1_repair.tcl))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	$(call eco_timed,gds,$(GDS_PYTHON) flow/gds.py $(abspath $<) $(abspath $@))

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(ECO_LOGS)/final_picture.log 2>&1 || { tail -20 $(ECO_LOGS)/final_picture.log; exit 1; }

$(ECO_BUILD)/reports/clock_check.rpt: $(ECO_BUILD)/final.def scripts/clock_check.tcl $(SDC_FILES)
	CLOCK_CHECK_LAYOUT=$(abspath $<) CLOCK_CHECK_REPORT=$(abspath $@).new CLOCK_CHECK_SPEF=$(CLOCK_CHECK_SPEF) \
	  $(call eco_timed,clock_check,$(call layout,scripts/clock_check.tcl))
	mv $@.new $@

.PHONY: eco1-final eco1-clock-check eco1-flow eco1-views eco1-views-abstract

eco1-final: $(ECO_BUILD)/final.def
eco1-clock-check: $(ECO_BUILD)/reports/clock_check.rpt
	@cat $<
eco1-flow: eco1-final $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png eco1-clock-check

# hand-off views of 1.1 by the 1.0 rules, in a make of their own so that no 1.0 stage
# rule can reach the ECO's folder
ECO_VIEWS_SIGNOFF ?= build/signoff/summer_llr_eco1
eco1-views eco1-views-abstract: eco1-%:
	$(MAKE) --no-print-directory -f eco/views.mk $* BUILD=$(ECO_BUILD) VIEWS_SIGNOFF=$(ECO_VIEWS_SIGNOFF) \
	  VIEWS_PARASITICS=$(VIEWS_PARASITICS)

# The cells that the ECO removes, written into the [frozen] except list of the
# 1.1 sign-off configuration, which is then committed
.PHONY: eco1-frozen-list
eco1-frozen-list: $(ECO_BUILD)/eco1_routed.def
	python3 scripts/eco_frozen.py $(ECO_BUILD)/reports/eco1_cells.txt signoff/summer_llr_eco1.toml

# The own checks of make signoff on the 1.1 layout and the patched sources. Scan
# chains are not restitched by the ECO, so the 1.0 chain list stands.
ECO_SIGNOFF ?= build/signoff/summer_llr_eco1
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_SRC_RTL_SORTED = $(patsubst %,$(ECO_SRC)/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: eco1-equiv eco1-scan-sim eco1-occ-sim eco1-xcheck eco1-vt-check eco1-floorplan-check eco1-ir-check \
  eco1-worst-paths eco1-lef-check-cases

eco1-equiv: $(ECO_BUILD)/final.def
	@$(MAKE) --no-print-directory equiv EQUIV_DESIGN=$(ECO_BUILD)/final.odb EQUIV_RTL="$(ECO_RTL)" \
	  EQUIV_BUILD=$(ECO_BUILD)/equiv FLOW_DIR=$(ECO_BUILD)

eco1-scan-sim: $(ECO_BUILD)/final.def
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_BUILD)/final.odb SCAN_CHAIN_LIST=$(BUILD)/chains.txt \
	  SCAN_BUILD=$(ECO_BUILD)/scan

eco1-occ-sim: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory occ-sim CHECKS_BUILD=$(ECO_CHECKS) OCC_MODEL=$(ECO_SRC)/rtl/occ.sv \
	  OCC_SOURCES="tests/occ/pulse_monitor.sv tests/occ/occ_tb.sv $(addprefix $(ECO_SRC)/rtl/,occ.sv occ_ctrl.sv \
	  clock_gate.sv clock_mux.sv sync_cell.sv hold_low_reg.sv)"

eco1-xcheck: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(ECO_CHECKS) \
	  XCHECK_SOURCES="tests/xcheck/xcheck_tb.sv $(ECO_RTL) $(ECO_SRC)/tb/models/fakeram_256x128.v $(ECO_SRC)/tb/models/fakeram_256x64.v"

eco1-vt-check: $(ECO_BUILD)/final.def
	@$(MAKE) --no-print-directory vt-check VT_DESIGN=$(ECO_BUILD)/final.def

eco1-floorplan-check: $(ECO_BUILD)/final.def
	@$(MAKE) --no-print-directory floorplan-check PLACED_DEF=$(ECO_BUILD)/final.def CHAIN_LIST=$(BUILD)/chains.txt

eco1-ir-check:
	@$(MAKE) --no-print-directory ir-check IR_SIGNOFF=$(ECO_SIGNOFF)

eco1-worst-paths:
	@$(MAKE) --no-print-directory worst-paths WORST_PATHS_SIGNOFF=$(ECO_SIGNOFF) CHECKS_BUILD=$(ECO_CHECKS)

eco1-lef-check-cases:
	$(MAKE) --no-print-directory -f eco/views.mk lef-check-cases BUILD=$(ECO_BUILD)

# Testbench of 1.1 on the patched copy: every run of tb/tb.mk and the directed
# DROP_COUNT run, in the simulator and in Verilator
ECO_BENCH_RUNS = $(BENCH_RUNS) +test=drop_clear
ECO_BENCH_VARS = BENCH_DIR=$(ECO_BUILD)/bench BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" \
  BENCH_CELLS=$(ECO_SRC)/$(BENCH_CELLS) BENCH_RTL="$(ECO_RTL)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

.PHONY: eco1-bench eco1-bench-sim eco1-bench-verilator
eco1-bench eco1-bench-sim eco1-bench-verilator: eco1-%: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory $* $(ECO_BENCH_VARS)
