# Mission mode
source [file join [file dirname [info script]] clocks.tcl]

# Mission mode is entered with test_mode tied low, so each OCC passes its PLL clock and the pclk mux takes pclk.
set_case_analysis 0 [get_ports test_mode]
# The top level holds scan_en low outside test, so scan gates stay closed and lane gates follow their enables.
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

# APB (pclk)
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 2000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$outside -max 2000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" apb_*]

# Scan inputs (scan_clk)
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
# Mission mode loads no scan input, since scan_en is low. The bound is the 5 ns tester budget plus one core period.
set_max_delay -ignore_clock_latency 5888.889 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# Resets
# Each reset is asynchronous. Its synchronizers and the hold-low port registers need the edge within a core_clk period.
set_max_delay -ignore_clock_latency 888.889 -from [get_ports {core_rst_n ch_rst_n pclk_rst_n}]
# Reset edges come at any time, so there is no hold relation to keep.
set_false_path -hold -from [get_ports {core_rst_n ch_rst_n pclk_rst_n}]

# Crossings
# Ingress FIFO pointers, words and reset-done flag, each way between ch_clk and core_clk. Bounded to the core period.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks core_clk] -to [get_clocks ch_clk]
# APB bridge handshake and held words, core reset state, DONE and ERROR into pclk. Bounded to the core period.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks core_clk] -to [get_clocks pclk]
# OCC control bits into the pulse counters, which test_mode holds idle. Bounded to the PLL period.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks scan_clk] -to [get_clocks ch_clk]
# Asynchronous clocks keep no hold relation, so hold is not checked across them.
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ch_clk]
