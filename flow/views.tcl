# Hand-off views of the final layout, one corner a session
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(VIEWS_THREADS)]} {
  set_thread_count $::env(VIEWS_THREADS)
}

set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_DIR)
set part $::env(VIEWS_PART)
set top summer_llr
file mkdir $out_dir

# Replaces the writer's first comment line, which names the tool and its build,
# by one that names this script, so that a rebuilt view compares equal.
proc mark_generated {path comment} {
  set input [open $path]
  set text [read $input]
  close $input
  set first [string first "\n" $text]
  set line [string range $text 0 $first-1]
  if {[string match "*generated-by:*" $line]} {
    set text [string range $text $first+1 end]
  }
  set output [open $path w]
  puts -nonewline $output "$comment\n$text"
  close $output
}

# database units as LEF microns, without trailing zeros
proc microns {value units} {
  regsub {\.?0+$} [format %.3f [expr {double($value) / $units}]] "" text
  return $text
}

# path report from or to one port
proc port_path {port direction side {clock ""}} {
  set ends [expr {$direction eq "input" ? [list -from [get_ports $port]] : [list -to [get_ports $port]]}]
  if {$clock ne ""} {
    lappend ends [expr {$direction eq "input" ? "-to" : "-from"}] [get_clocks $clock]
  }
  with_output_to_variable text [list report_checks {*}$ends -path_delay $side -digits 3]
  return $text
}

# Timing model read back on its own, in a netlist that holds only the block
if {$part eq "model_check"} {
  set mode $::env(VIEWS_MODE)
  read_liberty $out_dir/${top}_${mode}_$corner.lib
  read_verilog $::env(VIEWS_WRAPPER)
  link_design ${top}_wrapper
  read_sdc $::env(VIEWS_CHECK_SDC)
  set report [open $::env(VIEWS_REPORT) w]
  set ports [open $::env(VIEWS_PORTS)]
  # Each path is reported against the clock at the far end of the block's own
  # path, and against any clock, which shows the checks of dropped exceptions.
  while {[gets $ports line] >= 0} {
    lassign $line group direction port side clock
    puts $report "path $group $direction $port $side"
    puts $report [port_path $port $direction $side $clock]
    puts $report "any $group $direction $port $side"
    puts $report [port_path $port $direction $side]
  }
  close $ports
  close $report
  exit
}

# libraries of the corner; a variant with other SRAMs sets macro_libs itself
if {![info exists macro_libs]} {
  set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
}
switch $corner {
  SS { set libs $slow_libs }
  FF { set libs [concat $fast_libs $macro_libs] }
  TT {
    set libs {}
    foreach vt {LVT RVT SLVT} {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
      }
    }
    set libs [concat $libs $macro_libs]
  }
  default { error "views: unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }

# readback of the written views
if {$part eq "check"} {
  # The kit's technology LEF keeps its OVERLAP layer in comments, so the
  # check reads a copy with the layer restored, as the top level must.
  read_lef $::env(VIEWS_TECH_LEF)
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_lef $out_dir/$top.lef
  set overlap 0
  foreach shape [[[ord::get_db] findMaster $top] getObstructions] {
    if {[[$shape getTechLayer] getType] eq "OVERLAP"} { incr overlap }
  }
  if {$overlap == 0} {
    error "views: the abstract has no OVERLAP obstruction"
  }
  puts "views check: $overlap OVERLAP rectangles"
  read_verilog $out_dir/$top.v
  link_design $top

  # The models are read after the link, so that the netlist's own module is the top.
  set mode $::env(VIEWS_MODE)
  foreach model_corner {SS TT FF} {
    read_liberty $out_dir/${top}_${mode}_$model_corner.lib
  }

  # One mode a session, because the port delays' reference pins stay
  # registered across modes in one session.
  read_spef $out_dir/${top}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $out_dir/sdc/$mode.sdc
  read_sdc $out_dir/sdc/${top}_${mode}_boundary.sdc
  set_propagated_clock [all_clocks]
  puts "views check: $mode"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  exit
}

read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# Each view is written in a session of its own with one corner loaded, because
# with several corners every timing view takes the slow clock-to-output.
switch $part {
  extract {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/${top}_$corner.spef
  }
  model {
    set mode $::env(VIEWS_MODE)
    read_spef $::env(VIEWS_SPEF)

    # The model's SDC is a copy without set_driving_cell, because the model
    # would count the clock port's driver into every arc.
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set model $out_dir/${top}_${mode}_$corner.lib
    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $model
    mark_generated $model "/* Generated by flow/views.tcl: $mode mode at $corner, routed layout with the $::env(VIEWS_SPEF_SOURCE) */"

    # mean clock arrival at the registers, for the boundary file
    file mkdir $out_dir/boundary
    set figures [open $out_dir/boundary/${mode}_$corner.txt w]
    foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
      puts $figures "arrival $clock [format %.1f [mean_clock_arrival $clock]]"
    }
    close $figures

    # Block-level timing of the worst port of each interface, which the
    # model's own timing is compared with.
    file mkdir $out_dir/compare
    set report [open $out_dir/compare/${mode}_$corner.block.rpt w]
    set ports [open $out_dir/compare/${mode}_$corner.ports w]
    foreach {group pattern} {ingress in_* llr llr_* apb apb_* scan scan_*} {
      foreach direction {input output} {
        set members [get_ports -quiet -filter "direction == $direction" $pattern]
        if {[llength $members] == 0} continue
        if {$direction eq "input"} {
          set worst [find_timing_paths -from $members -path_delay max -group_path_count 1 -sort_by_slack]
        } else {
          set worst [find_timing_paths -to $members -path_delay max -group_path_count 1 -sort_by_slack]
        }
        if {[llength $worst] == 0} continue
        set point [get_property [lindex $worst 0] [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
        set port [get_full_name $point]
        puts $ports [list $group $direction $port]
        foreach side {max min} {
          puts $report "path $group $direction $port $side"
          puts $report [port_path $port $direction $side]
        }
      }
    }
    close $ports
    close $report
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef.full

    # LEF gives a block one rectangular SIZE, so the L is told by an OVERLAP
    # obstruction that covers exactly the L. The abstract's own obstructions
    # span the bounding square, notch and all, and are clipped to the L, so
    # that the top level can place and route in the northeast quarter.
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set outline {}
    foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
      lappend outline [lindex $point 0] [lindex $point 1]
    }

    # The L as horizontal bands, each a rectangle between two vertex heights
    set heights [lsort -integer -unique [lmap {x y} $outline { set y }]]
    set count [expr {[llength $outline] / 2}]
    set bands {}
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
      set middle [expr {($low + $high) / 2.0}]
      set crossings {}
      for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
        lassign [lrange $outline [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
        if {$x1 == $x2 && ($middle - $y1) * ($middle - $y2) < 0} { lappend crossings $x1 }
      }
      foreach {left right} [lsort -integer $crossings] {
        lappend bands [list $left $low $right $high]
      }
    }

    set input [open $out_dir/$top.lef.full]
    set output [open $out_dir/$top.lef w]
    puts $output "# Generated by flow/views.tcl from the routed layout"
    set clipped 0
    set in_obs 0
    while {[gets $input line] >= 0} {
      if {[string match "*generated-by:*" $line]} continue
      if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2] && $in_obs} {
        set x1 [expr {round($x1 * $units)}]
        set y1 [expr {round($y1 * $units)}]
        set x2 [expr {round($x2 * $units)}]
        set y2 [expr {round($y2 * $units)}]
        foreach band $bands {
          lassign $band left low right high
          set cx1 [expr {max($x1, $left)}]
          set cy1 [expr {max($y1, $low)}]
          set cx2 [expr {min($x2, $right)}]
          set cy2 [expr {min($y2, $high)}]
          if {$cx1 < $cx2 && $cy1 < $cy2} {
            puts $output [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value [list $cx1 $cy1 $cx2 $cy2] {
              microns $value $units
            }]]
          }
        }
        incr clipped
        continue
      }
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        puts $output $line
        puts $output "    LAYER OVERLAP ;"
        foreach band $bands {
          puts $output [format "     RECT  %s %s %s %s ;" {*}[lmap value $band { microns $value $units }]]
        }
        continue
      }
      if {[regexp {^\s*END\s*$} $line]} { set in_obs 0 }
      puts $output $line
    }
    close $input
    close $output
    file delete $out_dir/$top.lef.full
    if {$clipped == 0} {
      error "views: the abstract has no obstruction to clip to the L"
    }
    puts "views: [llength $bands] rectangles of the L, $clipped obstructions clipped to it"
  }
  constraints {
    # Port delays with their reference pins resolved on this layout, from which
    # the boundary files take the port budgets. write_sdc keeps no comments,
    # so the hand-off constraints are the source SDCs, not these.
    read_spef $::env(VIEWS_SPEF)
    set empty_sdc $out_dir/empty.sdc
    close [open $empty_sdc w]
    foreach mode $modes {
      read_sdc -mode $mode $empty_sdc
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
    file delete $empty_sdc
    set ::clock_tree_built 1
    file mkdir $out_dir/resolved
    foreach mode $modes {
      set_mode $mode
      read_sdc [mode_sdc $::env(VIEWS_SDC_DIR) $mode]
      set_propagated_clock [all_clocks]
      write_sdc -mode $mode -no_timestamp -digits 6 $out_dir/resolved/${top}_$mode.sdc
    }
  }
  default { error "views: unknown part $part" }
}
