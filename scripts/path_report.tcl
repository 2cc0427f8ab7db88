# Setup paths of a layout stage for the path classes of a measurement record
# (scripts/path_classes.py): the worst path to each of the PATH_COUNT worst
# endpoints in each mode at SS, with every input pin, so that wire and cell
# delay can be told apart, on wires estimated from placement. Placement stages are
# timed with ideal clocks, as the stage times them; stages from the tree on with
# propagated clocks.
#   FLOW_BUILD, FLOW_SDC, FLOW_NETLIST (unused), FLOW_VARIANT as for a stage;
#   PATH_STAGE (database), PATH_REPORT (output), PATH_COUNT (default 400)
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage $::env(PATH_STAGE)
set report $::env(PATH_REPORT)
set count 400
if {[info exists ::env(PATH_COUNT)]} { set count $::env(PATH_COUNT) }

load_scenes $stage
# stages from the tree on: every mode's constraints again, with propagated clocks
set tree_built [regexp {^([7-9]|1[0-9])_|^final} [file tail $stage]]
if {$tree_built} { reread_constraints }
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set out [open $report w]
foreach mode $modes {
  set_mode $mode
  puts $out "MODE $mode"
  report_checks -path_delay max -scenes ${mode}_slow -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack -fields {input_pin fanout} -digits 1 > $report.$mode
  set part [open $report.$mode]
  puts -nonewline $out [read $part]
  close $part
  file delete $report.$mode
}
close $out
