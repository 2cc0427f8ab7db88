# Summer-LLR sign-off, flat in ASAP7
include = "signoff/summer_llr.limits.toml"
design = "design.json"

# An early run on another netlist or layout: signoff run ... -D netlist=PATH -D layout=PATH
[vars]
netlist = "build/flow/synth.v"
layout = "build/flow/final.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

# Macros, simulated with our overwrite models in place of the kit's
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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
workload = "test=workload"
# The top level's straps are assumed at a 54 um pitch each way, five of our M7 strap pitches, and feed our M7
# straps where they cross them. The points follow the strap offsets of the power grid script.
sources.VDD = [["M7", 4.184, 27.0], ["M7", 4.184, 81.0], ["M7", 4.184, 135.0], ["M7", 4.184, 189.0], ["M7", 58.184, 27.0], ["M7", 58.184, 81.0], ["M7", 58.184, 135.0], ["M7", 58.184, 189.0], ["M7", 112.184, 27.0], ["M7", 112.184, 81.0], ["M7", 166.184, 27.0], ["M7", 166.184, 81.0]]
sources.VSS = [["M7", 3.16, 27.0], ["M7", 3.16, 81.0], ["M7", 3.16, 135.0], ["M7", 3.16, 189.0], ["M7", 57.16, 27.0], ["M7", 57.16, 81.0], ["M7", 57.16, 135.0], ["M7", 57.16, 189.0], ["M7", 111.16, 27.0], ["M7", 111.16, 81.0], ["M7", 165.16, 27.0], ["M7", 165.16, 81.0]]
