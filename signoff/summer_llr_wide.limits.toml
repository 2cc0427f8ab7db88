# Summer-LLR wide-bank derivative, signed off flat: the 1.125 GHz part with its
# accumulator in four 256x256 SRAMs in place of eight 256x128 ones. Clocks, port
# budgets, throughput and outline are the 1.125 GHz part's, so that it takes the
# same place at the top level.
kind = "block"
kit = "asap7"
cells = 96000                    # twice the estimated 48,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0                # static drop on each rail

[routing]
top_layer = "M7"                 # signals route on M1 to M7

[power]
macro_mw.fakeram7_256x256 = 4.0  # each wide accumulator bank at full rate: twice the 256x128 bank's 2.0 mW for twice the bits an access
macro_mw.fakeram_256x64 = 0.5    # the LLR table memory at full rate

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.888889             # 1.125 GHz
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = ["ch_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.25                 # 800 MHz
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "capture"]
period_ns = 4.0                  # 250 MHz
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0                 # 100 MHz
uncertainty_ns = [0.008, 0.3]

# Port budgets, against the mean clock arrival at the port registers.
[[timing.port]]
name = ["in_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.56]           # ingress, against ch_clk
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["llr_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.355]          # LLR bus, against core_clk
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.0]            # APB, against pclk (scan_clk in capture)
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]            # scan ports, against scan_clk
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput, from FIGURE lines of the bench.
[[goal]]
figure = "bench_ingress_stall_cycles"   # workload run: full-rate ingress, three reads a codeword
max = 0

[[goal]]
figure = "bench_ingress_permille"       # workload run: beats accepted per 1,000 ch_clk cycles
min = 1000

[[goal]]
figure = "bench_peak_cycles_per_kbeat"  # core cycles per 1,000 beats without bank conflicts
max = 1200

[[goal]]
figure = "bench_map_cycles"             # one codeword mapped out, decoder always ready
max = 256

# Outline of the 1.125 GHz part: the L's bounding square that 52% starting utilization gives (221.4 um a side).
[[goal]]
figure = "die_area_um2"
max = 49100
