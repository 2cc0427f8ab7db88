# Simulator command line for the scan shift simulation (tests/equiv_scan.mk)

SCAN_SIM_TOOL = poppy
SCAN_SIM_SEED ?= 1

# $(call scan_simulate,SOURCES,LIBRARY_FILES,INCLUDE_DIR,TOP): compile and run in four states from X
scan_simulate = $(SCAN_SIM_TOOL) sim $(1) $(addprefix -v ,$(2)) -I $(3) --top $(4) --timescale 1ns/1ps \
  --seed $(SCAN_SIM_SEED)
