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

$(WIDE_SRC)/applied: $(ECO_BASE_FILES) $(WIDE_PATCHES)
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)/tb
	cp -r rtl $(WIDE_SRC)/
	cp -r tb/ref_model.sv tb/summer_llr_tb.sv tb/kit_cells.sv tb/models $(WIDE_SRC)/tb/
	for patch in $(WIDE_PATCHES); do \
	  patch -p1 -s -d $(WIDE_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

wide-sources: $(WIDE_SRC)/applied

# the 1.4 bench with the wide patch, every run of 1.3 at 888.9 ps
WIDE_BENCH_VARS = BENCH_DIR=$(WIDE_BUILD)/bench BENCH_FILES="$(addprefix $(WIDE_SRC)/,$(WIDE_BENCH_FILES))" \
  BENCH_CELLS=$(WIDE_SRC)/$(BENCH_CELLS) BENCH_RTL="$(WIDE_RTL)" BENCH_RUNS="$(R13_BENCH_RUNS)"

wide-bench wide-bench-sim wide-bench-verilator: wide-%: $(WIDE_SRC)/applied
	@$(MAKE) --no-print-directory $* $(WIDE_BENCH_VARS)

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
