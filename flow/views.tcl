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

# libraries of the corner
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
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
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_lef $out_dir/$top.lef
  read_verilog $out_dir/$top.v
  link_design $top

  # The models are read after the link, so that the netlist's own module is the top.
  foreach model_corner {SS TT FF} {
    read_liberty $out_dir/${top}_$model_corner.lib
  }

  foreach mode $modes {
    read_sdc -mode $mode $out_dir/${top}_$mode.sdc
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
  read_spef $out_dir/${top}_$corner.spef
  foreach mode $modes {
    set_mode $mode
    puts "views check: $mode"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
  exit
}

read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# Each view is written in a session of its own with one corner loaded, because
# with several corners every timing view takes the slow clock-to-output.
switch $part {
  model {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/${top}_$corner.spef
    read_spef $out_dir/${top}_$corner.spef

    # The model's SDC is a copy without set_driving_cell, because the model
    # would count the clock port's driver into every arc.
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef.full

    # The abstract blocks each layer over the whole bounding square, notch and
    # all, and LEF has no L-shaped SIZE. Each full-square obstruction is
    # therefore split into the two rectangles of the L, so that the top level
    # can place and route in the northeast quarter.
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set side_x [expr {double([$die xMax]) / $units}]
    set side_y [expr {double([$die yMax]) / $units}]
    set half_x [expr {$side_x / 2}]
    set half_y [expr {$side_y / 2}]
    set input [open $out_dir/$top.lef.full]
    set output [open $out_dir/$top.lef w]
    set split 0
    while {[gets $input line] >= 0} {
      if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]
          && abs($x2 - $side_x) < 1e-6 && abs($y2 - $side_y) < 1e-6} {
        puts $output "${indent}RECT  $x1 $y1 $side_x $half_y ;"
        puts $output "${indent}RECT  $x1 $half_y $half_x $side_y ;"
        incr split
      } else {
        puts $output $line
      }
    }
    close $input
    close $output
    file delete $out_dir/$top.lef.full
    if {$split == 0} {
      error "views: no full-square obstruction found to cut to the L"
    }
    puts "views: $split obstructions cut to the L ($half_x by $half_y um notch)"
  }
  constraints {
    # The port delays count from the mean clock arrival of this layout. Each
    # mode first gets a scene, then its SDC is read with the tree marked built
    # and written out with the reference pins resolved. write_sdc keeps no
    # comments, so the reasons stay in the source SDCs beside these.
    read_spef $out_dir/${top}_$corner.spef
    set empty_sdc $out_dir/empty.sdc
    close [open $empty_sdc w]
    foreach mode $modes {
      read_sdc -mode $mode $empty_sdc
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
    file delete $empty_sdc
    set ::clock_tree_built 1
    foreach mode $modes {
      set_mode $mode
      read_sdc $::env(VIEWS_SDC_DIR)/$mode.sdc
      set_propagated_clock [all_clocks]
      report_worst_slack -max -digits 1
      report_worst_slack -min -digits 1
      write_sdc -mode $mode -no_timestamp -digits 6 $out_dir/${top}_$mode.sdc
    }
  }
  default { error "views: unknown part $part" }
}
