Run r12-measure: what releases 1.0 and 1.1 spend
==================================================

Before release 1.2 was laid out, the release-1.1 layout of run eco1 was
broken down by ``make r12-breakdown-11``, which runs scripts/breakdown.py on
build/eco1/final.def and on the instance table of sign-off's power check
(power/instances.tsv, TT, workload run). The full tables are in
runs/breakdown-1.1.rst. The groups add up to sign-off's own figures of that run
(clock 5.50, sequential 13.14, combinational 3.90 and macro 41.26 mW).

Power by group and kind at TT on the workload, in mW:

=============  ========  =========  =======  ==========  =====
Group          Internal  Switching  Leakage  Fixed SRAM  Total
=============  ========  =========  =======  ==========  =====
clock network  1.80      3.70       0.00     0.00        5.50
registers      12.55     0.58       0.00     0.00        13.14
combinational  1.18      2.71       0.01     0.00        3.90
SRAMs          22.62     0.98       1.16     16.50       41.26
total          38.15     7.98       1.18     16.50       63.80
=============  ========  =========  =======  ==========  =====

The fixed SRAM share is the power.macro_mw that the limits give each SRAM (2.0
and 0.5 mW), which no layout can change. The SRAMs' Liberty share is mostly
the clock pin's 1.345 pJ an edge. The bank SRAMs already sit behind their lane
gates, and the workload keeps the lanes busy, so the SRAM share moves only
with the function. Standard-cell leakage is 0.02 mW at TT, so Vt choice saves
no power that counts here. Of what the layout can change, the registers' 12.55
mW of internal power is almost all clock-pin power of flops whose clock runs
every cycle, and the clock network's 3.70 mW of switching is the wire and pin
load of the leaves. The slot tracker (3.58 mW), the two mapper halves (2.47 mW
each) and the ingress FIFO (1.47 mW) hold most of it.

Area of the 1.1 standard cells, in um2 (sign-off's cell_area_um2 of 6,823.4
leaves out the taps):

=============  ======  ==========
Kind           Cells   Area (um2)
=============  ======  ==========
logic          25,965  2,735.0
register       9,724   3,559.6
hold buffer    2,418   200.8
repair buffer  2,930   247.4
clock cell     469     80.6
tap            5,598   163.2
=============  ======  ==========

Vt mix: 96.0% RVT, 2.9% LVT, 1.1% SLVT (474 cells).

The 2,418 hold buffers by class, each traced back through buffers to its
source and forward to its timing endpoints:

=====================================  =====
Class                                  Cells
=====================================  =====
logic into an SRAM input               626
SRAM-bound register paths              220
apb_pwdata, apb_paddr and APB control  852
in_data and the other ingress inputs   466
logic to register                      178
shift (scan in)                        71
=====================================  =====

The input classes come from capture mode. There the APB inputs count from
scan_clk's mean arrival, while the pclk-domain registers see scan_clk through
the pclk test mux about 200 ps later at FF, so each apb_pwdata bit needed 18
buffers, one chain at each endpoint. The SRAM classes come from the SRAM clock
pins, which the 1.0 rule hung level with a register leaf but behind a long
wire, so that the SRAMs were the latest sinks, 30 to 40 ps after the lane
registers that launch into them, against their 50 ps hold.

Recovery plan
-------------

- Power: clock gates from synthesis on every enable shared by 16 bits or more,
  outside the lanes, which already have theirs. This takes the clock-pin power
  of idle registers and the switching of their leaves. Vt swaps are left out,
  since leakage is negligible at TT.
- Hold: one chain of HB4 hold cells on each input port's buffered net, ahead
  of its fanout, sized by the port's worst hold slack and kept within its
  setup slack, and the hold cells HB1 to HB4 freed for the repair. The bank
  SRAM clocks are taken off their lane gate's output so that they no longer
  come last. The scan reorder visits clock leaves latest first.
- Area: the gates replace the enable multiplexers, and the hold chains replace
  per-endpoint padding. The spare cells (about 1% of the cells) are counted
  in.

The budget that came of it, with the 1.2 figures, is in the plan, section Area
and power budget, and the layout runs are in runs/r12-trials.rst.
