# Spare cells for metal-only fixes, kept out of the wide banks' channels
# Clusters sit on a grid over the standard-cell area and, more densely, at the
# control logic's centres of placement. Inputs are tied low and outputs left open.
# The gates are dont_touch, so no repair takes them. The flops stay free for the
# tree builder, on the core clock, and are on no scan chain.
set db [ord::get_db]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Where no cluster may sit: each leg's pair of banks with the channel between
# them, and the table, each with its halo and 2 um more. Kept out bank by bank,
# the grid would put clusters into the channels, on the tracks of the loops.
set areas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    if {![regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} { error "bank [$inst getName] has no gen_lane index" }
    set area [lindex {west_pair south_pair} [expr {$lane % 2}]]
  } elseif {[[$inst getMaster] isBlock]} {
    set area [$inst getName]
  } else {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $areas $area]} {
    lassign [dict get $areas $area] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set areas $area $corners
}
set keepouts {}
set halo [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
dict for {area corners} $areas {
  lassign $corners x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  puts [format "SPARE keep-out %-40s %.2f %.2f %.2f %.2f" $area [ord::dbu_to_microns [expr {$x0 - $halo}]] \
    [ord::dbu_to_microns [expr {$y0 - $halo}]] [ord::dbu_to_microns [expr {$x1 + $halo}]] [ord::dbu_to_microns [expr {$y1 + $halo}]]]
}
if {[llength $keepouts] != 3} { error "expected two bank pairs and the table, found [dict keys $areas]" }

proc spare_free {x y} {
  global keepouts block
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  # inside the L: the notch has no rows
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

# The nearest free point to (x, y), searched outwards in rings
proc spare_spot {x y} {
  set step [ord::microns_to_dbu 2.0]
  for {set ring 0} {$ring < 60} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [list -$ring $ring] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[spare_free $px $py]} { return [list $px $py] }
        set px [expr {$x + $dy * $step}]
        set py [expr {$y + $dx * $step}]
        if {[spare_free $px $py]} { return [list $px $py] }
      }
    }
  }
  error "no free place for a spare cluster near $x $y"
}

# sites: grid points, then control centres
set sites {}
lassign $core_box cx0 cy0 cx1 cy1
for {set i 0} {$i < $spare_grid} {incr i} {
  for {set j 0} {$j < $spare_grid} {incr j} {
    set x [expr {$cx0 + ($i + 0.5) * ($cx1 - $cx0) / $spare_grid}]
    set y [expr {$cy0 + ($j + 0.5) * ($cy1 - $cy0) / $spare_grid}]
    if {[spare_free $x $y]} { lappend sites [list grid [expr {int($x)}] [expr {int($y)}]] }
  }
}
foreach {pattern count} $spare_control {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "no placed cell matches $pattern" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set module [lindex [split $pattern .] 0]
  # spread along the module's middle half, by quantiles of its cells
  for {set k 0} {$k < $count} {incr k} {
    set q [expr {($k + 1.0) / ($count + 1.0)}]
    set x [lindex $xs [expr {int(0.25 * [llength $xs] + 0.5 * $q * [llength $xs])}]]
    set y [lindex $ys [expr {int([llength $ys] / 2)}]]
    lassign [spare_spot $x $y] x y
    lappend sites [list $module $x $y]
  }
}

# Core clock for the spare flops: the OCC's output, ahead of every clock gate
set clock_or [$block findInst u_occ_a.u_clock_or]
if {$clock_or eq "NULL"} { error "no u_occ_a.u_clock_or" }
set core_clock [[$clock_or findITerm Y] getNet]

set cluster 0
set cells 0
set dx [ord::microns_to_dbu 1.2]
set dy [ord::microns_to_dbu [expr {$row_height}]]
foreach site $sites {
  lassign $site where x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${cluster}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set index 0
  foreach name $spare_masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    set inst [odb::dbInst_create $block $master "spare_${cluster}_$index"]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
      if {[$mterm getName] eq "CLK"} {
        [$inst findITerm CLK] connect $core_clock
      } else {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    set column [expr {($index + 1) % 4}]
    set row [expr {($index + 1) / 4}]
    $inst setLocation [expr {$x + $column * $dx}] [expr {$y + $row * $dy}]
    $inst setPlacementStatus PLACED
    if {![string match DFF* $name]} { $inst setDoNotTouch 1 }
    incr index
    incr cells
  }
  $tie_net setDoNotTouch 1
  puts [format "SPARE cluster %2d %-12s at %.1f %.1f" $cluster $where [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr cluster
}
global_connect
puts "SPARE $cluster clusters, $cells cells and $cluster ties, flops clocked from [$core_clock getName]"
