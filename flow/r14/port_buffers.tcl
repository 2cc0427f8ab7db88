# Delay cells as the input ports' buffers
# Every in_ and apb_ input port misses hold at FF by about the delay of one or two
# hold cells, and buffer_ports gives each a fast SLVT buffer ahead of that chain
# (runs/r14-measure.rst). Where the port buffer drives few pins and the port's
# setup slack at SS leaves room for the slower cell, the buffer itself becomes the
# first delay cell: the same net, one cell fewer on the path, and the port-net
# chains of flow/r12/port_hold.tcl then add only what is still missing.
set port_delay_slow_scenes {}
foreach mode $modes { lappend port_delay_slow_scenes ${mode}_slow }

proc port_delay_setup {port scenes} {
  set worst ""
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -scenes $scenes \
    -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set block [ord::get_db_block]
set port_delay_swapped 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} { continue }
  set name [$bterm getName]
  set wanted 0
  foreach pattern $port_delay_ports {
    if {[string match $pattern $name]} { set wanted 1; break }
  }
  if {!$wanted} { continue }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} { continue }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { continue }
  set output [[$buffer findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] - 1 > $port_delay_most_loads} { continue }
  set port [string map {\[ \\\[ \] \\\]} $name]
  set setup [port_delay_setup $port $port_delay_slow_scenes]
  if {$setup eq "" || $setup < $port_delay_setup_keep} { continue }
  $buffer swapMaster [[ord::get_db] findMaster $port_delay_cell]
  incr port_delay_swapped
}
puts "PORT_DELAY $port_delay_swapped port buffers taken as $port_delay_cell"
estimate_parasitics -placement
