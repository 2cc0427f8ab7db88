source [file join [file dirname [info script]] settings.tcl]
load_stage $build_dir/2_macros.odb

# Each plain rising-edge flop becomes the SDFH of its drive and threshold. The OCCs'
# own flops run on the PLL clocks ahead of the switch, and the OCC control bits are
# already a chain, so those stay plain.
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$scan_en_net eq "NULL" || $test_mode_net eq "NULL"} {
  error "no scan_en or test_mode net"
}

# Scan enable of the flops
# The flops shift only while test_mode is high as well, so that scan_en is ignored
# in mission mode, as the interface specification says.
set scan_gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_enable_gate]
[$scan_gate findITerm A] connect $scan_en_net
[$scan_gate findITerm B] connect $test_mode_net
set scan_enable [odb::dbNet_create $block scan_enable]
[$scan_gate findITerm Y] connect $scan_enable
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  # Until the chains are stitched, SI follows D, so it is timed and pulls like D.
  set data [[$scan_inst findITerm D] getNet]
  if {$data ne "NULL"} {
    [$scan_inst findITerm SI] connect $data
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "SCAN swapped $swapped flops, kept $kept plain by exclusion"
flow_hook after_swap
global_connect

write_db $build_dir/3_swap.odb
write_def $build_dir/3_swap.def
