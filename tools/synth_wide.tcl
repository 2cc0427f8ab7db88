# gatesyn tools/synth_wide.tcl OUT_DIR SDC RTL_FILES...
# Release 1.5: the 1.2 script with the 256x256 bank view in place of the 256x128
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set_thread_count 8

# slow corner, LVT first for flops and clock cells, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x64.lib

# Every flop must have an SDFH twin for the scan swap after the floorplan, so the
# Q-output and falling-edge flops, latches and the async-set flop are barred here.
# Instances that the wrappers place by hand stay whatever this list says.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

read_rtl -top summer_llr {*}$rtl_files
link_design summer_llr
read_sdc -read_dir /opt/signoff $sdc_file

# always-enabled lane gates are dropped unless held
set icgs [get_cells -quiet -hierarchical *u_icg]
if {[llength $icgs]} { set_dont_touch $icgs }

# Enables shared by 16 register bits or more become clock gates, whose test
# enable the layout joins to the flops' scan enable. Registers behind the RTL's
# lane gates get none, since a second gate in series made their clock the latest.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -except {gen_lane*}

synthesize -effort medium
write_hints $out_dir/hints
write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area >> $out_dir/synth_cells.rpt
report_checks -path_count 10 > $out_dir/synth_timing.rpt
report_worst_slack -max >> $out_dir/synth_timing.rpt
report_tns -max >> $out_dir/synth_timing.rpt
