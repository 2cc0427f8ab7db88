source [file join [file dirname [info script]] settings.tcl]
load_stage $build_dir/5_stitch.odb

# The platform prices clock wires at 51 ohm/um; the tree will run on M5 and above.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Slew, load and fanout repair also gives scan_en its buffer tree, which case analysis
# would otherwise leave unbuffered.
repair_design -case_ports
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/6_placed.odb
write_def $build_dir/6_placed.def

file mkdir $build_dir/reports
source $flow_dir/report.tcl
