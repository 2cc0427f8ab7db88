source [file join [file dirname [info script]] settings.tcl]
load_stage $build_dir/4_global.odb
source $flow_dir/scan_common.tcl

set block [ord::get_db_block]

# flops by domain
set flops [dict create]
set unassigned {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    lappend unassigned [$inst getName]
    continue
  }
  dict lappend flops $domain $inst
}
if {[llength $unassigned]} {
  error "scan flops without a known clock root: [lrange $unassigned 0 9]"
}

# Order a domain's flops along a serpentine over horizontal bands, so that each chain
# cut from it is a compact region and neighbours on the chain are neighbours on the die.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set db [ord::get_db]
set scan_out_gate AND2x2_ASAP7_75t_R
set test_mode_net [[$block findBTerm test_mode] getNet]

set chain_file [open $build_dir/chains.txt w]
puts $chain_file "# chain position instance domain; chain N runs from scan_in\[N\] to scan_out\[N\], and each SDFH inverts (QN only)"
foreach {domain pattern first count} $scan_domains {
  if {![dict exists $flops $domain]} { error "no scan flops in domain $domain" }
  set order [serpentine [dict get $flops $domain] $scan_band]
  set total [llength $order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set begin [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $order $begin $end]

    # A chain must not end on a synchronizer's first stage: the nearest other flop
    # moves to the end.
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match $sync_first_stage [[lindex $members $last] getName]]} { break }
    }
    if {$last < 0} { error "chain $index holds only synchronizer first stages" }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [port_net "scan_in\[$index\]"]
    set position 0
    foreach inst $members {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      puts $chain_file "$index $position [string map {\\ {}} [$inst getName]] $domain"
      incr position
    }
    # The chain's end reaches its port through an AND with test_mode, as chain 15 does
    # in the RTL, so that the scan outputs stand still at 0 in mission mode.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gate_net
    $out_port connect $gate_net
    # The gate sits at its port, next to test_mode on the same edge, so the
    # test_mode net stays short and the chain end's wire is repaired as data.
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    set core_box [$block getCoreArea]
    set gate_x [expr {max([$pin_box xMin], [$core_box xMin])}]
    set gate_y [expr {max([$pin_box yMin], [$core_box yMin])}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    if {$old_net ne "NULL"} { remove_dead_drivers $old_net }
    puts [format "SCAN chain %2d %-8s %5d flops, ends at %s" $index $domain [llength $members] \
      [[lindex $members end] getName]]
  }
}
close $chain_file
flow_hook after_stitch

write_db $build_dir/5_stitch.odb
write_def $build_dir/5_stitch.def
