source [file join [file dirname [info script]] settings.tcl]
load_scenes $build_dir/8_post_cts.odb
reread_constraints
set_wire_rc -clock -layer $clock_wire_layer

# global route, judged before the detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

set report $build_dir/reports/global_route.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
write_db $build_dir/9_global_route.odb

# repair on the global routes, then route the changed nets again
repair_design
repair_timing -setup -setup_margin $setup_margin
flow_hook hold_cells
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

set report $build_dir/reports/global_route_repaired.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
write_db $build_dir/10_route.odb
write_def $build_dir/10_route.def
