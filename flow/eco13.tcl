# Release 1.3 ECO on the routed release-1.2 database, metal only: a drop in the
# core cycle of an ERROR.drop clear loads ERROR_TAG. Two spare gates of the
# nearest cluster take the clear into the tag registers' load condition, and only
# the nets whose pins change are routed again. No cell is added, removed, moved
# or resized, and the fill stays.
source [file join [file dirname [info script]] settings.tcl]
set eco_build $::env(ECO_BUILD)
file mkdir $eco_build/reports
set report $eco_build/reports/eco13.rpt
close [open $report w]

load_scenes $::env(ECO_START)
reread_constraints

set db [ord::get_db]
set block [ord::get_db_block]

proc note {text} {
  global report
  puts "ECO $text"
  set out [open $report a]
  puts $out $text
  close $out
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "no instance $name in the start database" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin has no net" }
  return [[$iterm getNet] getName]
}

# names as written, without the database's escapes
proc plain {inst} {
  string map {\\ ""} [$inst getName]
}

proc driver {net_name} {
  global block
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net $net_name has no driving cell"
}

proc expect_master {inst pattern what} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "[$inst getName] ($what) is $master, expected $pattern: the start database is not the 1.2 layout"
  }
}

# The 1.2 logic, found from the registers and checked cell by cell.
# error[0] D = (drop | error) & (drop | write_n | data_n) & reset_n, where
# write_n is low for a write to ERROR and data_n is the inverted write data bit 0.
set error_flop [find_inst {u_tracker.error[0]$_SDFF_PP0_}]
set drop_flop [find_inst {u_aligner.drop$_SDFF_PP0_}]
set error_n [pin_net $error_flop QN]
set drop_n [pin_net $drop_flop QN]
set error_next [driver [pin_net $error_flop D]]
expect_master $error_next OA331x1_ASAP7_75t_* "error\[0\] next state"
set drop_net [pin_net $error_next B1]
expect_master [driver $drop_net] INVx*_ASAP7_75t_* "drop"
if {[pin_net [driver $drop_net] A] ne $drop_n} { error "$drop_net is not the inverted drop register" }
set write_n [pin_net $error_next B2]
set data_n [pin_net $error_next B3]
expect_master [driver $data_n] SDFH*_ASAP7_75t_* "write data bit 0"
if {![string match {u_core_regs.data_q\[0\]*} [plain [driver $data_n]]]} { error "$data_n is not data_q\[0\]" }

# Each error_tag bit is OAI22 of (load, tag_n) and (hold, new_tag_n), in either
# order: load = (drop & !error) | reset from an AO21 and hold = reset | !drop | error
# from an OR3, each through at most one buffer.
set load_gates {}
set hold_gates {}
foreach inst [$block getInsts] {
  if {![string match {u_tracker.error_tag\[*} [plain $inst]]} { continue }
  set next [driver [pin_net $inst D]]
  expect_master $next OAI22x1_ASAP7_75t_* "error_tag next state"
  foreach pin {A1 A2 B1 B2} {
    set gate [driver [pin_net $next $pin]]
    if {[string match BUF* [[$gate getMaster] getName]]} { set gate [driver [pin_net $gate A]] }
    switch -glob [[$gate getMaster] getName] {
      AO21* { lappend load_gates [$gate getName] }
      OR3* { lappend hold_gates [$gate getName] }
    }
  }
}
set load_gates [lsort -unique $load_gates]
set hold_gates [lsort -unique $hold_gates]
if {[llength $load_gates] != 1 || [llength $hold_gates] != 1} {
  error "error_tag load condition from $load_gates and $hold_gates, expected one gate each"
}
set load_gate [find_inst [lindex $load_gates 0]]
set hold_gate [find_inst [lindex $hold_gates 0]]
expect_master $load_gate AO21x1_ASAP7_75t_* "tag load"
expect_master $hold_gate OR3x1_ASAP7_75t_* "tag hold"
if {[pin_net $load_gate A1] ne $drop_net || [pin_net $load_gate A2] ne $error_n} {
  error "[$load_gate getName] is not drop & !error"
}
set error_net [pin_net $hold_gate C]
expect_master [driver $error_net] INVx*_ASAP7_75t_* "error"
if {[pin_net [driver $error_net] A] ne $error_n} { error "$error_net is not error\[0\]" }
note "tag load [$load_gate getName], tag hold [$hold_gate getName], clear from $write_n and $data_n"

# The nearest cluster with a free OAI21 and a free inverter: free means every
# input on the cluster's tie net and no output net.
set centre_x 0
set centre_y 0
set gates [list $load_gate $hold_gate $error_next [driver $error_net]]
foreach inst $gates {
  set box [$inst getBBox]
  set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $gates]}]
  set centre_y [expr {$centre_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $gates]}]
}

proc spare_free {inst tie_net} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie_net)} { return 0 }
  }
  return 1
}

set best {}
set best_distance 1e30
foreach tie [$block getInsts] {
  if {![regexp {^spare_(\d+)_tie$} [$tie getName] -> cluster]} { continue }
  set tie_net [pin_net $tie L]
  set picks {}
  foreach {kind pattern} {oai OAI21x1_* inv INVx2_*} {
    foreach inst [$block getInsts] {
      if {![string match spare_${cluster}_* [$inst getName]]} { continue }
      if {[$inst getName] in $picks || ![string match $pattern [[$inst getMaster] getName]]} { continue }
      if {[spare_free $inst $tie_net]} {
        lappend picks [$inst getName]
        break
      }
    }
  }
  if {[llength $picks] != 2} { continue }
  set box [$tie getBBox]
  set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
  if {$distance < $best_distance} {
    set best [list $cluster $tie_net {*}$picks]
    set best_distance $distance
  }
}
if {$best eq ""} { error "no spare cluster has a free OAI21 and a free inverter" }
lassign $best cluster tie_net oai_name inv_name
set oai [find_inst $oai_name]
set inv [find_inst $inv_name]
note [format "cluster %s, %.1f um from the gates it serves: %s and %s" $cluster \
  [expr {$best_distance / [$block getDefUnits]}] $oai_name $inv_name]

# The rewiring:
#   keep_n = OAI21(write_n, data_n, error) = !error | clear   into the load gate's A2
#   kept   = INV(keep_n)                   = error & !clear   into the hold gate's C
proc rewire {inst pin net_name} {
  global block
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  return [list $net_name [expr {$old eq "NULL" ? "" : [$old getName]}]]
}
# The spares and their tie net are dont_touch so that no repair takes them,
# which also bars a change of their pins: lifted for the rewiring and set again.
foreach inst [list $oai $inv] { $inst setDoNotTouch 0 }
[$block findNet $tie_net] setDoNotTouch 0
set keep_n [odb::dbNet_create $block eco13_error_keep_n]
set kept [odb::dbNet_create $block eco13_error_kept]
set touched [list $tie_net [$keep_n getName] [$kept getName]]
lappend touched {*}[rewire $oai A1 $write_n] {*}[rewire $oai A2 $data_n] {*}[rewire $oai B $error_net]
[$oai findITerm Y] connect $keep_n
lappend touched {*}[rewire $inv A [$keep_n getName]]
[$inv findITerm Y] connect $kept
lappend touched {*}[rewire $load_gate A2 [$keep_n getName]]
lappend touched {*}[rewire $hold_gate C [$kept getName]]
foreach inst [list $oai $inv] { $inst setDoNotTouch 1 }
[$block findNet $tie_net] setDoNotTouch 1
set touched [lsort -unique [lsearch -all -inline -not -exact $touched ""]]
note "nets with changed pins [llength $touched]: [join $touched {, }]"
set out [open $eco_build/reports/eco13_nets.txt w]
puts $out [join $touched \n]
close $out

proc wire_length {name} {
  global block
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} { return 0.0 }
  expr {double([$wire getLength]) / [$block getDefUnits]}
}
array set length_before {}
foreach name $touched { set length_before($name) [wire_length $name] }

# The base layers must not change: every cell keeps its master, place and orientation.
proc cell_state {} {
  global block
  set state {}
  foreach inst [$block getInsts] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $state]
}
set cells_before [cell_state]

# Only the touched nets lose their wires; the router keeps every other wire.
global_route -start_incremental
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $eco_build/reports/eco13_route_drc.rpt -verbose 1

if {[cell_state] ne $cells_before} { error "the routing changed a cell" }
note "instances [llength $cells_before] with fill and taps, none added, removed, moved or resized"

detailed_route -check_only -output_drc $eco_build/reports/eco13_drc.rpt
set handle [open $eco_build/reports/eco13_drc.rpt]
set route_markers [regexp -all -line {^violation type} [read $handle]]
close $handle
note "router markers $route_markers"

# wire length of each touched net, before and after
foreach name $touched {
  note [format "net %s %.2f um, %.2f um before" $name [wire_length $name] $length_before($name)]
}

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v

# timing on the router's wires, extracted
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
note [format "func setup %.1f ps at the slow corner (the flow's extraction; sign-off times every scene)" \
  [sta::worst_slack -max]]
report_checks -through $inv_name/Y -path_delay max -digits 1 -format full_clock_expanded > $eco_build/reports/eco13_path.rpt
report_checks -through $oai_name/Y -path_delay min -digits 1 >> $eco_build/reports/eco13_path.rpt
