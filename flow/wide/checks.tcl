# Flow checks at global placement, as in flow/checks.tcl, for the macro count of
# the settings (macro_count)
source [file join [file dirname [info script]] .. settings.tcl]

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "CHECK FAIL $text"
}

# Object queries written in the constraint files themselves must find something.
# Queries inside procedures (the sign-off helper's) are left to them.
set empty_queries {}
set reading_constraints 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [checked_COMMAND {*}$args]
    if {[llength $result] == 0 && $::reading_constraints && [info level] == 1} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $result
  }]
}

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_CHECK_DB)
set reading_constraints 1
read_sdc $sdc_file
set reading_constraints 0
source $platform_dir/setRC.tcl
foreach query $empty_queries {
  fault "constraint matches nothing: $query"
}

# The layout tool leaves a set_max_delay from a port that has no input delay
# untimed, where the sign-off timer bounds it. In this session alone the reset
# ports get an input delay of zero, so that their bounded paths count as
# constrained here too. The SDC itself is unchanged.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ch_clk [get_ports ch_rst_n]
set_input_delay 0 -clock pclk [get_ports pclk_rst_n]

# constraints cover every endpoint
set setup_report $build_dir/reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set report [open $setup_report]
set text [string trim [read $report]]
close $report
if {$text ne ""} {
  fault "check_setup: [lindex [split $text \n] 0] (see $setup_report)"
}

# macros legal
set block [ord::get_db_block]
set die_points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend die_points {*}$point
}
proc inside_die {x y} {
  # even-odd rule on the die outline, points on an edge count as inside
  set inside 0
  set count [expr {[llength $::die_points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $::die_points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
    lassign [lrange $::die_points [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} { return 1 }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} { return 1 }
    if {($y1 > $y) != ($y2 > $y)} {
      set crossing [expr {$x1 + double($y - $y1) * ($x2 - $x1) / ($y2 - $y1)}]
      if {$x < $crossing} { set inside [expr {!$inside}] }
    }
  }
  return $inside
}
set rows [$block getRows]
set row_origin [[lindex $rows 0] getOrigin]
foreach row $rows {
  lassign [$row getOrigin] x y
  if {$x < [lindex $row_origin 0]} { lset row_origin 0 $x }
  if {$y < [lindex $row_origin 1]} { lset row_origin 1 $y }
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != $macro_count} {
  fault "expected $macro_count macros, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fault "macro $name has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]]
  foreach {x y} $corners {
    if {![inside_die $x $y]} { fault "macro $name corner ($x, $y) lies outside the die" }
  }
  foreach {x y} $die_points {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      fault "macro $name covers the die corner ($x, $y)"
    }
  }
  if {([$box xMin] - [lindex $row_origin 0]) % $site_width != 0 ||
      ([$box yMin] - [lindex $row_origin 1]) % $row_height != 0} {
    fault "macro $name at ([$box xMin], [$box yMin]) is off the site and row grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fault "$open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.rpt} message]} {
    fault "check_power_grid $net: $message"
  }
}

set summary $build_dir/reports/checks.rpt
set out [open $summary w]
if {[llength $faults]} {
  foreach text $faults { puts $out "FAIL $text" }
  close $out
  error "[llength $faults] flow checks failed, see $summary"
}
puts $out "PASS constraints, endpoints, macros and supplies of $::env(FLOW_CHECK_DB)"
close $out
puts "CHECK PASS"
