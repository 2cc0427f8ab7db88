# Paths and settings shared by every stage of the layout flow

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set netlist $::env(FLOW_NETLIST)

set_thread_count 8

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

# pins
set pin_layer_h M4
set pin_layer_v M5
set notch_pin_length 0.096

# power grid
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set supply_voltage 0.63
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

# Each stage after the floorplan starts from the database of the one before.
proc load_stage {odb} {
  global slow_libs sdc_file platform_dir dont_use_cells
  foreach lib $slow_libs { read_liberty $lib }
  read_db $odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}
