# At-speed capture
source [file join [file dirname [info script]] clocks.tcl]

# Test mode switches both OCCs to their test legs and the pclk mux to scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Capture runs with scan_en low, so the OCCs pass only their PLL pulses and every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Ingress (ch_clk)
set outside [at_mean_arrival ch_clk]
set_input_delay {*}$outside -max 560 [get_ports -filter "direction == input" in_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" in_*]
set_output_delay {*}$outside -max 560 [get_ports -filter "direction == output" in_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" in_*]

# LLR output (core_clk)
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 355 [get_ports -filter "direction == input" llr_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" llr_*]
set_output_delay {*}$outside -max 355 [get_ports -filter "direction == output" llr_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" llr_*]

# APB and scan ports (scan_clk, which clocks the pclk domain in capture)
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$outside -max 2000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# A capture cycle loads no scan input, since scan_en is low. The bound is the 5 ns tester budget plus one core period.
set_max_delay -ignore_clock_latency 5888.889 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
# The tester strobes scan_out only while shifting, and a capture pulse leaves the chain ends to be shifted out.
set_false_path -to [get_ports scan_out*]

# Resets
# Test mode bypasses the reset synchronizers, and the tester moves a reset only between scan_clk edges.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {core_rst_n ch_rst_n pclk_rst_n}]
# Reset edges have no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n ch_rst_n pclk_rst_n}]

# Crossings
# Ingress FIFO pointers, words and reset-done flag, each way between ch_clk and core_clk. Bounded to the core period.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks core_clk] -to [get_clocks ch_clk]
# APB bridge each way, core reset state, DONE and ERROR with the pclk domain on scan_clk, and the OCC A control bits.
# Bounded to the core period.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks core_clk] -to [get_clocks scan_clk]
# OCC B control bits, loaded in shift and still in capture. Bounded to the ch_clk period.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks scan_clk] -to [get_clocks ch_clk]
# Asynchronous clocks keep no hold relation, so hold is not checked across them.
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ch_clk]
