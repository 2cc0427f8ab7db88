source [file join [file dirname [info script]] settings.tcl]
load_stage $build_dir/3_swap.odb

# The platform prices clock wires at 51 ohm/um; the tree will run on M5 and above.
set_wire_rc -clock -layer M5
global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

write_db $build_dir/4_global.odb
write_def $build_dir/4_global.def
