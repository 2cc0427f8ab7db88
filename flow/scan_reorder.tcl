source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/7_cts.odb
source $flow_dir/scan_common.tcl

set block [ord::get_db_block]

# A link from one flop to the next may pass buffers that the placement repair added.
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc drives_port {inst port} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
  }
  return 0
}

# Next stop of a chain from a net: the SI pin of a scan flop, or the input of the
# cell that drives the chain's scan output. Buffers on the way are collected.
proc next_link {net out_port buffers_var} {
  upvar $buffers_var buffers
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          return [list flop $iterm]
        }
        if {[drives_port $inst $out_port]} { return [list end $iterm] }
        if {[is_buffer $inst]} {
          lappend buffers [$inst getName]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend following [$output getNet] }
          }
        }
      }
    }
    set frontier $following
  }
  return {}
}

# Chain from its scan_in port to the pin that leads to its scan_out port:
# {head_net flops tail_iterm}
proc trace_chain {index buffers_var} {
  global block
  upvar $buffers_var buffers
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} { error "chain $index has no scan_in net" }
  set net [$in_port getNet]
  set head ""
  set flops {}
  while {1} {
    set link [next_link $net "scan_out\[$index\]" buffers]
    if {![llength $link]} { error "chain $index breaks after [llength $flops] flops" }
    lassign $link kind iterm
    if {$kind eq "end"} { return [list $head $flops $iterm] }
    if {$head eq ""} { set head [$iterm getNet] }
    set inst [$iterm getInst]
    if {[lsearch -exact $flops $inst] >= 0} { error "chain $index reaches [$inst getName] twice" }
    lappend flops $inst
    set net [output_net $inst]
  }
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_hops {flops} {
  set hops 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[leaf_of [lindex $flops $i]] ne [leaf_of [lindex $flops [expr {$i - 1}]]]} { incr hops }
  }
  return $hops
}

# wire between neighbours on a chain, in um: {total longest}
proc link_length {flops} {
  set total 0.0
  set longest 0.0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set length [distance [flop_point [lindex $flops [expr {$i - 1}]]] [flop_point [lindex $flops $i]]]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
  }
  list $total $longest
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc flop_point {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Greedy order of points from a start point: {name point} pairs in, names out
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance [distance $here [lindex $items 0 1]]
    for {set i 1} {$i < [llength $items]} {incr i} {
      set d [distance $here [lindex $items $i 1]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    lappend order [lindex $items $best 0]
    set here [lindex $items $best 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Shorten an open path whose first stop is fixed by reversing segments while that
# pays (2-opt).
proc improve_path {order points} {
  set count [llength $order]
  set improved 1
  for {set pass 0} {$improved && $pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      set before [dict get $points [lindex $order [expr {$i - 1}]]]
      set first [dict get $points [lindex $order $i]]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set last [dict get $points [lindex $order $j]]
        set old [distance $before $first]
        set new [distance $before $last]
        if {$j < $count - 1} {
          set after [dict get $points [lindex $order [expr {$j + 1}]]]
          set old [expr {$old + [distance $last $after]}]
          set new [expr {$new + [distance $first $after]}]
        }
        if {$new < $old - 1e-6} {
          set order [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] \
            [lrange $order [expr {$j + 1}] end]]
          set first [dict get $points [lindex $order $i]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# chains as stitched
set chains [dict create]
set link_buffers {}
foreach {domain pattern first count} $scan_domains {
  set members {}
  for {set index $first} {$index < $first + $count} {incr index} {
    set chain [trace_chain $index link_buffers]
    foreach inst [lindex $chain 1] {
      if {[clock_domain $inst] ne $domain} {
        error "chain $index holds [$inst getName], which is not on $domain"
      }
    }
    dict set chains $index $chain
    lappend members {*}[lindex $chain 1]
  }
  set on_domain 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_domain $inst] eq $domain} { incr on_domain }
  }
  if {$on_domain != [llength $members]} {
    error "$domain has $on_domain scan flops, its chains [llength $members]"
  }
  dict set domain_flops $domain $members
}

# Order each domain's flops leaf by leaf
# Neighbours on one clock leaf see almost the same clock edge, so a shift path
# between them needs no hold buffer. The leaves are visited along a short path
# between their centres, so that each hop to another leaf goes to a near one.
set chain_list {}
foreach {domain pattern first count} $scan_domains {
  set leaves [dict create]
  foreach inst [dict get $domain_flops $domain] {
    dict lappend leaves [leaf_of $inst] [list $inst [flop_point $inst]]
  }
  set centres [dict create]
  dict for {leaf items} $leaves {
    set x 0.0
    set y 0.0
    foreach item $items {
      set x [expr {$x + [lindex $item 1 0]}]
      set y [expr {$y + [lindex $item 1 1]}]
    }
    dict set centres $leaf [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
  }

  set start_box [[lindex [[$block findBTerm "scan_in\[$first\]"] getBPins] 0] getBBox]
  set start [list [ord::dbu_to_microns [$start_box xCenter]] [ord::dbu_to_microns [$start_box yCenter]]]
  set leaf_items {}
  dict for {leaf centre} $centres { lappend leaf_items [list $leaf $centre] }
  set leaf_order [improve_path [nearest_order $leaf_items $start] $centres]
  flow_hook leaf_order

  set order {}
  set here $start
  foreach leaf $leaf_order {
    set flops [nearest_order [dict get $leaves $leaf] $here]
    lappend order {*}$flops
    set here [flop_point [lindex $flops end]]
  }

  # cut into the stitched chains' lengths
  set begin 0
  set hops_before 0
  set hops_after 0
  set length_before 0.0
  set length_after 0.0
  set longest_before 0.0
  set longest_after 0.0
  for {set index $first} {$index < $first + $count} {incr index} {
    lassign [dict get $chains $index] head old_members tail
    set length [llength $old_members]
    set members [lrange $order $begin [expr {$begin + $length - 1}]]
    incr begin $length

    # A chain must not end on a synchronizer's first stage: the nearest other flop
    # moves to the end.
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match $sync_first_stage [[lindex $members $last] getName]]} { break }
    }
    if {$last < 0} { error "chain $index holds only synchronizer first stages" }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous $head
    set position 0
    foreach inst $members {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [output_net $inst]
      lappend chain_list "$index $position [string map {\\ {}} [$inst getName]] $domain"
      incr position
    }
    $tail disconnect
    $tail connect $previous
    dict set chains $index [list $head $members $tail]

    set before [leaf_hops $old_members]
    set after [leaf_hops $members]
    incr hops_before $before
    incr hops_after $after
    lassign [link_length $old_members] total longest
    set length_before [expr {$length_before + $total}]
    set longest_before [expr {max($longest_before, $longest)}]
    lassign [link_length $members] total longest
    set length_after [expr {$length_after + $total}]
    set longest_after [expr {max($longest_after, $longest)}]
    puts [format "REORDER chain %2d %-8s %5d flops, leaf hops %4d before, %4d after, ends at %s" \
      $index $domain [llength $members] $before $after [[lindex $members end] getName]]
  }
  puts [format "REORDER %-8s %4d leaves, leaf hops %5d before, %5d after" \
    $domain [dict size $leaves] $hops_before $hops_after]
  puts [format "REORDER %-8s links %.0f um before, %.0f um after, longest %.1f um before, %.1f um after" \
    $domain $length_before $length_after $longest_before $longest_after]
}

# Buffers that only carried a link before the reorder are left without loads.
set removed 0
foreach name [lsort -unique $link_buffers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { incr loads }
      }
      if {$loads == 0} {
        remove_dead_drivers $net
        incr removed
        break
      }
    }
  }
}
puts "REORDER removed $removed link buffers without loads"

# Every chain again from its ports, as planned
set unused {}
dict for {index chain} $chains {
  lassign $chain head members tail
  lassign [trace_chain $index unused] traced_head traced tail
  if {$traced ne $members} { error "chain $index traces to [llength $traced] flops, not as reordered" }
  if {[string match $sync_first_stage [[lindex $traced end] getName]]} {
    error "chain $index ends on a synchronizer first stage"
  }
}

# chain list, once every chain traces as planned
set chain_file [open $build_dir/chains.txt w]
puts $chain_file "# chain position instance domain; chain N runs from scan_in\[N\] to scan_out\[N\], and each SDFH inverts (QN only)"
puts $chain_file [join $chain_list \n]
close $chain_file

write_db $build_dir/7_reorder.odb
write_def $build_dir/7_reorder.def
