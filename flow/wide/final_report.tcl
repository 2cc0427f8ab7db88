# Placement report's figures on the final layout: timing in func at SS, cell mix,
# power and the static IR estimate, on extracted wires (make wide-final-report)
source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
load_stage $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The report counts every placed cell, so the fill comes out in this session; the
# database on disk keeps it.
remove_fillers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# flow/report.tcl writes into build_dir, so it gets a folder of its own here
set build_dir $build_dir/final_report
file mkdir $build_dir/reports
source $flow_dir/report.tcl
file rename -force $build_dir/reports/placed.rpt $build_dir/reports/final.rpt
