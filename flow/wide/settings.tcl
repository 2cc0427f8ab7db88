# Release 1.5, the wide-bank derivative: the settings of the 1.2 variant with four
# 256x256 banks. Sourced after flow/settings.tcl when FLOW_VARIANT names it.
source [file join [file dirname [file normalize [info script]]] .. r12 settings.tcl]

# views
set bank_master fakeram7_256x256
set macro_lefs [list $platform_dir/lef/$bank_master.lef $platform_dir/lef/$table_master.lef]
set macro_libs [list $lib_dir/$bank_master.lib $lib_dir/$table_master.lib]
set slow_libs [concat [lsearch -all -inline -not $slow_libs $lib_dir/fakeram_*] $macro_libs]

# macros
# One pair a leg, so a leg is two banks and one channel wide. The channel is twice
# 1.0's, since a wide bank has twice the pins on the same edge.
set bank_count 4
set pin_channel 21.6
set lane_gate_cell ICGx2_ASAP7_75t_SL
# banks and the table, for the flow checks
set macro_count 5

# power grid: the derivative's full-rate power of a wide bank and of the table (W)
set macro_power [list $bank_master 0.004 $table_master 0.0005]

# The hold repair of 1.4 (runs/r14-trials.rst), without the 1.25 GHz grade's
# other settings. Repair on global routes repairs real misses only, since at a
# margin of 0 it also pads every endpoint that meets hold narrowly.
set route_hold_margin -0.1

# Hold repair takes HB2 to HB4, not HB1, which the routed stage often had to
# follow with a second cell.
proc hook_hold_cells {} {
  unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
}

# Port buffers of the in_ and apb_ inputs become HB4 delay cells where they drive at
# most two pins and the port keeps 150 ps of setup slack at SS (flow/r14/port_buffers.tcl).
set port_delay_cell HB4xp67_ASAP7_75t_R
set port_delay_ports {in_* apb_*}
set port_delay_most_loads 2
set port_delay_setup_keep 150
proc hook_before_hold_repair {} {
  uplevel #0 {source $flow_dir/r14/port_buffers.tcl}
  uplevel #0 {source $flow_dir/r12/port_hold.tcl}
  uplevel #0 {source $flow_dir/r12/sram_launch.tcl}
}

# hooks of the derivative
proc hook_after_swap {} {
  uplevel #0 {source $flow_dir/r12/gates.tcl}
  uplevel #0 {source $flow_dir/wide/lane_gates.tcl}
}
proc hook_after_stitch {} { uplevel #0 {source $flow_dir/wide/spares.tcl} }
proc hook_leaf_order {} { uplevel #0 {source $flow_dir/wide/leaf_order.tcl} }

# From the clock tree on, every mode at both corners, with the wide bank's view
proc load_scenes {odb} {
  global slow_libs fast_libs sdc_file platform_dir dont_use_cells modes macro_libs
  foreach lib $slow_libs { read_liberty $lib }
  foreach lib $fast_libs { read_liberty $lib }
  read_db $odb
  set sdc_dir [file dirname $sdc_file]
  foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
  }
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
  }
  set_mode [lindex $modes 0]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}
