# Release 1.2: the 1.1 function laid out afresh. Sourced after flow/settings.tcl
# when FLOW_VARIANT names it.

# clock tree
# Every clock gate takes SLVT, since each sits on the insertion path of its
# registers and the inferred ones add a level to the tree.
set clock_gate_cell ICGx1_ASAP7_75t_SL
# Bank SRAM clock buffers go to their lane gate's output (flow/r12/sram_gates.tcl).
set bank_buffer_cell BUFx24_ASAP7_75t_SL

# timing repair
# Repair on global routes pads no hold, since the routed stage repairs on
# extracted wires, which sign-off's hold agrees with.
set route_hold_margin 0
# Input ports get their hold delay once, on the buffered port net ahead of the
# fanout, before the repair pads what is left endpoint by endpoint.
set port_hold_cell HB4xp67_ASAP7_75t_R
set port_hold_setup_keep 60
set port_hold_most 10
set port_hold_ports {in_* apb_* llr_* scan_in*}

# The platform bars every *xp* cell. The hold cells HB1 to HB4 are freed for the
# hold repair alone, the last repair of each stage, since one of them gives the
# delay of two or three buffers. Freed earlier, they became the port buffers.
proc hook_hold_cells {} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
}

# scan reorder: width of the arrival steps in which chains visit the leaves
set leaf_step 8

# spare cells
set spare_masters {
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R AO22x1_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_grid 7
set spare_control {
  u_core_regs.* 2
  u_tracker.* 3
  u_scheduler.* 2
  u_mapper_ctrl.* 2
  u_apb_bridge.* 2
  u_ingress.* 2
}

proc hook_after_swap {} { uplevel #0 {source $flow_dir/r12/gates.tcl} }
proc hook_after_stitch {} { uplevel #0 {source $flow_dir/r12/spares.tcl} }
proc hook_before_hold_repair {} { uplevel #0 {source $flow_dir/r12/port_hold.tcl} }
proc hook_leaf_order {} { uplevel #0 {source $flow_dir/r12/leaf_order.tcl} }
proc hook_macro_clocks {} { uplevel #0 {source $flow_dir/r12/sram_gates.tcl} }
proc hook_after_pins {} { uplevel #0 {source $flow_dir/r12/pins.tcl} }
