# Command lines of the synthesis and layout tools

SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3)

LAYOUT_TOOL = laypnr
# $(call layout,SCRIPT)
layout = $(LAYOUT_TOOL) -exit $(1)
