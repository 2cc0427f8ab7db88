Run r12-trials: laying out release 1.2
=======================================

Release 1.2 was built by ``make r12-flow`` from the 1.1 RTL through every
stage, with the variant's settings and hooks in flow/r12. Each trial below
changed one thing on the way to the flow that was signed off (run
r12-first-signoff). Hold cells are counted by scripts/breakdown.py (``make
r12-hold-check``) on the post-tree and the final DEF, and timing is the flow's
own, on extracted wires for the final stage. Trials marked 4 threads ran
beside another run with FLOW_THREADS=4, so their layouts differ from the
8-thread flow in detail; their counts varied by up to 250 cells from one
placement to the next, so only larger steps were taken as results.

Synthesis
---------

The 1.1 RTL through the 1.0 script gave 36,386 cells with a worst estimate of
-11.5 ps. With clock gating on every enable of at least one bit it gave 1,428
gates and -390 ps (a gated enable with 128 loads); with 8 bits 687 gates and
-158 ps; with 16 bits 352 gates, of which 12 are the RTL's, and -66.5 ps, which
the layout closes. ``-not_behind_gates`` gated nothing, since every register
sits behind an OCC gate, so the lanes are left out by name instead. Cell area
fell from 5,343 to 4,734 um2 (16 bits), since the gates replace the enable
multiplexers. The slot tracker got no gate. The tool keeps the multiplexer of
an enable that it finds late, which is the likely cause; it was not traced
further. Leaving the lanes out changed nothing, since they got no inferred
gate either way.

Hold cells
----------

========================================  ========  =====  ==========================================
Trial                                     Post-CTS  Final  Notes
========================================  ========  =====  ==========================================
BUFx2 chains on the port nets             1,580            1,135 chain cells, capped at 12 a port
HB4 chains, HB1 to HB4 freed for repair   966              425 chain cells on 196 ports
SRAM buffer on the lane gate's output     892       1,396  shift 281 after routing; no flop clocked
Spare flops clocked, SRAM rule of 1.0     (4 thr.)  1,661  logic to SRAM 637
SRAM gate copy at its pin                 (4 thr.)  1,645  logic to SRAM 571, pin 45 ps of wire away
SRAM buffer on the gate's output          (4 thr.)  1,530  logic to SRAM 459
Gate copy beside the gate, BUFx24         1,057     1,571  SRAM 40 ps late: the wire is the delay
Gate copy at the pin, fed by timing       756       1,609  insertion 361.3 ps: fails, trunk loaded
No hold padding on global routes          (4 thr.)  1,529  the routed stage pads the same ends
SLVT clock gates, BUFx24 on gate output   ...       1,142  clock check passes (315.6 ps, 70.7 ps)
The same with the 1.0 pins restored       915       1,403  HB1 port buffers, see below
Hold cells HB3 and HB4 only               913       1,217  (4 thr.) one cell a padded end either way
HB cells freed for hold repair alone      1,136     1,542  the layout signed off
========================================  ========  =====  ==========================================

Three causes were found and treated. The input ports carried 1,270 buffers in
1.1, padded endpoint by endpoint. In capture mode the APB inputs count from
scan_clk's mean arrival while their pclk-domain registers see scan_clk about
200 ps later at FF, and ingress inputs miss by about 70 ps. One chain of HB4
cells (34 ps at FF, 67 at SS) on each port's buffered net, sized in three
rounds by the port's worst hold and kept 60 ps inside its setup slack, now
carries that delay once: 390 to 425 cells on 195 ports, 2 an in_data bit and 6
an apb_pwdata bit.

The bank SRAMs came last of all sinks by the 1.0 rule, since their buffer sat
at the pin and took its clock over a long wire from the leaf net. With the
SRAM buffer on the lane gate's output, beside the gate and driving the long
wire itself, the SRAMs no longer come last, and the SRAM classes fell from 840
cells to about 460. Taking the clock further up the tree (a copy of the lane
gate at the pin, fed from a net chosen by timing) gave the SRAM inputs 13 to
33 ps of hold before repair and cut the post-tree cells to 756, but the copies
hung long wires on one trunk net, which made every lane register later and
broke the 350 ps insertion limit (361.3 ps) once routed.

Shift hops into a later clock leaf came with the inferred gates. The reorder
now times each leaf by the hold check at a flop's scan input in shift mode and
visits leaves latest first in 8 ps steps (the first version grouped leaves by
tree depth, which did not follow arrival). Shift cells fell from 281 to 100 to
160.

What stays above the limit of 1,000 is spread: about 450 cells at SRAM inputs
of lanes whose registers still see their clock less than the SRAM's 50 ps
hold ahead of it, about 200 to 370 on short paths between domains that share
scan_clk in shift mode (pclk to core in the APB bridge, ch_clk to core in the
aligner), and about 100 to 160 on shift hops. Counted by padded end, a chain of
larger cells does not help: with only HB3 and HB4 allowed the count stayed the
same. The count is open (signoff/pending and the README).

The first sign-off run of 1.2 failed its parasitics and electrical checks.
With HB1 to HB4 freed for the whole stage, buffer_ports took HB1 as the port
buffer, and the flow's own loop then put a second buffer named after its port
(``in_column[0]_port_buffer``) on each such port, whose brackets the SPEF and
the sign-off layout spell differently, so 380 nets lost their parasitics and
the power check could not run. The HB cells are now freed only for the hold
repair, the last repair of each stage (hook hold_cells), and the port buffers
are BUFx3 as in 1.0. The chains then needed 614 cells on 196 ports, where the
HB1 port buffers had given part of the delay.

Clock tree
----------

The inferred gates made the tree about 40 ps longer than 1.0's (353.1 ps
late-derated at SS, over the limit) while they were RVT. SLVT gates (the lane
gates too) brought insertion back to 313 to 316 ps.
