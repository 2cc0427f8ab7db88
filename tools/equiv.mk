# Equivalence tool command lines for the proof of the placed netlist (tests/equiv_scan.mk)

EQUIV_TOOL = eqcheck
EQUIV_WALL_S ?= 240
EQUIV_THREADS ?= 8
# hints of the proof, relative to its folder: the stages, or with clock gating the
# folder of write_hints, which holds them
EQUIV_HINTS ?= in/stages

# The synthesis libraries, slow corner, macros last (release 1.5 names its own macros)
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS ?= fakeram_256x128 fakeram_256x64
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(patsubst %,$(EQUIV_LIB_DIR)/%.lib,$(EQUIV_MACROS))

# $(call equiv_stages,STAGES_DIR,OUT_DIR,SDC,RTL_FILES): the flow's synthesis, with its inner stages as hints
equiv_stages = EQUIV_SYNTH_SCRIPT=$(EQUIV_SYNTH_SCRIPT) $(SYNTH_TOOL) tools/equiv_synth.tcl $(1) $(2) $(3) $(4)

# $(call equiv_reference,OUT,RTL_FILES,REMOVED_PORTS)
equiv_reference = $(SYNTH_TOOL) ref --top summer_llr $(addprefix --lib ,$(EQUIV_LIBS)) \
  $(addprefix --remove-port ,$(3)) -o $(1) --findings $(1).findings $(2)

# $(call equiv_job,JOB,NETLIST,CLOCKS,CONSTANTS,NAME): the paths are relative to the job's folder.
# Several clocks need control_rule off, so glitches and crossings are left to the
# crossing check of sign-off.
equiv_comma = ,
equiv_empty =
equiv_space = $(equiv_empty) $(equiv_empty)
equiv_list = [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach item,$(1),'$(item)')))]
equiv_job = { \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['$(2)', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'summer_llr'"; \
  echo "verilog_design2_top: 'summer_llr'"; \
  echo "liberty_files: $(call equiv_list,$(EQUIV_LIBS))"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call equiv_list,$(3))"; \
  echo "control_rule: off"; \
  echo "constants: {$(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(strip $(4))))}"; \
  echo "hints: ['$(EQUIV_HINTS)']"; \
  echo "report_json: 'out/$(5).json'"; \
  echo "log_file: 'out/$(5).log'"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  } > $(1)

# $(call equiv_prove,DIR,JOB,LOG): only exit 0 is a proof; 2 (no answer) and a time-out fail
equiv_prove = (cd $(1) && timeout $$(( $(EQUIV_WALL_S) + 120 )) $(EQUIV_TOOL) --config $(2)) > $(3) 2>&1

# Verdict line of a proof log
equiv_verdict = $$(grep -m1 -o 'Verdict: .*' $(1) | cut -c1-160)
