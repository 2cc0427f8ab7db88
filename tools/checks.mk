# Simulator and interpreter command lines for the checks in tests/checks.mk

KIT_CELL_MODELS ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SIM_SEED ?= 1

# $(call simulate,SOURCES,TOP,PLUSARGS): compile and run in four states from X
simulate = poppy sim $(1) $(addprefix -v ,$(KIT_CELL_MODELS)) -nospecify --top $(2) --seed $(SIM_SEED) $(3)

PYTHON ?= python3
