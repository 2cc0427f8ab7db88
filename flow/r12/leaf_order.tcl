# Chains visit the clock leaves from the latest to the earliest
# Behind the inferred clock gates, neighbouring leaves can differ by a gate's
# delay, and a shift hop into a later leaf then needs hold cells. Each leaf is
# timed by the hold check at one of its flops' scan inputs in shift mode at the
# fast corner, the leaves are put into steps of leaf_step ps and visited latest
# step first, so that no hop goes to a leaf more than a step later. Within a step
# the short path between leaf centres stands. Shift setup has the whole scan_clk
# period, so the longer hops cost no timing.
if {![info exists leaf_timing_loaded]} {
  foreach lib $slow_libs { read_liberty $lib }
  foreach lib $fast_libs { read_liberty $lib }
  set sdc_dir [file dirname $sdc_file]
  foreach mode $modes { read_sdc -mode $mode $sdc_dir/$mode.sdc }
  set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
  }
  set_mode [lindex $modes 0]
  source $platform_dir/setRC.tcl
  reread_constraints
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set leaf_timing_loaded 1
}

set by_step [dict create]
foreach leaf $leaf_order {
  set flop [lindex [dict get $leaves $leaf] 0 0]
  set pin [get_pins [string map {\\ {}} [$flop getName]]/SI]
  set paths [find_timing_paths -to $pin -path_delay min -scenes shift_fast -group_path_count 1]
  if {![llength $paths]} { error "no shift hold check at [$flop getName]/SI" }
  set required [get_property [lindex $paths 0] required]
  dict lappend by_step [expr {int(floor($required / $leaf_step))}] $leaf
}
set leaf_order {}
foreach step [lsort -integer -decreasing [dict keys $by_step]] {
  lappend leaf_order {*}[dict get $by_step $step]
}
puts "REORDER $domain leaves in [dict size $by_step] steps of $leaf_step ps, latest first"
