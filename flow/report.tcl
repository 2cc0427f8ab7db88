# Placement report: func timing at SS, area and cell mix

set report $build_dir/reports/placed.rpt
set block [ord::get_db_block]

set cells 0
set slvt 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
  } else {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
}

# utilization over the L, not its bounding box
# The database keeps only the core's bounding box, so the core is worked out from
# the die outline: an orthogonal outline inset by m loses m times its perimeter and
# gains 4 m^2.
set points [[$block getDieAreaPolygon] getPoints]
set twice_area 0.0
set perimeter 0.0
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] x1 y1
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x2 y2
  set twice_area [expr {$twice_area + double($x1) * $y2 - double($x2) * $y1}]
  set perimeter [expr {$perimeter + abs($x2 - $x1) + abs($y2 - $y1)}]
}
set dbu [$block getDbUnitsPerMicron]
set die_area [expr {abs($twice_area) / 2.0 / $dbu / $dbu}]
set core_area [expr {$die_area - $core_margin * $perimeter / $dbu + 4.0 * $core_margin * $core_margin}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set out [open $report w]
puts $out "cells $cells (without $physical taps and endcaps), macros $macros"
puts $out [format "slvt %d cells, %.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $out [format "utilization %.1f %% (cells, taps and macros %.0f um2 over the L core %.0f um2)" \
  [expr {100.0 * $used_area / $core_area}] $used_area $core_area]
close $out
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Static IR estimate on the placed grid, fed over every M9 strap, with the banks' and
# the table's full-rate power and an assumed input activity for the cells.
set_power_activity -input -activity $ir_activity
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
report_power >> $report
foreach net {VDD VSS} {
  set voltages $build_dir/reports/ir_$net.csv
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages
  set csv [open $voltages]
  gets $csv
  set worst 0.0
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    if {$drop > $worst} { set worst $drop }
  }
  close $csv
  set out [open $report a]
  puts $out [format "ir %s worst static drop %.2f mV, %.2f %% of %.2f V" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply_voltage}] $supply_voltage]
  close $out
}
