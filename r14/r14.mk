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
R14_VARIANT ?= flow/r12/settings.tcl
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
  R12_VARIANT=$(R14_VARIANT) R12_SIGNOFF=$(R14_SIGNOFF) R12_BENCH_RUNS="$(R14_BENCH_RUNS)" \
  R12_RECORD_LABEL="$(R14_RECORD_LABEL)" R12_RECORD_RUN=$(R14_RECORD_RUN) BENCH_PERIOD_NS=$(R14_PERIOD_NS) \
  OCC_DEFINES=tests/occ/period_800.sv XCHECK_DEFINES=tests/xcheck/period_800.sv

R14_FROM_R12 = sources synth place cts route final flow views views-abstract clock-check equiv scan-sim \
  occ-sim xcheck vt-check floorplan-check ir-check worst-paths lef-check-cases hold-check hold-check-cases \
  bench bench-sim bench-verilator
.PHONY: $(addprefix r14-,$(R14_FROM_R12))
$(addprefix r14-,$(R14_FROM_R12)): r14-%:
	@$(MAKE) --no-print-directory r12-$* $(R14_AS_R12)
