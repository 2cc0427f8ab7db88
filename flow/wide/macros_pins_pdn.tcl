source [file join [file dirname [info script]] .. settings.tcl]
load_stage $build_dir/1_floorplan.odb

source $flow_dir/wide/macros.tcl
source $flow_dir/pins.tcl
flow_hook after_pins
source $flow_dir/pdn.tcl

write_db $build_dir/2_macros.odb
write_def $build_dir/2_macros.def
