# Summer-LLR release 1.5, the wide-bank derivative: exactly the 1.3 function with
# the accumulator in four 256x256 SRAMs (the patched sources of wide/design.json),
# laid out by the 1.2 variant of the flow, against the derivative's locked limits.
include = "signoff/summer_llr_wide.limits.toml"
design = "wide/design.json"

# A run on another layout of 1.5: signoff run ... -D layout=PATH
[vars]
netlist = "build/wide/synth.v"
layout = "build/wide/final.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/wide/final.gds"

# The derivative takes the place of the 1.125 GHz part at the top level: ports,
# pins, their order and the outline of 1.3
[frozen]
start = "build/r13/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["wide/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["wide/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["wide/sdc/capture.sdc"]

# The committed 1.0 views, which 1.5 must leave unchanged, against those rebuilt
# from the 1.5 layout (make wide-views-abstract)
[[rebuilt]]
committed = "views/summer_llr.lef"
built = "build/wide/views/summer_llr.lef"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/wide/views/pin_order.rst"

# Macros, simulated with our overwrite models in place of the kit's. The wide
# bank's model comes with the derivative's bench patch, in its patched copy.
[[macro]]
name = "fakeram7_256x256"
model = ["build/wide/src/tb/models/fakeram7_256x256.v"]

# The 1.3 start layout of [frozen] holds the 256x128 banks, whose LEF sign-off
# needs to read it; the derivative places none of them.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops to scan flops and stitches chains 0 to 14 after placement, so the scan ports are rewired there"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB byte-address bits 1 and 0 are ignored, since every register is a 32-bit word"

# Crossings in test modes
# The OCCs' scan_en synchronizers have no entry. The crossing search holds scan_en at 0, as [[inserted]] says, and
# finds no crossing there once the chains are stitched, so an entry would match nothing.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ch_rst_n", "pclk_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers and the tester changes a reset only while the clocks are stopped"

[[crossing]]
scheme = "static"
from = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["shift"]
reason = "every register takes its scan input while shifting, so the tester holds the functional inputs still"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "the tester strobes scan_out only while shifting, and the chain ends are shifted out after the capture pulses"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "capture"]
reason = "scan_en is low in mission mode and capture, so no register loads its scan input"

# Static inputs
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is a strap, fixed for the whole of mission mode or of a test session"

[[crossing]]
scheme = "static"
from = ["u_occ_ctrl.control"]
reason = "the OCC control bits are loaded in shift and stand still from before scan_en falls until after the capture pulses"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ch_rst_n", "pclk_rst_n"]
to = ["u_ingress.u_ready_reg.u_flop", "u_mapper_ctrl.u_valid_reg.u_flop", "u_apb_regs.u_pready_reg.u_flop"]
modes = ["func"]
reason = "the raw reset sets the transfer output low at once, and its release lands while the synchronized reset still holds the flop's input at the set value"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ch_rst_n", "pclk_rst_n"]
modes = ["func"]
reason = "each reset is synchronized in assertion and release into every clock that it reaches"

# Ingress FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.read_gray"]
reason = "Gray-coded pointers of the ingress FIFO, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_side_done_q"]
reason = "the core side's reset-done level, which in_ready waits for"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
reason = "a FIFO word is written a ch_clk cycle before the write pointer moves past it, and read only behind the synchronized write pointer"

# APB bridge and status
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_level", "u_apb_bridge.ack_level"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata", "u_apb_bridge.core_rdata_hold", "u_apb_bridge.core_error_hold"]
reason = "held words stand still for the whole handshake and are copied only on the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.stage3_q"]
reason = "the core's synchronized reset, seen in pclk so that core accesses end with an error while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_tracker.done", "u_core_regs.core_error"]
reason = "DONE and ERROR levels into pclk for apb_irq, each bit on its own, since only the settled value matters"

[power]
# Power and drop are taken at the typical corner, so the drop limits count against its 0.7 V supply.
workload = "test=workload"
# Assumed bump array of the top level over the M9 mesh: rows 54 um apart, VDD and VSS bumps alternating
# 27 um apart along each row, 16 um pads, centred on the bounding square and kept off the notch, which leaves
# 12 bumps a rail inside the L. Each point is a crossing of the rail's M8 and M9 straps under a pad, 9 a bump.
# Generated by scripts/power_sources.py from the grid settings in flow/settings.tcl.
sources.VDD = [["M9", 12.26, 23.06], ["M9", 12.26, 28.46], ["M9", 12.26, 33.86], ["M9", 17.66, 23.06], ["M9", 17.66, 28.46], ["M9", 17.66, 33.86], ["M9", 23.06, 23.06], ["M9", 23.06, 28.46], ["M9", 23.06, 33.86], ["M9", 12.26, 77.06], ["M9", 12.26, 82.46], ["M9", 12.26, 87.86], ["M9", 17.66, 77.06], ["M9", 17.66, 82.46], ["M9", 17.66, 87.86], ["M9", 23.06, 77.06], ["M9", 23.06, 82.46], ["M9", 23.06, 87.86], ["M9", 12.26, 131.06], ["M9", 12.26, 136.46], ["M9", 12.26, 141.86], ["M9", 17.66, 131.06], ["M9", 17.66, 136.46], ["M9", 17.66, 141.86], ["M9", 23.06, 131.06], ["M9", 23.06, 136.46], ["M9", 23.06, 141.86], ["M9", 12.26, 185.06], ["M9", 12.26, 190.46], ["M9", 12.26, 195.86], ["M9", 17.66, 185.06], ["M9", 17.66, 190.46], ["M9", 17.66, 195.86], ["M9", 23.06, 185.06], ["M9", 23.06, 190.46], ["M9", 23.06, 195.86], ["M9", 66.26, 23.06], ["M9", 66.26, 28.46], ["M9", 66.26, 33.86], ["M9", 71.66, 23.06], ["M9", 71.66, 28.46], ["M9", 71.66, 33.86], ["M9", 77.06, 23.06], ["M9", 77.06, 28.46], ["M9", 77.06, 33.86], ["M9", 66.26, 77.06], ["M9", 66.26, 82.46], ["M9", 66.26, 87.86], ["M9", 71.66, 77.06], ["M9", 71.66, 82.46], ["M9", 71.66, 87.86], ["M9", 77.06, 77.06], ["M9", 77.06, 82.46], ["M9", 77.06, 87.86], ["M9", 66.26, 131.06], ["M9", 66.26, 136.46], ["M9", 66.26, 141.86], ["M9", 71.66, 131.06], ["M9", 71.66, 136.46], ["M9", 71.66, 141.86], ["M9", 77.06, 131.06], ["M9", 77.06, 136.46], ["M9", 77.06, 141.86], ["M9", 66.26, 185.06], ["M9", 66.26, 190.46], ["M9", 66.26, 195.86], ["M9", 71.66, 185.06], ["M9", 71.66, 190.46], ["M9", 71.66, 195.86], ["M9", 77.06, 185.06], ["M9", 77.06, 190.46], ["M9", 77.06, 195.86], ["M9", 120.26, 23.06], ["M9", 120.26, 28.46], ["M9", 120.26, 33.86], ["M9", 125.66, 23.06], ["M9", 125.66, 28.46], ["M9", 125.66, 33.86], ["M9", 131.06, 23.06], ["M9", 131.06, 28.46], ["M9", 131.06, 33.86], ["M9", 120.26, 77.06], ["M9", 120.26, 82.46], ["M9", 120.26, 87.86], ["M9", 125.66, 77.06], ["M9", 125.66, 82.46], ["M9", 125.66, 87.86], ["M9", 131.06, 77.06], ["M9", 131.06, 82.46], ["M9", 131.06, 87.86], ["M9", 174.26, 23.06], ["M9", 174.26, 28.46], ["M9", 174.26, 33.86], ["M9", 179.66, 23.06], ["M9", 179.66, 28.46], ["M9", 179.66, 33.86], ["M9", 185.06, 23.06], ["M9", 185.06, 28.46], ["M9", 185.06, 33.86], ["M9", 174.26, 77.06], ["M9", 174.26, 82.46], ["M9", 174.26, 87.86], ["M9", 179.66, 77.06], ["M9", 179.66, 82.46], ["M9", 179.66, 87.86], ["M9", 185.06, 77.06], ["M9", 185.06, 82.46], ["M9", 185.06, 87.86]]
sources.VSS = [["M9", 36.56, 25.76], ["M9", 36.56, 31.16], ["M9", 36.56, 36.56], ["M9", 41.96, 25.76], ["M9", 41.96, 31.16], ["M9", 41.96, 36.56], ["M9", 47.36, 25.76], ["M9", 47.36, 31.16], ["M9", 47.36, 36.56], ["M9", 36.56, 79.76], ["M9", 36.56, 85.16], ["M9", 36.56, 90.56], ["M9", 41.96, 79.76], ["M9", 41.96, 85.16], ["M9", 41.96, 90.56], ["M9", 47.36, 79.76], ["M9", 47.36, 85.16], ["M9", 47.36, 90.56], ["M9", 36.56, 133.76], ["M9", 36.56, 139.16], ["M9", 36.56, 144.56], ["M9", 41.96, 133.76], ["M9", 41.96, 139.16], ["M9", 41.96, 144.56], ["M9", 47.36, 133.76], ["M9", 47.36, 139.16], ["M9", 47.36, 144.56], ["M9", 36.56, 187.76], ["M9", 36.56, 193.16], ["M9", 36.56, 198.56], ["M9", 41.96, 187.76], ["M9", 41.96, 193.16], ["M9", 41.96, 198.56], ["M9", 47.36, 187.76], ["M9", 47.36, 193.16], ["M9", 47.36, 198.56], ["M9", 90.56, 25.76], ["M9", 90.56, 31.16], ["M9", 90.56, 36.56], ["M9", 95.96, 25.76], ["M9", 95.96, 31.16], ["M9", 95.96, 36.56], ["M9", 101.36, 25.76], ["M9", 101.36, 31.16], ["M9", 101.36, 36.56], ["M9", 90.56, 79.76], ["M9", 90.56, 85.16], ["M9", 90.56, 90.56], ["M9", 95.96, 79.76], ["M9", 95.96, 85.16], ["M9", 95.96, 90.56], ["M9", 101.36, 79.76], ["M9", 101.36, 85.16], ["M9", 101.36, 90.56], ["M9", 90.56, 133.76], ["M9", 90.56, 139.16], ["M9", 90.56, 144.56], ["M9", 95.96, 133.76], ["M9", 95.96, 139.16], ["M9", 95.96, 144.56], ["M9", 101.36, 133.76], ["M9", 101.36, 139.16], ["M9", 101.36, 144.56], ["M9", 90.56, 187.76], ["M9", 90.56, 193.16], ["M9", 90.56, 198.56], ["M9", 95.96, 187.76], ["M9", 95.96, 193.16], ["M9", 95.96, 198.56], ["M9", 101.36, 187.76], ["M9", 101.36, 193.16], ["M9", 101.36, 198.56], ["M9", 144.56, 25.76], ["M9", 144.56, 31.16], ["M9", 144.56, 36.56], ["M9", 149.96, 25.76], ["M9", 149.96, 31.16], ["M9", 149.96, 36.56], ["M9", 155.36, 25.76], ["M9", 155.36, 31.16], ["M9", 155.36, 36.56], ["M9", 144.56, 79.76], ["M9", 144.56, 85.16], ["M9", 144.56, 90.56], ["M9", 149.96, 79.76], ["M9", 149.96, 85.16], ["M9", 149.96, 90.56], ["M9", 155.36, 79.76], ["M9", 155.36, 85.16], ["M9", 155.36, 90.56], ["M9", 198.56, 25.76], ["M9", 198.56, 31.16], ["M9", 198.56, 36.56], ["M9", 203.96, 25.76], ["M9", 203.96, 31.16], ["M9", 203.96, 36.56], ["M9", 209.36, 25.76], ["M9", 209.36, 31.16], ["M9", 209.36, 36.56], ["M9", 198.56, 79.76], ["M9", 198.56, 85.16], ["M9", 198.56, 90.56], ["M9", 203.96, 79.76], ["M9", 203.96, 85.16], ["M9", 203.96, 90.56], ["M9", 209.36, 79.76], ["M9", 209.36, 85.16], ["M9", 209.36, 90.56]]

# Goals of the derivative: 1.2's power, the cell area of 1.0 with the spares
# counted, and 1.2's setup and hold margins
[[goal]]
figure = "power_mw"
max = 57.8

[[goal]]
figure = "cell_area_um2"
max = 6823.4

[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.010
