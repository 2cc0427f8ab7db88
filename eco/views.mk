# Hand-off views of the release-1.1 layout: flow/views.mk with BUILD set to the
# ECO's folder (make -f eco/views.mk views BUILD=build/eco1)

SHELL := /bin/bash
LOGS = $(BUILD)/logs
SETTINGS := flow/settings.tcl
SDC_DIR ?= sdc
SDC_FILES := $(sort $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl))

timed = /usr/bin/time -f "$(1) %e s %M kB" -a -o $(LOGS)/times.txt $(2) > $(LOGS)/$(1).log 2>&1 \
  || { tail -20 $(LOGS)/$(1).log; exit 1; }

.DELETE_ON_ERROR:

include tools/tools.mk
include flow/views.mk
