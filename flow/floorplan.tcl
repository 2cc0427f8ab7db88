source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design summer_llr
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Die size from the netlist. Utilization counts from the start of placement, so each
# flop that the scan swap will replace is counted at its SDFH twin's area.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {!$excluded} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

# The core is the bounding square less its northeast quarter, so with die side D and
# margin m its area is (D - 2m)^2 - (D/2)^2. D is rounded to 4 rows so that the
# notch corner lands on the row and site grid.
if {$die_side eq ""} {
  set m $core_margin
  set a 0.75
  set b [expr {-4.0 * $m}]
  set c [expr {4.0 * $m * $m - $core_area}]
  set side [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set step [expr {4 * $row_height}]
  set die_side [expr {round($side / $step) * $step}]
}
set D $die_side
set H [expr {$D / 2.0}]
set m $core_margin
puts [format "FLOOR cells %.1f um2, macros %.1f um2, core needed %.1f um2, die side %.3f um" \
  $cell_area $macro_area $core_area $D]

# L-shaped die and core, the notch in the northeast
set die_polygon [list 0 0 $D 0 $D $H $H $H $H $D 0 $D]
set core_polygon [list $m $m [expr {$D - $m}] $m [expr {$D - $m}] [expr {$H - $m}] \
  [expr {$H - $m}] [expr {$H - $m}] [expr {$H - $m}] [expr {$D - $m}] $m [expr {$D - $m}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_poly_area [expr {($D - 2 * $m) * ($D - 2 * $m) - $H * $H}]
puts [format "FLOOR core area %.1f um2, utilization %.3f" $core_poly_area \
  [expr {($cell_area + $macro_area) / $core_poly_area}]]

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
