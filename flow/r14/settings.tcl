# Release 1.4, the 1.25 GHz grade: the settings of the 1.2 variant, with what the
# grade changes. Sourced after flow/settings.tcl when FLOW_VARIANT names it.
source [file join [file dirname [file normalize [info script]]] .. r12 settings.tcl]

# The banks' and the table's full-rate power at 1.25 GHz, as the grade's limits
# give it, for the IR estimates of the stages (W).
set macro_power {fakeram_256x128 0.00223 fakeram_256x64 0.00056}

# The repair on global routes repairs real hold misses only. At a margin of 0 it
# also pads every endpoint that meets hold narrowly, "for coupling and variation"
# (219 endpoints, 170 hold cells in the first 1.4 layout, against 56 in 1.2's);
# a margin just under 0 leaves that padding out. The routed stage then repairs
# hold to hold_margin on extracted wires, as in 1.2.
set route_hold_margin -0.1

# Hold repair takes HB2 to HB4 (about 18, 26 and 34 ps at FF) and not HB1 (12 ps).
# In the first 1.4 layout, 650 of the 1,086 hold cells were HB1, and 59 endpoints
# took two of them, mostly one from the stage after the tree and one more from the
# routed stage, where the extracted wires asked a few ps more. A cell of the next
# size gives that in one. The check counts cells, and the area is small either way.
proc hook_hold_cells {} {
  unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
}

# Port buffers of the in_ and apb_ inputs become HB4 delay cells where they drive at
# most two pins and the port keeps at least 150 ps of setup slack at SS, which the
# slower cell's 50 to 60 ps and the chain's kept 60 ps leave (flow/r14/port_buffers.tcl).
set port_delay_cell HB4xp67_ASAP7_75t_R
set port_delay_ports {in_* apb_*}
set port_delay_most_loads 2
set port_delay_setup_keep 150
proc hook_before_hold_repair {} {
  uplevel #0 {source $flow_dir/r14/port_buffers.tcl}
  uplevel #0 {source $flow_dir/r12/port_hold.tcl}
  uplevel #0 {source $flow_dir/r12/sram_launch.tcl}
}

# Bank SRAM clock buffers go to their lane gate's output, as in 1.2, and then
# onto a ground strap inside their row (flow/r14/sram_buffers.tcl).
proc hook_macro_clocks {} {
  uplevel #0 {source $flow_dir/r12/sram_gates.tcl}
  uplevel #0 {source $flow_dir/r14/sram_buffers.tcl}
}
