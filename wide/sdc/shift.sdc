# Scan shift
source [file join [file dirname [info script]] clocks.tcl]

# Test mode switches both OCCs to their test legs and the pclk mux to scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift runs with the PLL pulse gates shut, so every register sees only scan_clk. scan_en stays a timed port.
set_case_analysis 0 [get_pins u_occ_a.u_pll_gate.u_icg/ENA]
set_case_analysis 0 [get_pins u_occ_b.u_pll_gate.u_icg/ENA]

source /opt/signoff/sdc.tcl

# Scan ports (scan_clk)
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
set inputs [get_ports -filter "direction == input" {in_* llr_* apb_*}]
set outputs [get_ports -filter "direction == output" {in_* llr_* apb_*}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
# Shift loads every register from its scan input, so the tester holds the functional inputs and reads no functional output.
set_false_path -from $inputs
set_false_path -to $outputs

# Resets
# Test mode bypasses the reset synchronizers, and the tester moves a reset only between scan_clk edges.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {core_rst_n ch_rst_n pclk_rst_n}]
# Reset edges have no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n ch_rst_n pclk_rst_n}]

# Crossings
# OCC control bits into the pulse counters, which stay idle in shift. Bounded to the PLL period.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks scan_clk] -to [get_clocks ch_clk]
# scan_en reaches each OCC's synchronizer. The bound is the 5 ns tester budget plus one PLL period.
set_max_delay -ignore_clock_latency 5888.889 -from [get_ports scan_en] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 6250 -from [get_ports scan_en] -to [get_clocks ch_clk]
# Asynchronous clocks keep no hold relation, so hold is not checked across them.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ch_clk]

# Functional inputs behind the OCCs
# Hold is not checked into the functional input of a scan flop clocked through
# either OCC. Those flops see scan_clk only through the OCC's scan leg, whose gate
# opens only while scan_en and test_mode are high, and then every one of them takes
# its scan input. No shift edge ever takes their D input, which the OCC simulation
# asserts. Setup stays timed, and so do scan_en into the scan enables and the
# scan-leg gates, the scan inputs, and the pclk-domain flops, which take their D
# input at every scan_clk edge while scan_en is low.
set drivers [get_pins {u_occ_a.u_clock_or/Y u_occ_b.u_clock_or/Y}]
set functional {}
while {[llength $drivers]} {
  set next {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $drivers] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set input [get_property $pin lib_pin_name]
    if {[string match SDFH* $master] && $input eq "CLK"} {
      lappend functional {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    } elseif {([string match ICG* $master] && $input eq "CLK") || ([regexp {^(BUF|INV)} $master] && $input eq "A")} {
      lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  set drivers $next
}
if {[llength $functional]} {
  set_false_path -hold -to $functional
} elseif {[llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]]} {
  error "shift.sdc: no scan flop found behind the OCCs"
}
