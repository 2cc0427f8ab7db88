# Insertion and skew through the OCCs, and clock-path slew where an SDC limits it

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set corners {SS TT FF}
set measured_modes {func capture}
set all_modes {func shift capture}
set roots {core_clk u_occ_a ch_clk u_occ_b}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# SRAM views; a release with other macros names its own (wide/wide.mk)
set macros [env_or CLOCK_CHECK_MACROS {fakeram_256x128 fakeram_256x64}]

proc sdc_dir {} {
  return [env_or CLOCK_CHECK_SDC_DIR $::root_dir/sdc]
}

proc sdc_slew_limit {mode} {
  # set_max_transition VALUE -clock_path ... in the mode's SDC or the files it sources
  set limit ""
  foreach file [list [sdc_dir]/$mode.sdc [sdc_dir]/clocks.tcl] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
      if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} { continue }
      if {![regexp {\s([0-9.]+)(\s|$)} $line -> value]} { error "unparsed slew limit: $line" }
      if {$limit eq "" || $value < $limit} { set limit $value }
    }
  }
  return $limit
}

# one mode at one corner, in a session of its own
proc measure_session {mode corner} {
  global platform_dir lib_dir root_dir roots macros

  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      foreach lib [lsearch -all -inline -not $files *_250407.*] { read_liberty $lib }
    }
  }
  foreach macro $macros { read_liberty $lib_dir/$macro.lib }

  set layout $::env(CLOCK_CHECK_LAYOUT)
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro $macros { read_lef $platform_dir/lef/$macro.lef }
    read_def $layout
  }

  # parasitics: the sign-off extraction if given, else our own from the routed wires
  set spef_dir [env_or CLOCK_CHECK_SPEF ""]
  if {$spef_dir ne ""} {
    set spef $spef_dir/$corner.spef
    if {![file exists $spef]} { error "no parasitics $spef" }
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$divider ne "/" && [info commands sta::set_path_divider] ne ""} { sta::set_path_divider $divider }
    read_spef $spef
    if {[info commands sta::set_path_divider] ne ""} { sta::set_path_divider / }
    puts "CLOCKCHECK parasitics $spef"
  } elseif {[env_or CLOCK_CHECK_ESTIMATE 0]} {
    # a layout before routing, for a look at the tree alone
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "CLOCKCHECK parasitics estimated from the placement of $layout"
  } else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    puts "CLOCKCHECK parasitics extracted from $layout"
  }

  set ::clock_tree_built 1
  read_sdc [sdc_dir]/$mode.sdc
  set_propagated_clock [all_clocks]

  set block [ord::get_db_block]

  # A register or SRAM whose clock net has lost its driver (a tree cell removed)
  # is reached by no tree, so the trace below would leave it out unseen.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [string tolower [[$iterm getMTerm] getName]] ne "clk"} { continue }
      set net [$iterm getNet]
      set driven 0
      if {$net ne "NULL"} {
        set driven [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { incr driven }
        }
      }
      if {!$driven} {
        puts "CLOCKFAULT [$inst getName]/[[$iterm getMTerm] getName] has no clock driver"
      }
    }
  }

  foreach {clock occ} $roots {
    set gate [$block findInst $occ.u_clock_or]
    if {$gate eq "NULL"} { error "no clock output in $occ" }
    set queue [list [[$gate findITerm Y] getNet]]
    set sinks {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$master isBlock]} {
          lappend sinks $name
          continue
        }
        set cell [$master getName]
        if {[regexp {^(BUF|HB|ICG)} $cell]} {
          set output [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
          if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
          error "inverter $name in the $clock tree: edges would need tracking"
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $name
        }
      }
    }
    if {[llength $sinks] == 0} { error "no sink found behind $occ" }

    # arrival midway between early and late, as the port budgets count it, and
    # the latest late-derated arrival, which the insertion limit is held to
    set arrivals {}
    set latest_late 0.0
    foreach name $sinks {
      set pin [get_pins [string map {\\ {}} $name]]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at $name"
      }
      lappend arrivals [list [expr {($early + $late) / 2.0}] $name]
      set latest_late [expr {max($latest_late, $late)}]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] first first_pin
    lassign [lindex $arrivals end] last last_pin
    puts [format "CLOCKRESULT %s %s %s %d %.1f %.1f %.1f %s %s" $mode $corner $clock [llength $sinks] \
      $first $last $latest_late $first_pin $last_pin]
  }

  # slew at every pin of every clock network, from the clock ports through buffers,
  # gates and muxes to the register and SRAM clock pins
  set queue {}
  set pins {}
  foreach port {core_clk ch_clk pclk scan_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} { continue }
      if {![regexp {^(BUF|HB|INV|CKINV|ICG|AO21x|AO22x)} [[$inst getMaster] getName]]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach name [lsort -unique $pins] {
    set pin [get_pins [string map {\\ {}} $name]]
    foreach property {actual_rise_transition_max actual_fall_transition_max} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  puts [format "CLOCKSLEW %s %s %.1f %d %s" $mode $corner $worst [llength [lsort -unique $pins]] $worst_pin]
}

if {[info exists ::env(CLOCK_CHECK_SESSION)]} {
  measure_session {*}$::env(CLOCK_CHECK_SESSION)
  exit 0
}

# sessions: func and capture, and any mode whose SDC limits clock-path slew
set insertion_limit [env_or CLOCK_CHECK_INSERTION_PS 350]
set skew_limit [env_or CLOCK_CHECK_SKEW_PS 80]
set layout [env_or CLOCK_CHECK_LAYOUT ""]
if {$layout eq "" || ![file exists $layout]} { error "no layout to check: '$layout'" }
set slew_limits {}
set sessions {}
foreach mode $all_modes {
  set limit [sdc_slew_limit $mode]
  dict set slew_limits $mode $limit
  if {$mode in $measured_modes || $limit ne ""} {
    foreach corner $corners { lappend sessions [list $mode $corner] }
  }
}

set tool [info nameofexecutable]
set failures 0
set lines {}
foreach session $sessions {
  set ::env(CLOCK_CHECK_SESSION) $session
  if {[catch {exec $tool -exit [info script] 2>@1} output]} {
    puts $output
    lappend lines "FAIL session $session did not finish"
    incr failures
    continue
  }
  set found 0
  foreach line [split $output \n] {
    if {[regexp {^CLOCKFAULT (.*)$} $line -> text]} {
      lappend lines "FAIL $session: $text"
      incr failures
    }
    if {[regexp {^CLOCKCHECK (parasitics .*)$} $line -> text] && [lsearch $lines "NOTE $text"] < 0} {
      lappend lines "NOTE $text"
    }
    if {[regexp {^CLOCKSLEW (\S+) (\S+) (\S+) (\d+) (\S+)$} $line -> mode corner slew count slew_pin]} {
      incr found
      set limit [dict get $slew_limits $mode]
      if {$limit ne ""} {
        set verdict [expr {$slew <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        lappend lines [format "%s slew      %-8s all     %-3s %6.1f ps (SDC limit %s) over %d pins, at %s" \
          $verdict $mode $corner $slew $limit $count $slew_pin]
      } else {
        lappend lines [format "NOTE slew      %-8s all     %-3s %6.1f ps over %d pins, at %s, no SDC limit on clock paths" \
          $mode $corner $slew $count $slew_pin]
      }
      continue
    }
    if {![regexp {^CLOCKRESULT (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line \
          -> mode corner clock count first last late first_pin last_pin]} { continue }
    incr found
    if {$mode ni $measured_modes} { continue }
    set skew [expr {$last - $first}]
    set verdict [expr {$late <= $insertion_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    lappend lines [format "%s insertion %-8s %-7s %-3s %6.1f ps late-derated, %.1f ps mean (limit %s), %d sinks, latest %s" \
      $verdict $mode $clock $corner $late $last $insertion_limit $count $last_pin]
    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    lappend lines [format "%s skew      %-8s %-7s %-3s %6.1f ps (limit %s), %.1f to %.1f ps, earliest %s" \
      $verdict $mode $clock $corner $skew $skew_limit $first $last $first_pin]
  }
  if {$found != [llength $roots] / 2 + 1} {
    lappend lines "FAIL session $session gave $found of [expr {[llength $roots] / 2 + 1}] results"
    incr failures
  }
}

set summary [expr {$failures ? "CLOCK CHECK FAIL ($failures)" : "CLOCK CHECK PASS"}]
set report [env_or CLOCK_CHECK_REPORT ""]
if {$report ne ""} {
  set out [open $report w]
  puts $out "layout $layout"
  puts $out [join $lines \n]
  puts $out $summary
  close $out
}
puts [join $lines \n]
puts $summary
exit [expr {$failures ? 1 : 0}]
