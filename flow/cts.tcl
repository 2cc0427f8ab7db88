source [file join [file dirname [info script]] settings.tcl]
load_scenes $build_dir/6_placed.odb

set block [ord::get_db_block]

# The platform prices clock wires at 51 ohm/um; the tree runs on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the registers around them. Their clock pins come off the tree here and
# go back onto its register leaves once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  lappend macro_clocks $inst [$pin getNet]
  $pin disconnect
}

# The OCCs' PLL gates sit on every insertion path, so they take SLVT.
foreach occ {u_occ_a u_occ_b} {
  set gate [$block findInst $occ.u_pll_gate.u_icg]
  if {$gate eq "NULL"} { error "no PLL gate in $occ" }
  $gate swapMaster [[ord::get_db] findMaster $occ_gate_cell]
}

clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_trunk_buffer \
  -sink_clustering_buffer $clock_leaf_buffers -max_skew $clock_max_skew -apply_ndr root_only

# Nets below a net through tree buffers, with those that drive register clock pins
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set drives_register 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} { continue }
      if {[string match BUFx* [$master getName]] || [string match CKINV* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set drives_register 1
      }
    }
    if {$drives_register} { lappend leaves $current }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Each SRAM clock gets a buffer of its own on the branch of its nearest register leaf,
# level with that leaf's buffer: its 25 fF pin on the leaf net itself would slow the
# edges of the registers there.
foreach {inst net} $macro_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} { continue }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set branch $net
  if {$best ne ""} {
    set branch [[[net_driver $best] findITerm A] getNet]
  }
  $pin connect $branch
  set pin_name [string map {\\ {}} [$inst getName]]/clk
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
    -buffer_name macro_clock_buffer -net_name macro_clock
  puts [format "CTS macro %s clock from %s" [$inst getName] [$branch getName]]
}
flow_hook macro_clocks

# A clock port that still drives several registers with no tree between (the OCC's
# own flops on core_clk and ch_clk, the OCC control bits on scan_clk) gets a buffer
# in front of those registers. The clock path through the OCC stays unbuffered.
foreach port {core_clk ch_clk pclk scan_clk} {
  set net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [[$iterm getInst] getName]/CLK
    }
  }
  if {[llength $registers] > 1} {
    set registers [string map {\\ {}} $registers]
    insert_buffer -buffer_cell $clock_port_buffer -load_pins [get_pins $registers] \
      -buffer_name ${port}_register_buffer -net_name ${port}_registers
    puts "CTS $port: buffer in front of [llength $registers] registers"
  }
}
detailed_placement

# port delays against this layout's mean clock arrival
reread_constraints
estimate_parasitics -placement

file mkdir $build_dir/reports
set report $build_dir/reports/cts_tree.rpt
report_clock_latency -scenes func_slow -digits 1 > $report
report_clock_latency -scenes func_fast -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

write_db $build_dir/7_cts.odb
