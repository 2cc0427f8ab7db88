# Test enable of the clock gates that synthesis inferred
# Synthesis ties their SE low. They take the flops' scan enable instead, so that
# every gated register shifts, and scan_en stays ignored in mission mode.
set inferred 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match clockgate* [$inst getName]]} { continue }
  set se [$inst findITerm SE]
  set old [$se getNet]
  $se disconnect
  $se connect $scan_enable
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  incr inferred
}
if {$inferred == 0} { error "no inferred clock gate found" }
puts "SCAN $inferred inferred clock gates take scan_enable"

# SLVT for the inferred gates and the lane gates
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} { continue }
  if {![string match clockgate* [$inst getName]] && ![string match *u_lane.u_clock_gate.u_icg [$inst getName]]} { continue }
  $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  incr swapped
}
puts "SCAN $swapped clock gates to $clock_gate_cell"
