# Bank SRAM clock buffers beside a ground strap
# Each bank's BUFx24 sits beside its lane gate. Where the gate lands at the end
# of a row next to a bank, the nearest M5 strap on that side lies over the
# bank's halo and has no via to the row, so the buffer's current runs several
# microns along the M1 and M2 rails to the next strap. That made the worst
# static drop of the first 1.4 layout (lane 6, VSS). Such a buffer moves onto
# the nearest VSS strap inside its row, and detailed placement legalizes it
# there. The others stay beside their gate, since a buffer moved further from
# its gate delays its bank's clock and costs hold cells at the bank's inputs.
set strap_boxes {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} { continue }
    if {[$box getDY] > [$box getDX]} {
      lappend strap_boxes [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
if {![llength $strap_boxes]} { error "no VSS straps on M5" }

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} { continue }
  set buffer [net_driver [[$inst findITerm clk] getNet]]
  if {$buffer eq "NULL" || ![string match macro_clock_buffer* [$buffer getName]]} {
    error "[$inst getName]: no macro clock buffer on its clock"
  }
  lassign [$buffer getLocation] x y
  set width [[$buffer getMaster] getWidth]
  set centre [expr {$x + $width / 2}]
  set row_box ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $centre && $centre <= [$box xMax]} {
      set row_box $box
      break
    }
  }
  if {$row_box eq ""} { error "[$buffer getName]: no row under it" }
  set straps {}
  foreach strap $strap_boxes {
    lassign $strap strap_x low high
    if {$low <= [$row_box yMin] && [$row_box yMax] <= $high} { lappend straps $strap_x }
  }
  set straps [lsort -integer -unique $straps]
  set left ""
  set right ""
  foreach strap $straps {
    if {$strap <= $centre} { set left $strap }
    if {$strap > $centre && $right eq ""} { set right $strap }
  }
  set inside_left [expr {$left ne "" && $left >= [$row_box xMin]}]
  set inside_right [expr {$right ne "" && $right <= [$row_box xMax]}]
  if {$inside_left && $inside_right} {
    puts "CTS bank [$inst getName]: buffer [$buffer getName] stays, with a VSS strap on each side in its row"
    continue
  }
  set best ""
  foreach strap $straps {
    if {$strap - $width / 2 < [$row_box xMin] || $strap + $width / 2 > [$row_box xMax]} { continue }
    if {$best eq "" || abs($strap - $centre) < abs($best - $centre)} { set best $strap }
  }
  if {$best eq ""} { error "[$buffer getName]: no strap inside its row" }
  $buffer setLocation [expr {$best - $width / 2}] $y
  puts [format "CTS bank %s: buffer %s onto the VSS strap at %.3f um" [$inst getName] [$buffer getName] \
    [ord::dbu_to_microns $best]]
}
