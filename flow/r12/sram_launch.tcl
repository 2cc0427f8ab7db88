# Later clock for the registers that launch into the SRAMs
# An SRAM input needs 50 ps of hold, and the lane registers that drive it take
# their clock from the same gate, barely ahead of the SRAM. A register whose path
# into an SRAM input misses hold by less than one buffer's delay gets its clock
# through one more buffer, which delays its launch instead of padding the SRAM
# pin. A register is left alone where its own paths out lack the setup slack, or
# its inputs the hold slack, that the later clock would take; most of those are
# scan inputs, whose shift hops the reorder timed against the tree as built.
if {$sram_launch_cell eq ""} { return }

set fast_scenes {}
set slow_scenes {}
foreach mode $modes {
  lappend fast_scenes ${mode}_fast
  lappend slow_scenes ${mode}_slow
}

proc worst_slack {kind scenes args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $kind -scenes $scenes -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# launching registers of every SRAM input that misses hold, with the worst miss
set launchers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set sram [get_cells [$inst getName]]
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} { continue }
    foreach path [find_timing_paths -to $pin -path_delay min -scenes $fast_scenes -group_path_count 4 \
                    -endpoint_path_count 4 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$slack >= $hold_margin} { continue }
      set register [get_cells -of_objects [get_property $path startpoint]]
      if {![string match SDFH* [get_property $register ref_name]]} { continue }
      if {![dict exists $launchers $register] || $slack < [dict get $launchers $register]} {
        dict set launchers $register $slack
      }
    }
  }
}

# registers that can take the later clock, by their clock net
set groups [dict create]
set skipped 0
dict for {cell miss} $launchers {
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set setup [worst_slack max $slow_scenes -from $clock_pin]
  set data_pins [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
  set hold [worst_slack min $fast_scenes -to $data_pins]
  if {$miss < $hold_margin - $sram_launch_delay || ($setup ne "" && $setup < $sram_launch_setup_keep) ||
      ($hold ne "" && $hold < $hold_margin + $sram_launch_delay)} {
    incr skipped
    continue
  }
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend groups $net $clock_pin
}

set moved 0
dict for {net pins} $groups {
  insert_buffer -load_pins $pins -buffer_cell $sram_launch_cell -buffer_name sram_launch -net_name sram_launch_net
  incr moved [llength $pins]
}
puts "POST_CTS SRAM launch: [dict size $launchers] registers miss hold into an SRAM, $moved take a later clock\
  on [dict size $groups] buffers, $skipped left alone"
estimate_parasitics -placement
