# Hold delay on the input ports' nets
# Every minimum input delay is 0, so each register behind an input port misses
# hold by about the clock insertion. One chain of buffers on the buffered port net,
# ahead of its fanout, gives that delay to every endpoint at once. The chain stops
# where the port's setup slack at the slow corner would fall under the kept amount.
set fast_scenes {}
set slow_scenes {}
foreach mode $modes {
  lappend fast_scenes ${mode}_fast
  lappend slow_scenes ${mode}_slow
}

proc port_worst {port kind scenes} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $kind -scenes $scenes \
    -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The net behind the port buffer, where the chain goes in
proc port_target {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set buffer [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} { continue }
  set name [$bterm getName]
  foreach pattern $port_hold_ports {
    if {[string match $pattern $name]} { lappend ports $bterm; break }
  }
}

# Each round inserts what the delay per cell seen so far says is needed; the first
# takes 30 ps a cell at the fast corner and 75 at the slow.
set per_cell [dict create]
set total 0
set chains [dict create]
for {set round 0} {$round < 3} {incr round} {
  set added 0
  set measured [dict create]
  foreach bterm $ports {
    set name [$bterm getName]
    set port [string map {\[ \\\[ \] \\\]} $name]
    set hold [port_worst $port min $fast_scenes]
    if {$hold eq "" || $hold >= $hold_margin} { continue }
    set setup [port_worst $port max $slow_scenes]
    if {$setup eq ""} { continue }
    lassign [expr {[dict exists $per_cell $name] ? [dict get $per_cell $name] : {30.0 75.0}}] fast slow
    set need [expr {int(ceil(($hold_margin - $hold) / $fast))}]
    set room [expr {int(floor(($setup - $port_hold_setup_keep) / $slow))}]
    set have [expr {[dict exists $chains $name] ? [dict get $chains $name] : 0}]
    set count [expr {min($need, $room, $port_hold_most - $have)}]
    if {$count <= 0} { continue }
    set target [port_target $bterm]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -net [$target getName] -buffer_cell $port_hold_cell \
        -buffer_name hold_port_[regsub -all {[^A-Za-z0-9]} $name _] -net_name hold_port_net
    }
    dict set chains $name [expr {$have + $count}]
    dict set measured $name [list $hold $setup $count]
    incr added $count
  }
  if {$added == 0} { break }
  estimate_parasitics -placement
  foreach name [dict keys $measured] {
    lassign [dict get $measured $name] hold setup count
    set port [string map {\[ \\\[ \] \\\]} $name]
    set hold_now [port_worst $port min $fast_scenes]
    set setup_now [port_worst $port max $slow_scenes]
    if {$hold_now eq "" || $setup_now eq ""} { continue }
    set fast [expr {max(2.0, ($hold_now - $hold) / $count)}]
    set slow [expr {max($fast, ($setup - $setup_now) / $count)}]
    dict set per_cell $name [list $fast $slow]
  }
  incr total $added
  puts "PORT_HOLD round $round: $added cells on [dict size $measured] ports"
}
puts "PORT_HOLD $total cells on [dict size $chains] ports"
detailed_placement
estimate_parasitics -placement
