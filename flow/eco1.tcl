# Release 1.1 ECO on the routed release-1.0 database: the changed registers'
# fan-in cones from the patched synthesis replace the old ones, the new cells are
# placed in the gaps with every 1.0 cell locked, and the wiring is completed
# incrementally. The clock tree, ports, pins and outline are not touched.
source [file join [file dirname [info script]] settings.tcl]
set eco_build $::env(ECO_BUILD)
file mkdir $eco_build/reports
set report $eco_build/reports/eco1.rpt
close [open $report w]

load_scenes $::env(ECO_START)
reread_constraints
source $::env(ECO_CONE)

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

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} { return 0 }
  if {[string match ICG* [$master getName]] || [string match DLL* [$master getName]]} { return 0 }
  if {[string match DHL* [$master getName]]} { return 0 }
  return 1
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# fill cells, kept to be put back where the new cells leave room
set fill_saved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_saved [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
note "fill cells removed for placement [llength $fill_saved]"

global_route -start_incremental

# nets of the new cones: leaves are the 1.0 nets on the same register outputs
array set net_map {}
foreach leaf $eco_leaves {
  lassign $leaf net kind name pin
  if {$kind eq "port"} {
    # behind the port's own buffer, since every port meets logic through one
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "port $name does not drive exactly one buffer"
    }
    set net_map($net) [[$buffer findITerm Y] getNet]
  } else {
    set iterm [[find_inst $name] findITerm $pin]
    set existing [$iterm getNet]
    if {$existing eq "NULL"} { error "$name/$pin has no net" }
    set net_map($net) $existing
  }
}

set added {}
set index 0
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set inst [odb::dbInst_create $block $master eco1_[incr index]]
  lappend added $inst
  foreach {pin net} $connections {
    if {![info exists net_map($net)]} {
      set net_map($net) [odb::dbNet_create $block eco1_net_$index\_$pin]
    }
    [$inst findITerm $pin] connect $net_map($net)
  }
}

# the changed registers take their data from the new cones
set old_nets {}
foreach register $eco_registers {
  lassign $register name pin net
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net_map($net)
  if {$old ne "NULL"} { lappend old_nets $old }
}

# dead logic of the old cones, swept back from the registers' old data nets
set removed {}
set touched {}
foreach leaf $eco_leaves {
  lappend touched [$net_map([lindex $leaf 0]) getName]
}
set queue {}
foreach net $old_nets { lappend queue [$net getName] }
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} { continue }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [load_count $net] > 0} { continue }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL" || ![is_logic $driver]} { continue }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} { set dead 0 }
  }
  if {!$dead} { continue }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal]} {
      lappend queue [$input_net getName]
      lappend touched [$input_net getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
}
note "cells added [llength $added], removed [llength $removed]"
set out [open $eco_build/reports/eco1_cells.txt w]
foreach inst $added { puts $out "added [$inst getName] [[$inst getMaster] getName]" }
foreach cell $removed { puts $out "removed [join $cell]" }
close $out

# Start each new cell at the mean of the pins that it connects to, the 1.0 ones
# fixed, so that a cone sits between the registers that it joins.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
array set position {}
foreach inst $added { set position($inst) {} }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} { continue }
        if {[info exists position($other_inst)]} {
          if {$position($other_inst) eq ""} { continue }
          lassign $position($other_inst) x y
        } else {
          lassign [pin_centre $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} { set position($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $added {
  if {$position($inst) eq ""} { error "new cell [$inst getName] connects to nothing placed" }
  lassign $position($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# 1.0 cells stay where they are
array set is_new {}
foreach inst $added { set is_new([$inst getName]) 1 }
set locked {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -report_file_name $eco_build/reports/eco1_placement.rpt
check_placement -verbose
set displacement 0.0
foreach inst $added {
  lassign $position($inst) x y
  lassign [$inst getLocation] px py
  set distance [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]
  if {$distance > $displacement} { set displacement $distance }
}
note [format "largest distance of a new cell from its start %.1f um" $displacement]
global_connect

# a first look at the new paths, on estimated wires
source $platform_dir/setRC.tcl
estimate_parasitics -placement
foreach mode $modes {
  set_mode $mode
  note [format "%s setup %.1f ps, hold %.1f ps (every net estimated from the placement)" \
    $mode [sta::worst_slack -max] [sta::worst_slack -min]]
}
set_mode [lindex $modes 0]

# Nets that gained or lost pins are wired again from scratch, and the router
# keeps every other wire.
set rewired 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
note "nets wired again [expr {$rewired}], new nets [expr {[llength [array names net_map]] - [llength $eco_leaves]}]"

global_route -end_incremental
detailed_route -output_drc $eco_build/reports/eco1_route_drc.rpt -verbose 1

foreach inst $locked { $inst setPlacementStatus PLACED }

# fill: the 1.0 fill cells where they still fit, new ones in the gaps left
set rows {}
foreach inst $added {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach fill $fill_saved {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set clash 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} { set clash 1 }
    }
  }
  if {$clash} { continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
note "fill cells put back [expr {$restored}] of [llength $fill_saved]"
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $eco_build/reports/eco1_drc.rpt
set handle [open $eco_build/reports/eco1_drc.rpt]
set route_markers [regexp -all -line {^violation type} [read $handle]]
close $handle
note "router markers $route_markers"

write_db $eco_build/eco1_routed.odb
write_def $eco_build/eco1_routed.def
write_verilog $eco_build/eco1_routed.v
