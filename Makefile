# Summer-LLR build: synthesis, layout, GDS and the ECO stage

SHELL := /bin/bash
BUILD := build/flow
LOGS := $(BUILD)/logs

RTL := rtl/summer_llr.sv $(filter-out rtl/summer_llr.sv,$(sort $(wildcard rtl/*.sv)))
SDC := sdc/func.sdc
SDC_FILES := $(sort $(wildcard sdc/*.sdc sdc/*.tcl))
SETTINGS := flow/settings.tcl
# Scripts that a later release with other macros gives its own (wide/wide.mk)
MACRO_STAGE ?= flow/macros_pins_pdn.tcl
MACRO_PLACEMENT ?= flow/macros.tcl
FLOW_CHECKS ?= flow/checks.tcl
PICTURE_SCRIPT ?= flow/picture.tcl
GDS_SCRIPT ?= flow/gds.py

.DEFAULT_GOAL := place

include tools/tools.mk
-include tb/tb.mk
-include tests/checks.mk
-include tests/equiv_scan.mk

export FLOW_BUILD := $(abspath $(BUILD))
export FLOW_SDC := $(abspath $(SDC))
export FLOW_NETLIST := $(abspath $(BUILD)/synth.v)

# Each step is redone when the content of its inputs changes, not their dates:
# STEP.inputs holds their hashes and is rewritten only when these differ.
define hash_inputs
	@mkdir -p $(LOGS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timed,NAME,COMMAND): run with the log and the time and peak memory kept
timed = /usr/bin/time -f "$(1) %e s %M kB" -a -o $(LOGS)/times.txt $(2) > $(LOGS)/$(1).log 2>&1 \
  || { tail -20 $(LOGS)/$(1).log; exit 1; }

.DELETE_ON_ERROR:

.PHONY: all synth floorplan place picture ci-flow flow-checks FORCE
.PHONY: cts route finish eco final gds final-picture clock-check flow-final
all: place

FORCE:

# synthesis
$(BUILD)/synth.inputs: $(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) FORCE
	$(call hash_inputs,$(RTL) $(SDC_FILES) $(SYNTH_SCRIPT))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call timed,synth,$(call synthesize,$(BUILD),$(SDC),$(RTL)))

synth: $(BUILD)/synth.v

# layout stages, each from the database of the one before
$(BUILD)/1_floorplan.inputs: $(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/2_macros.inputs: $(BUILD)/1_floorplan.odb $(MACRO_STAGE) $(MACRO_PLACEMENT) flow/pins.tcl \
  flow/pdn.tcl $(SETTINGS) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/3_swap.inputs: $(BUILD)/2_macros.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/4_global.inputs: $(BUILD)/3_swap.odb flow/place.tcl $(SETTINGS) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/5_stitch.inputs: $(BUILD)/4_global.odb flow/scan_stitch.tcl flow/scan_common.tcl $(SETTINGS) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/6_placed.inputs: $(BUILD)/5_stitch.odb flow/detail_place.tcl flow/report.tcl $(SETTINGS) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.inputs
	$(call timed,1_floorplan,$(call layout,flow/floorplan.tcl))

$(BUILD)/2_macros.odb: $(BUILD)/2_macros.inputs
	$(call timed,2_macros,$(call layout,$(MACRO_STAGE)))

$(BUILD)/3_swap.odb: $(BUILD)/3_swap.inputs
	$(call timed,3_swap,$(call layout,flow/scan_swap.tcl))

$(BUILD)/4_global.odb: $(BUILD)/4_global.inputs
	$(call timed,4_global,$(call layout,flow/place.tcl))

$(BUILD)/5_stitch.odb: $(BUILD)/5_stitch.inputs
	$(call timed,5_stitch,$(call layout,flow/scan_stitch.tcl))

$(BUILD)/6_placed.odb: $(BUILD)/6_placed.inputs
	$(call timed,6_placed,$(call layout,flow/detail_place.tcl))

$(BUILD)/placed.def: $(BUILD)/6_placed.odb
	cp $(BUILD)/6_placed.def $@

floorplan: $(BUILD)/2_macros.odb
place: $(BUILD)/placed.def

# picture, drawn by OpenROAD since the layout tool draws none
$(BUILD)/placed.png: $(BUILD)/placed.def $(PICTURE_SCRIPT)
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(PICTURE_SCRIPT) > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

picture: $(BUILD)/placed.png

# CI: through global placement, with the flow checks and a DEF for the early sign-off run
$(BUILD)/reports/checks.rpt: $(BUILD)/4_global.odb $(FLOW_CHECKS) $(SDC_FILES)
	@mkdir -p $(BUILD)/reports
	FLOW_CHECK_DB=$(abspath $<) $(call timed,checks,$(call layout,$(FLOW_CHECKS)))

$(BUILD)/early.def: $(BUILD)/4_global.odb
	cp $(BUILD)/4_global.def $@

flow-checks: $(BUILD)/reports/checks.rpt
	@cat $<

ci-flow: flow-checks $(BUILD)/early.def

# clock trees, timing repair at both corners in every mode, routing, fill and the ECO
$(BUILD)/7_cts.inputs: $(BUILD)/6_placed.odb flow/cts.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/7_reorder.inputs: $(BUILD)/7_cts.odb flow/scan_reorder.tcl flow/scan_common.tcl $(SETTINGS) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/8_post_cts.inputs: $(BUILD)/7_reorder.odb flow/post_cts.tcl $(SETTINGS) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/10_route.inputs: $(BUILD)/8_post_cts.odb flow/route.tcl $(SETTINGS) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/11_finish.inputs: $(BUILD)/10_route.odb flow/finish.tcl $(SETTINGS) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/final.inputs: $(BUILD)/11_finish.odb flow/eco.tcl $(SETTINGS) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.inputs
	$(call timed,7_cts,$(call layout,flow/cts.tcl))

$(BUILD)/7_reorder.odb: $(BUILD)/7_reorder.inputs
	$(call timed,7_reorder,$(call layout,flow/scan_reorder.tcl))

$(BUILD)/8_post_cts.odb: $(BUILD)/8_post_cts.inputs
	$(call timed,8_post_cts,$(call layout,flow/post_cts.tcl))

$(BUILD)/10_route.odb: $(BUILD)/10_route.inputs
	$(call timed,10_route,$(call layout,flow/route.tcl))

$(BUILD)/11_finish.odb: $(BUILD)/11_finish.inputs
	$(call timed,11_finish,$(call layout,flow/finish.tcl))

$(BUILD)/final.def: $(BUILD)/final.inputs
	$(call timed,12_eco,$(call layout,flow/eco.tcl))

cts: $(BUILD)/8_post_cts.odb
route: $(BUILD)/10_route.odb
finish: $(BUILD)/11_finish.odb
eco final: $(BUILD)/final.def

# GDS: the DEF's wiring with the kit's cells, merged by KLayout
GDS_PYTHON ?= $(PYTHON_EXE)

$(BUILD)/final.gds: $(BUILD)/final.def $(GDS_SCRIPT)
	$(call timed,gds,$(GDS_PYTHON) $(GDS_SCRIPT) $(abspath $<) $(abspath $@))

gds: $(BUILD)/final.gds

$(BUILD)/final.png: $(BUILD)/final.def $(PICTURE_SCRIPT)
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(PICTURE_SCRIPT) > $(LOGS)/final_picture.log 2>&1 || { tail -20 $(LOGS)/final_picture.log; exit 1; }

final-picture: $(BUILD)/final.png

# Insertion and skew through the OCCs at every corner in func and capture. With
# CLOCK_CHECK_SPEF=build/signoff/.../parasitics it reads the sign-off extraction,
# and CLOCK_CHECK_INSERTION_PS and CLOCK_CHECK_SKEW_PS override the 350 and 80 ps.
# CLOCK_CHECK_MACROS names the SRAM views when they are not the narrow bank's.
$(BUILD)/reports/clock_check.rpt: $(BUILD)/final.def scripts/clock_check.tcl $(SDC_FILES)
	CLOCK_CHECK_LAYOUT=$(abspath $<) CLOCK_CHECK_REPORT=$(abspath $@).new CLOCK_CHECK_SPEF=$(CLOCK_CHECK_SPEF) \
	  CLOCK_CHECK_SDC_DIR=$(abspath $(dir $(SDC))) CLOCK_CHECK_MACROS="$(CLOCK_CHECK_MACROS)" \
	  CLOCK_CHECK_INSERTION_PS=$(CLOCK_CHECK_INSERTION_PS) CLOCK_CHECK_SKEW_PS=$(CLOCK_CHECK_SKEW_PS) \
	  $(call timed,clock_check,$(call layout,scripts/clock_check.tcl))
	mv $@.new $@

clock-check: $(BUILD)/reports/clock_check.rpt
	@cat $<

flow-final: final gds final-picture clock-check

# Whole sign-off: layout to GDS, the sign-off command and the own checks on the final layout
.PHONY: signoff
signoff:
	bash scripts/signoff.sh


include flow/views.mk
-include tests/ir.mk
include eco/eco.mk
include r12/r12.mk
include r13/r13.mk
include r14/r14.mk
include wide/wide.mk
