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

# Registers that miss hold into an SRAM by less than the buffer's delay at FF
# can take their clock through one more buffer (flow/r12/sram_launch.tcl). It is
# off: with BUFx4_ASAP7_75t_L, 12 ps and 80 ps it saved 32 SRAM hold cells and
# cost 72 on shift hops (run r12-second).
set sram_launch_cell {}
set sram_launch_delay 12
set sram_launch_setup_keep 80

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
proc hook_before_hold_repair {} {
  uplevel #0 {source $flow_dir/r12/port_hold.tcl}
  uplevel #0 {source $flow_dir/r12/sram_launch.tcl}
}
proc hook_leaf_order {} { uplevel #0 {source $flow_dir/r12/leaf_order.tcl} }
proc hook_macro_clocks {} { uplevel #0 {source $flow_dir/r12/sram_gates.tcl} }
proc hook_after_pins {} { uplevel #0 {source $flow_dir/r12/pins.tcl} }

# Port budgets of each mode from that mode's registers
# With every mode loaded, the sign-off's at_mean_arrival ranks the registers of
# all scenes, so a register that a clock reaches only in another mode can become
# the reference. In capture, scan_clk's port delays then counted from a core
# register that only shift clocks, whose capture arrival is zero, and the APB
# inputs took 165 ps of hold delay at FF that sign-off does not ask for. The
# stages therefore read copies of the mode files in which the reference comes
# from the scenes of the mode being read.
proc mode_sdc {sdc_dir mode} {
  global build_dir
  set copy_dir $build_dir/mode_sdc
  file mkdir $copy_dir
  foreach file [glob $sdc_dir/*.sdc $sdc_dir/*.tcl] {
    set input [open $file]
    set text [read $input]
    close $input
    set output [open $copy_dir/[file tail $file] w]
    puts -nonewline $output [string map {at_mean_arrival mode_mean_arrival} $text]
    close $output
  }
  set ::sdc_mode $mode
  return $copy_dir/$mode.sdc
}

# '-clock CLOCK -reference_pin PIN' for the register nearest the clock's mean
# arrival in every scene of the mode being read; '-clock CLOCK' before the tree
proc mode_mean_arrival {clock} {
  set latencies {}
  set means {}
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    if {![string match ${::sdc_mode}_* $scene]} { continue }
    dict set latencies $scene $pins
    dict set means $scene [::clock_arrival::mean $pins]
  }
  if {![dict size $means]} { return [list -clock $clock] }
  set scenes [dict keys $means]
  set ranked {}
  dict for {pin time} [dict get $latencies [lindex $scenes 0]] {
    set gap 0.0
    foreach scene $scenes {
      if {![dict exists $latencies $scene $pin]} { set gap 1e9; break }
      set gap [expr {max($gap, abs([dict get $latencies $scene $pin] - [dict get $means $scene]))}]
    }
    lappend ranked [list $gap [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin
  return [list -clock $clock -reference_pin $pin]
}
