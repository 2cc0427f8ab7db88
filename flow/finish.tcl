source [file join [file dirname [info script]] settings.tcl]
load_scenes $build_dir/10_route.odb
reread_constraints

# ASAP7 has no antenna rules, so this only shows that none are broken.
set antenna_count [check_antennas -report_file $build_dir/reports/antennas.rpt]
puts "FINISH antenna violations $antenna_count"

# fill every gap in the rows, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $build_dir/reports/finish_drc.rpt
set handle [open $build_dir/reports/finish_drc.rpt]
set route_markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "FINISH router markers $route_markers"

write_db $build_dir/11_finish.odb
write_def $build_dir/11_finish.def
