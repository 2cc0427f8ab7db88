# Equivalence of the placed netlist with the RTL, and scan shift through every chain

include tools/equiv.mk
include tools/scan_sim.mk

FLOW_DIR ?= build/flow
CHECK_PYTHON ?= python3
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Physical cells without a function, left out of every netlist copy
PHYSICAL_CELLS = TAPCELL_ASAP7_75t_R $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# $(call netlist_of,DESIGN,OUT,LOG): a Verilog netlist from a layout database, or the netlist itself
netlist_of = case "$(1)" in \
  *.odb) NETLIST_DB=$(abspath $(1)) NETLIST_OUT=$$(realpath -m $(2)) $(call layout,scripts/write_netlist.tcl) > $(3) 2>&1 ;; \
  *.v) cp $(1) $(2) ;; \
  *) echo "unknown netlist kind: $(1)" > $(3); false ;; esac

# $(call fail,CHECK,MESSAGE)
fail = { echo "FAIL $(1): $(2)"; exit 1; }

# Equivalence
# The proof runs in the real folder of EQUIV_BUILD with its inputs one level below,
# since the checker refuses paths through symbolic links (build is one).
EQUIV_BUILD ?= build/equiv
EQUIV_DESIGN ?= $(FLOW_DIR)/6_placed.odb
EQUIV_RTL ?= $(RTL)
EQUIV_SDC ?= $(SDC)
EQUIV_CLOCKS = core_clk ch_clk pclk scan_clk
EQUIV_CONSTANTS = scan_en=0
EQUIV_REMOVED_PORTS = scan_out
# PIN FIRST SECOND: swap one pin's nets in the netlist copy (bad-input case)
EQUIV_FAULT ?=

.PHONY: equiv scan-sim equiv-scan-cases

equiv: $(EQUIV_DESIGN)
	@rm -rf $(EQUIV_BUILD)/in $(EQUIV_BUILD)/out $(EQUIV_BUILD)/synth
	@mkdir -p $(EQUIV_BUILD)/in $(EQUIV_BUILD)/out $(EQUIV_BUILD)/synth
	@start=$$(date +%s); dir=$$(realpath $(EQUIV_BUILD)); \
	$(call netlist_of,$(EQUIV_DESIGN),$$dir/netlist.v,$$dir/netlist.log) \
	  || $(call fail,equiv,no netlist from $(EQUIV_DESIGN) (see $$dir/netlist.log)); \
	$(CHECK_PYTHON) scripts/netlist_copy.py $$dir/netlist.v $$dir/in/netlist.v \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(addprefix --drop-cell ,$(PHYSICAL_CELLS)) > $$dir/copy.log 2>&1 \
	  || $(call fail,equiv,netlist copy failed (see $$dir/copy.log)); \
	if [ -n "$(EQUIV_FAULT)" ]; then \
	  $(CHECK_PYTHON) tests/cases/netlist_faults.py $$dir/in/netlist.v $$dir/in/netlist.v --swap $(EQUIV_FAULT) \
	    || $(call fail,equiv,fault not applied); fi; \
	$(call equiv_stages,$$dir/in/stages,$$dir/synth,$(EQUIV_SDC),$(EQUIV_RTL)) > $$dir/stages.log 2>&1 \
	  || $(call fail,equiv,synthesis for the stages failed (see $$dir/stages.log)); \
	cmp -s $$dir/synth/synth.v $(FLOW_DIR)/synth.v \
	  || echo "note equiv: the stages come from a netlist other than $(FLOW_DIR)/synth.v, so they may guide less"; \
	$(call equiv_reference,$$dir/in/ref.v,$(EQUIV_RTL),$(EQUIV_REMOVED_PORTS)) > $$dir/reference.log 2>&1 \
	  || $(call fail,equiv,reference not written (see $$dir/reference.log)); \
	$(call equiv_job,$$dir/job.yaml,in/netlist.v,$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS),proof); \
	$(call equiv_prove,$$dir,job.yaml,$$dir/proof.log); status=$$?; \
	cells=$$(grep -cE '^ +([A-Za-z0-9_]+_ASAP7_75t_[LRS]+|fakeram7?_[0-9x]+) ' $$dir/in/netlist.v); \
	flops=$$(grep -cE '^ +(SDFH|DFF)[A-Za-z0-9]*_ASAP7' $$dir/in/netlist.v); \
	figures="$(notdir $(EQUIV_DESIGN)), $$cells cells, $$flops flops, $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 0 ]; then echo "PASS equiv: netlist of $$figures, equal to the RTL with scan_en 0"; \
	else echo "FAIL equiv: netlist of $$figures: $(call equiv_verdict,$$dir/proof.log)"; exit 1; fi

# Scan shift simulation
# Every chain is flushed on scan_clk with test_mode and scan_en at 1; the testbench
# reads the stitched chains' lengths from the layout's chain list.
SCAN_BUILD ?= build/equiv/scan
SCAN_NETLIST ?= $(FLOW_DIR)/6_placed.odb
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/chains.txt
SCAN_MACRO_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
SCAN_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
# PIN FIRST SECOND: swap one pin's nets in the netlist copy (bad-input case)
SCAN_FAULT ?=

scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BUILD)
	@[ -f $(SCAN_CHAIN_LIST) ] || $(call fail,scan-sim,missing $(SCAN_CHAIN_LIST))
	@start=$$(date +%s); dir=$(SCAN_BUILD); \
	$(call netlist_of,$(SCAN_NETLIST),$$dir/netlist.v,$$dir/netlist.log) \
	  || $(call fail,scan-sim,no netlist from $(SCAN_NETLIST) (see $$dir/netlist.log)); \
	$(CHECK_PYTHON) scripts/netlist_copy.py $$dir/netlist.v $$dir/netlist.v $(addprefix --drop-cell ,$(PHYSICAL_CELLS)) \
	  > $$dir/copy.log 2>&1 || $(call fail,scan-sim,netlist copy failed (see $$dir/copy.log)); \
	if [ -n "$(SCAN_FAULT)" ]; then \
	  $(CHECK_PYTHON) tests/cases/netlist_faults.py $$dir/netlist.v $$dir/netlist.v --swap $(SCAN_FAULT) \
	    || $(call fail,scan-sim,fault not applied); fi; \
	$(CHECK_PYTHON) scripts/liberty_models.py $$dir/cells.v $(SCAN_LIBS) --cells $$dir/netlist.v > $$dir/models.log 2>&1 \
	  || $(call fail,scan-sim,cell models not written (see $$dir/models.log)); \
	awk '!/^#/ { if ($$1 !~ /^[0-9]+$$/ || $$1 > 14) bad = 1; else count[$$1]++ } \
	  END { if (bad) exit 1; printf "localparam int STITCHED_LENGTH [15] = '"'"'{"; \
	  for (chain = 0; chain < 15; chain++) printf "%s%d", chain ? ", " : "", count[chain]; print "};" }' \
	  $(SCAN_CHAIN_LIST) > $$dir/chain_lengths.svh || $(call fail,scan-sim,unparsed line in $(SCAN_CHAIN_LIST)); \
	$(call scan_simulate,tests/scan/scan_shift_tb.sv $$dir/netlist.v,$$dir/cells.v $(SCAN_MACRO_MODELS),$$dir,scan_shift_tb) \
	  > $$dir/sim.log 2>&1; status=$$?; \
	line=$$(grep -m1 -oE '(PASS|FAIL) scan-sim:.*' $$dir/sim.log); \
	grep -E '^chain [0-9]+' $$dir/sim.log | head -8; \
	if [ -z "$$line" ]; then echo "FAIL scan-sim: no result line in $$dir/sim.log (exit $$status)"; exit 1; fi; \
	echo "$$line, $(notdir $(SCAN_NETLIST)), $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]

# Bad inputs: each run must fail
CASES_BUILD ?= build/equiv/cases
SCAN_FAULT_CHAIN = 3

equiv-scan-cases: $(EQUIV_DESIGN) $(SCAN_NETLIST)
	@mkdir -p $(CASES_BUILD)
	@if $(MAKE) --no-print-directory equiv EQUIV_BUILD=$(CASES_BUILD)/equiv_swap_d \
	  EQUIV_FAULT="D u_apb_regs.apb_prdata[0] u_apb_regs.apb_prdata[1]" > $(CASES_BUILD)/equiv_swap_d.log 2>&1; then \
	  echo "FAIL equiv-scan-cases: equiv passed with two registers' D swapped"; exit 1; fi; \
	echo "equiv, D of apb_prdata[0] and [1] swapped: $$(grep -m1 -E '^FAIL' $(CASES_BUILD)/equiv_swap_d.log)"
	@first=$$(awk '$$1 == $(SCAN_FAULT_CHAIN) && $$2 == 10 { sub(/\$$.*/, "", $$3); print $$3 }' $(SCAN_CHAIN_LIST)); \
	second=$$(awk '$$1 == $(SCAN_FAULT_CHAIN) && $$2 == 20 { sub(/\$$.*/, "", $$3); print $$3 }' $(SCAN_CHAIN_LIST)); \
	if $(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(CASES_BUILD)/scan_swap_si \
	  SCAN_FAULT="SI $$first $$second" > $(CASES_BUILD)/scan_swap_si.log 2>&1; then \
	  echo "FAIL equiv-scan-cases: scan-sim passed with two chain links swapped"; exit 1; fi; \
	result=$$(grep -m1 -E '^FAIL' $(CASES_BUILD)/scan_swap_si.log); \
	echo "scan-sim, SI of chain $(SCAN_FAULT_CHAIN) positions 10 and 20 swapped: $$result"
	@awk '!($$1 == 7 && $$2 == 0)' $(SCAN_CHAIN_LIST) > $(CASES_BUILD)/chains_short.txt
	@if $(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(CASES_BUILD)/scan_short \
	  SCAN_CHAIN_LIST=$(CASES_BUILD)/chains_short.txt > $(CASES_BUILD)/scan_short.log 2>&1; then \
	  echo "FAIL equiv-scan-cases: scan-sim passed with chain 7 listed one flop short"; exit 1; fi; \
	echo "scan-sim, chain 7 listed one flop short: $$(grep -m1 -E '^FAIL' $(CASES_BUILD)/scan_short.log)"
	@echo "PASS equiv-scan-cases: equiv and scan-sim failed on every bad input"
