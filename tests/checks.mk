# Project checks for targets that the sign-off command does not measure

CHECKS_BUILD ?= build/checks

include tools/checks.mk

# OCC simulation
OCC_MODEL ?= rtl/occ.sv
OCC_SOURCES = tests/occ/pulse_monitor.sv tests/occ/occ_tb.sv $(OCC_MODEL) rtl/occ_ctrl.sv rtl/clock_gate.sv \
  rtl/clock_mux.sv rtl/sync_cell.sv rtl/hold_low_reg.sv

# Four-state reset check
XCHECK_SOURCES = tests/xcheck/xcheck_tb.sv rtl/summer_llr.sv $(filter-out rtl/summer_llr.sv,$(sort $(wildcard rtl/*.sv))) \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
XCHECK_PLUSARGS ?=

# Floorplan, scan and Vt checks on the placed design
PLACED_DEF ?= build/flow/6_placed.def
LAYOUT_SETTINGS ?= flow/settings.tcl
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_*.lef)) \
  $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeram_256x64.lef
CHAIN_LIST ?= $(wildcard $(dir $(PLACED_DEF))chains.txt)
VT_DESIGN ?= $(PLACED_DEF)

# $(call require,CHECK,FILES): a missing input is a failure
require = for file in $(2); do [ -f $$file ] || { echo "FAIL $(1): missing $$file"; exit 1; }; done

# $(call result,CHECK,LOG): print the result line, and fail without a PASS line and a clean exit
result = status=$$?; line=$$(grep -m1 -oE '(PASS|FAIL) $(1):.*' $(2)); \
  grep -m5 -E '^ERROR' $(2) | grep -v ' FAIL $(1):' || true; \
  if [ -z "$$line" ]; then echo "FAIL $(1): no result line in $(2) (exit $$status)"; exit 1; fi; \
  echo "$$line"; [ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]

.PHONY: occ-sim xcheck floorplan-check vt-check check-cases

# OCC_PLUSARGS moves a documented wait or count, to see its check fail
OCC_PLUSARGS ?=

occ-sim:
	@mkdir -p $(CHECKS_BUILD)
	@$(call require,occ-sim,$(OCC_SOURCES))
	@$(call simulate,$(OCC_SOURCES),occ_tb,$(OCC_PLUSARGS)) > $(CHECKS_BUILD)/occ-sim.log 2>&1; $(call result,occ-sim,$(CHECKS_BUILD)/occ-sim.log)

xcheck:
	@mkdir -p $(CHECKS_BUILD)
	@$(call require,xcheck,$(XCHECK_SOURCES))
	@$(call simulate,$(XCHECK_SOURCES),xcheck_tb,$(XCHECK_PLUSARGS)) > $(CHECKS_BUILD)/xcheck.log 2>&1; $(call result,xcheck,$(CHECKS_BUILD)/xcheck.log)

floorplan-check:
	@$(call require,floorplan-check,$(PLACED_DEF) $(LAYOUT_SETTINGS) $(CHECK_LEFS))
	@$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --lef $(CHECK_LEFS) --settings $(LAYOUT_SETTINGS) \
	  $(addprefix --chains ,$(CHAIN_LIST))

vt-check:
	@$(call require,vt-check,$(VT_DESIGN))
	@$(PYTHON) scripts/check_vt.py $(VT_DESIGN)

# Each check on its bad inputs: every one must fail, and the good floorplan case must pass
FLOORPLAN_FAULTS = pin_wrong_edge macro_r90 rectangle_die bank_wrong_quarter cell_in_keepout lane_wrong_edge \
  chain_crosses_domain chain_not_stitched low_utilization pin_on_m8 pin_off_track pin_at_notch

check-cases:
	@mkdir -p $(CHECKS_BUILD)/cases
	@$(PYTHON) tests/cases/floorplan_cases.py $(CHECKS_BUILD)/cases
	@$(PYTHON) scripts/check_floorplan.py --def $(CHECKS_BUILD)/cases/good.def --lef $(CHECK_LEFS) \
	  --settings tests/cases/floorplan_settings.tcl | tail -1
	@for fault in $(FLOORPLAN_FAULTS); do \
	  if $(PYTHON) scripts/check_floorplan.py --def $(CHECKS_BUILD)/cases/$$fault.def --lef $(CHECK_LEFS) \
	    --settings tests/cases/floorplan_settings.tcl > $(CHECKS_BUILD)/cases/$$fault.log; then \
	    echo "FAIL check-cases: floorplan-check passed $$fault"; exit 1; fi; \
	  echo "$$fault: $$(head -1 $(CHECKS_BUILD)/cases/$$fault.log)"; done
	@if $(PYTHON) scripts/check_floorplan.py --def $(CHECKS_BUILD)/cases/good.def --lef $(CHECK_LEFS) \
	  --settings tests/cases/floorplan_settings_m8.tcl > $(CHECKS_BUILD)/cases/settings_m8.log; then \
	  echo "FAIL check-cases: floorplan-check passed signals on M8"; exit 1; fi
	@echo "settings_m8: $$(head -1 $(CHECKS_BUILD)/cases/settings_m8.log)"
	@if $(PYTHON) scripts/check_vt.py tests/cases/slvt_heavy.v; then \
	  echo "FAIL check-cases: vt-check passed slvt_heavy.v"; exit 1; fi
	@for model in tests/cases/occ_three_pulses.sv tests/cases/occ_ungated_scan_clk.sv; do \
	  if $(MAKE) --no-print-directory -f tests/checks.mk occ-sim OCC_MODEL=$$model CHECKS_BUILD=$(CHECKS_BUILD)/cases; then \
	    echo "FAIL check-cases: occ-sim passed $$model"; exit 1; fi; done
	@rm -f $(CHECKS_BUILD)/cases/scan_leg_open/occ-sim.log
	@if $(MAKE) --no-print-directory -f tests/checks.mk occ-sim OCC_MODEL=tests/cases/occ_scan_leg_open.sv \
	  CHECKS_BUILD=$(CHECKS_BUILD)/cases/scan_leg_open; then \
	  echo "FAIL check-cases: occ-sim passed tests/cases/occ_scan_leg_open.sv"; exit 1; fi
	@grep -q 'scan_clk pulse on the root while scan_en is low' $(CHECKS_BUILD)/cases/scan_leg_open/occ-sim.log \
	  || { echo "FAIL check-cases: occ-sim missed the scan_clk pulse with scan_en low on occ_scan_leg_open.sv"; exit 1; }
	@if $(MAKE) --no-print-directory -f tests/checks.mk xcheck XCHECK_PLUSARGS=+skip_reset=core_rst_n \
	  CHECKS_BUILD=$(CHECKS_BUILD)/cases; then \
	  echo "FAIL check-cases: xcheck passed without core_rst_n"; exit 1; fi
	@echo "PASS check-cases: every check failed on its bad inputs"

# The five worst setup and hold paths of each mode at SS and FF, from a sign-off run
WORST_PATHS_SIGNOFF ?= build/signoff/summer_llr
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) scripts/worst_paths.py $(WORST_PATHS_SIGNOFF)/timing --run "$(WORST_PATHS_SIGNOFF)" \
	  > $(CHECKS_BUILD)/worst_paths.rst && echo "PASS worst-paths: $(CHECKS_BUILD)/worst_paths.rst"
