# Release 1.5, the wide-bank derivative: the constraints of 1.2 (r12/sdc), with the
# typical-only derate on the four 256x256 banks in place of the eight 256x128.
# Clocks, margins and port electricals shared by every mode (ps, fF)

create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name ch_clk -period 1250 [get_ports ch_clk]
create_clock -name pclk -period 4000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 26.667 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks ch_clk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
