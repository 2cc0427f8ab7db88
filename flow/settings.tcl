# Paths and settings shared by every stage of the layout flow

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set netlist $::env(FLOW_NETLIST)

# eight threads unless FLOW_THREADS says otherwise, so runs side by side stay repeatable
set flow_threads 8
if {[info exists ::env(FLOW_THREADS)]} { set flow_threads $::env(FLOW_THREADS) }
set_thread_count $flow_threads

# views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_256x64.lef]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
# The macros have one typical view, which serves both corners. The kit has two
# SIMPLE_RVT_FF files, and the later one lacks some XOR and XNOR arcs, so the one
# released with the other libraries is read.
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
    lappend fast_libs {*}[lsearch -all -inline -not $files *_250407.*]
  }
}

# cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  DFFLQN*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDFL*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# floorplan
set target_utilization 0.52
set core_margin 2.16
set row_height 0.27
set site_width 0.054
# Bounding square of the L in um, from the first synthesis of the full design: 6,265 um2
# of cells (flops at their scan twins' area) and 11,938 um2 of macros need 35,005 um2 of
# core at 52%, which the L gives at a side of 221.5 um, rounded to 221.40 (205 steps of
# 1.08 um). An empty value derives the side afresh from the netlist.
set die_side 221.40

# macros
set bank_master fakeram_256x128
set table_master fakeram_256x64
set macro_halo 1.08
set pin_channel 10.8
set pair_gap 2.16
set table_offset 8.64
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.62
set llr_control_cells u_mapper_ctrl.u_output.*
set llr_control_box 14.0

# pins
set pin_layer_h M4
set pin_layer_v M5
# The router treats the notch as a wide obstruction (0.072 um spacing), so a notch pin stops two track
# pitches short of the notch edge instead of touching it.
set notch_pin_depth 0.084
set notch_pin_setback 0.096

# power grid
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set strap_width_mesh 1.6
set strap_pitch_mesh 5.4
set strap_offset_mesh 2.0
# The drop estimate counts against the 0.7 V typical supply, as sign-off does.
set supply_voltage 0.70
set macro_power {fakeram_256x128 0.002 fakeram_256x64 0.0005}
set ir_activity 0.2

# scan
set scan_exclude {u_occ_a.* u_occ_b.* u_occ_ctrl.*}
set scan_domains {
  core_clk u_occ_a.* 0 12
  ch_clk u_occ_b.* 12 2
  pclk u_pclk_mux.* 14 1
}
set scan_band 10.8
set sync_first_stage *.stage1_q*

# clock tree: SLVT root and trunk, LVT leaves
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_trunk_buffer BUFx12_ASAP7_75t_SL
set clock_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_port_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffer BUFx12_ASAP7_75t_L
set occ_gate_cell ICGx2_ASAP7_75t_SL
set clock_max_skew 40
set clock_wire_layer M5

# timing repair, margins in ps
set modes {func shift capture}
set port_buffer BUFx4_ASAP7_75t_L
set setup_margin 5
set hold_margin 10
# hold margin of the repair on global routes; the routed stage repairs to hold_margin
set route_hold_margin $hold_margin

# routing
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Each stage after the floorplan starts from the database of the one before.
proc load_stage {odb} {
  global slow_libs sdc_file platform_dir dont_use_cells
  foreach lib $slow_libs { read_liberty $lib }
  read_db $odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# From the clock tree on, every mode is timed at the slow and the fast corner, so that
# repair sees shift-mode hold and capture-mode setup as well as mission mode.
proc load_scenes {odb} {
  global slow_libs fast_libs sdc_file platform_dir dont_use_cells modes lib_dir
  foreach lib $slow_libs { read_liberty $lib }
  foreach lib $fast_libs { read_liberty $lib }
  read_db $odb
  set sdc_dir [file dirname $sdc_file]
  foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
  }
  set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
  }
  set_mode [lindex $modes 0]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Sources every mode's constraints again once the tree is built, so that port delays
# count from the mean clock arrival of this layout.
proc reread_constraints {} {
  global sdc_file modes
  set ::clock_tree_built 1
  set sdc_dir [file dirname $sdc_file]
  foreach mode $modes {
    set_mode $mode
    read_sdc [mode_sdc $sdc_dir $mode]
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

# The constraints file of one mode, as the stages and the views read it once the tree is built
proc mode_sdc {sdc_dir mode} {
  return $sdc_dir/$mode.sdc
}

# A flow variant (release 1.2: flow/r12/settings.tcl) sets its own values after these
# and defines hook_NAME procedures, which the stages call at fixed points.
proc flow_hook {name} {
  if {[llength [info procs ::hook_$name]]} { ::hook_$name }
}
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $::env(FLOW_VARIANT)
}
