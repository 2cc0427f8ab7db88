# Lane clock gates of the wide banks
# A wide lane gate clocks 148 registers and its bank, where 1.2's clocked 84, so
# it takes the stronger cell to drive the larger leaf level at 1.2's slew.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match *u_lane.u_clock_gate.u_icg [$inst getName]]} { continue }
  $inst swapMaster [[ord::get_db] findMaster $lane_gate_cell]
  incr swapped
}
if {$swapped != $bank_count} { error "found $swapped lane clock gates, expected $bank_count" }
puts "SCAN $swapped lane clock gates to $lane_gate_cell"
