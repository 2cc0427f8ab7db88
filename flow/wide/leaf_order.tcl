# Leaf order of the 1.2 reorder, timed with the wide bank's view
# The 1.2 script loads the narrow bank's view for its timing when nothing is
# loaded yet, so the scenes are set up here first and it then only orders.
if {![info exists leaf_timing_loaded]} {
  foreach lib $slow_libs { read_liberty $lib }
  foreach lib $fast_libs { read_liberty $lib }
  set sdc_dir [file dirname $sdc_file]
  foreach mode $modes { read_sdc -mode $mode $sdc_dir/$mode.sdc }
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
source $flow_dir/r12/leaf_order.tcl
