# gatesyn tools/equiv_synth.tcl STAGES_DIR OUT_DIR SDC RTL_FILES...
# Runs the flow's own synthesis script with the inner stages written for eqcheck.
# The stages do not change the netlist, which equiv.mk compares with the flow's.
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synth.tcl]
