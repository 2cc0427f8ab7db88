source [file join [file dirname [info script]] settings.tcl]
load_scenes $build_dir/11_finish.odb
reread_constraints

set block [ord::get_db_block]
set report $build_dir/reports/eco.rpt

proc extracted_timing {report title} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set out [open $report a]
  puts $out "== $title"
  close $out
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

close [open $report w]
extracted_timing $report "routed"

# Cells that the repair leaves as they were are locked, so the legalizer moves only
# what it adds or resizes.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
flow_hook hold_cells
repair_timing -hold -hold_margin $hold_margin
set locked {}
foreach {name master} $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
set handle [open $build_dir/reports/final_drc.rpt]
set route_markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "ECO router markers $route_markers"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
extracted_timing $report "after the ECO"
