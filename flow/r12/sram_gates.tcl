# Bank SRAM clocks off their lane gate's output
# A bank SRAM needs 50 ps of hold, and the lane registers launch into it from the
# same gated clock, so its clock must not arrive after theirs. Hung by the 1.0
# rule level with a register leaf, behind a long wire, it came last of all
# sinks. Its buffer moves up to the lane gate's output and beside the gate, takes
# a stronger SLVT cell and drives the long wire itself, so the SRAM skips the
# two tree levels below the gate.
set db [ord::get_db]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} { lappend banks $inst }
}
foreach inst $banks {
  set buffer [net_driver [[$inst findITerm clk] getNet]]
  if {$buffer eq "NULL" || ![string match macro_clock_buffer* [$buffer getName]]} {
    error "[$inst getName]: no macro clock buffer on its clock"
  }
  set gate [net_driver [[$buffer findITerm A] getNet]]
  for {set guard 0} {$guard < 8 && $gate ne "NULL" && ![string match ICG* [[$gate getMaster] getName]]} {incr guard} {
    set gate [net_driver [[$gate findITerm A] getNet]]
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: no clock gate above its clock buffer"
  }
  $buffer swapMaster [$db findMaster $bank_buffer_cell]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  puts "CTS bank [$inst getName]: buffer [$buffer getName] on [$gate getName]'s output"
}
