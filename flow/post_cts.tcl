source [file join [file dirname [info script]] settings.tcl]
load_scenes $build_dir/7_reorder.odb
reread_constraints

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Every switching port meets a buffer, not a register. buffer_ports leaves out the
# inputs under case analysis in the first mode (scan_en), which take one by hand.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} { continue }
  if {[$bterm getName] in {core_clk ch_clk pclk scan_clk}} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name [$bterm getName]_port_buffer -net_name [$bterm getName]_buffered
    puts "POST_CTS buffer on [$bterm getName]"
  }
}

# slew and load first, then setup and hold in every mode at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
flow_hook before_hold_repair
flow_hook hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/8_post_cts.odb
write_def $build_dir/8_post_cts.def

set report $build_dir/reports/post_cts.rpt
report_clock_latency -scenes func_slow -digits 1 > $report
report_clock_latency -scenes func_fast -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
