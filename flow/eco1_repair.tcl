# Timing of the routed ECO on sign-off's extraction of it, and repair of what the
# new cones miss. Only the ECO's own cells may change: every 1.0 instance and the
# clock nets are held, so that repair cannot reach the clock tree or move a 1.0 cell.
source [file join [file dirname [info script]] settings.tcl]
set eco_build $::env(ECO_BUILD)
set spef_dir $::env(ECO_SPEF_DIR)
set report $eco_build/reports/eco1_repair.rpt
close [open $report w]

proc note {text} {
  global report
  puts "ECO $text"
  set out [open $report a]
  puts $out $text
  close $out
}

# every mode at SS and FF, each with sign-off's parasitics of its corner
foreach lib $slow_libs { read_liberty $lib }
foreach lib $fast_libs { read_liberty $lib }
read_db $eco_build/eco1_routed.odb
set sdc_dir [file dirname $sdc_file]
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
foreach corner {SS FF} {
  set spef $spef_dir/$corner.spef
  if {![file exists $spef]} { error "no sign-off extraction $spef" }
  read_spef -name $corner $spef
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef SS
  define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs] -spef FF
}
set_dont_use $dont_use_cells
reread_constraints

set block [ord::get_db_block]
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} { lappend new_cells [$inst getName] }
}
set register_pins [get_pins -of_objects [get_cells u_tracker.drop_count*] -filter "direction == input"]

proc slack_table {title} {
  global modes register_pins
  note "== $title"
  foreach mode $modes {
    set_mode $mode
    set setup [sta::worst_slack -max -scene ${mode}_slow]
    set hold [sta::worst_slack -min -scene ${mode}_fast]
    set eco_setup [get_property [lindex [find_timing_paths -to $register_pins -path_delay max -scenes ${mode}_slow] 0] slack]
    set eco_hold [get_property [lindex [find_timing_paths -to $register_pins -path_delay min -scenes ${mode}_fast] 0] slack]
    note [format "%-8s setup %6.1f ps, hold %6.1f ps; into DROP_COUNT setup %6.1f ps, hold %6.1f ps" \
      $mode $setup $hold $eco_setup $eco_hold]
  }
  set_mode [lindex $modes 0]
}

slack_table "routed ECO, sign-off extraction"
foreach mode $modes {
  set_mode $mode
  report_checks -to $register_pins -path_delay max -scenes ${mode}_slow -format full_clock_expanded \
    >> $eco_build/reports/eco1_paths.rpt
  report_checks -to $register_pins -path_delay min -scenes ${mode}_fast -format full_clock_expanded \
    >> $eco_build/reports/eco1_paths.rpt
}
set_mode [lindex $modes 0]

# The new cones are repaired to 60 ps of setup slack, so that they stay off the
# block's list of worst paths (+77.7 ps at the release-1.0 sign-off) and the top
# level keeps the margin it was given. Hold keeps the flow's margin.
set eco_setup_target 60
set repair_setup 0
set repair_hold 0
foreach mode $modes {
  set_mode $mode
  set path [lindex [find_timing_paths -to $register_pins -path_delay max -scenes ${mode}_slow] 0]
  if {[get_property $path slack] < $eco_setup_target} { set repair_setup 1 }
  set path [lindex [find_timing_paths -to $register_pins -path_delay min -scenes ${mode}_fast] 0]
  if {[get_property $path slack] < $hold_margin} { set repair_hold 1 }
}
set_mode [lindex $modes 0]
set repair [expr {$repair_setup || $repair_hold}]

if {$repair} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} { lappend held [$inst getName] }
  }
  set held [lsort $held]
  set_dont_touch [get_cells $held]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { set_dont_touch [get_nets [$net getName]] }
  }
  global_route -start_incremental
  # Hold repair runs only for a miss on the new paths, since it would also pad
  # 1.0 paths that sign-off passed.
  if {$repair_setup} { repair_timing -setup -setup_margin $eco_setup_target }
  if {$repair_hold} { repair_timing -hold -hold_margin $hold_margin }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $held [$inst getName]] >= 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  # Only the nets of cells that the ECO owns are wired again. Fixed cells (SRAMs,
  # taps, the clock tree) are not the ECO's either.
  foreach name $held { set is_held($name) 1 }
  set rewire {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    if {[info exists is_held([$inst getName])]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { lappend rewire $net }
    }
  }
  foreach net [lsort -unique $rewire] { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
  detailed_route -output_drc $eco_build/reports/eco1_repair_drc.rpt -verbose 1
  filler_placement -prefix ECO1_FILL_ $fill_cells
  global_connect
  check_placement -verbose
  set changed 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $held [$inst getName]] < 0 && ![string match ECO1_FILL_* [$inst getName]]} { incr changed }
  }
  note "repair: [expr {$changed - [llength $new_cells]}] cells added to the ECO's [llength $new_cells]"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  slack_table "after repair, the flow's extraction with the rules file that sign-off uses"
  set worst [get_property [lindex [find_timing_paths -to $register_pins -path_delay max -scenes func_slow] 0] slack]
  if {$worst < $eco_setup_target} {
    note [format "setup target of %d ps not reached: %.1f ps, with only the new cells free to change" \
      $eco_setup_target $worst]
  }
} else {
  note "no repair: every path into DROP_COUNT meets setup by $eco_setup_target ps and hold by $hold_margin ps"
}

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v
