# gatesyn tools/equiv_synth.tcl STAGES_DIR OUT_DIR SDC RTL_FILES...
# Runs the flow's own synthesis script with the inner stages written for eqcheck.
# The stages do not change the netlist, which equiv.mk compares with the flow's.
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::stages_dir
}

# EQUIV_SYNTH_SCRIPT names a variant's script (release 1.2: tools/synth_r12.tcl)
set script [file join [file dirname [info script]] synth.tcl]
if {[info exists ::env(EQUIV_SYNTH_SCRIPT)] && $::env(EQUIV_SYNTH_SCRIPT) ne ""} {
  set script $::env(EQUIV_SYNTH_SCRIPT)
}
source $script
