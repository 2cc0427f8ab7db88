Run r12-second: test-mode constraints, SRAM launch and slot tracker gates
=========================================================================

The first 1.2 layout (run r12-first-signoff) signed off with 1,542 hold cells,
against the limit of 1,000. This run traced the largest classes to how the
test modes were timed, changed 1.2's own constraints and the flow's reading
of them, and tried the last two ideas of the plan. Every trial is a whole
``make r12-final`` from synthesis at 8 threads in a folder of its own. The
counts come from ``make r12-hold-check`` (scripts/breakdown.py) on each final
DEF.

Capture mode: where the flow counted the APB budgets from
----------------------------------------------------------

The APB inputs carried 315 cells in their port chains. Sign-off times each
mode in a session of its own, and in capture scan_clk reaches 251 registers
there: 129 in apb_regs, 115 in the pclk half of the bridge, 3 in the pclk
reset synchronizer and the 4 OCC control bits. Their mean arrival at FF is
165.0 ps, and sign-off takes u_apb_bridge.response_rdata[15] as the reference.
The scan legs of both OCCs are already shut there, because capture.sdc holds
scan_en at 0 and the scan-leg gates' enable is scan_en AND test_mode. So the
capture constraints already describe the mode as it runs, and capture.sdc
stays as in 1.0.

The flow times all three modes in one session, and the sign-off helper's
at_mean_arrival ranks the registers of every scene in it. A core register that
scan_clk clocks only in shift (u_map_west.gather_q[100] in one session,
u_tracker.column_count[274][3] in another) had the smallest spread over the
scenes where it appears, and became the capture reference. In capture it has
no scan_clk arrival, so the APB input delays counted from time 0, 165 ps at FF
ahead of the pclk-domain registers. From the capture_fast report of the old
layout:

.. code-block:: text

   0.4    0.4 ^ u_map_west.gather_q[100]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.0    0.4 ^ input external delay
   ...
 177.4      ^ u_apb_regs.pwdata_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The 1.2 flow now reads a copy of each mode's SDC in which the reference comes
from that mode's scenes alone (mode_sdc and mode_mean_arrival in
flow/r12/settings.tcl), which is how sign-off and the views choose it. The
hand-off views read the constraints the same way, so the boundary file of
capture names a pclk-domain register for scan_clk instead of a core one.

The in\_ ports need their chains for another reason. In capture and func the
ch_clk reference is an ingress storage register at 147.3 ps (FF), behind an
inferred clock gate, while the input registers hang on a separate leaf at
166.6 ps. That is skew inside the tree, not a counting error, and these 292
cells stay (see Open).

Shift mode: hold into functional inputs behind the OCCs
-------------------------------------------------------

349 cells sat on short paths between domains that share scan_clk in shift
mode, mostly pclk to core in the APB bridge and ch_clk to core in the
aligner, into the D input of a core_clk or ch_clk scan flop. Those flops see
scan_clk only through their OCC's scan leg, which opens only while scan_en and
test_mode are high, and then they take their scan input. 1.2's shift.sdc
(r12/sdc/shift.sdc) therefore sets a hold-only false path to the D pin of every
scan flop in the clock fanout of either OCC's output, 9,457 pins on the old
layout. Setup stays timed, and so do scan_en into the scan enables and the
scan-leg gates, the scan inputs, and the pclk-domain flops. The OCC simulation
now asserts the premise: from scan_en falling until it rises again, no
scan_clk edge reaches either OCC's output. It judged 292 and 210 root edges
and passes, and it fires on an OCC copy whose scan leg ignores scan_en
(``make check-cases``, tests/cases/occ_scan_leg_open.sv).

A sign-off timing run of the old layout with the new constraints (``--only
timing``) passed and shows the exception in the effective SDC of shift.

SRAM inputs: a later clock for the launching registers
------------------------------------------------------

Before hold repair, 245 registers miss hold into an SRAM input. Most miss by 0
to 10 ps and some by up to 25 ps. A later clock only pays where one buffer's
delay (about 12 ps at FF) clears the miss, and it costs hold on the register's
own inputs. For 241 of the 245, the input with the least hold slack is the
scan input, at 20 to 30 ps. The trial (flow/r12/sram_launch.tcl) gave 151
registers one BUFx4 on their clock, grouped by leaf under 33 buffers, and left
94 alone. After routing, the SRAM classes fell by 32 cells and the shift
hops rose by 72, so the trial lost 49 cells overall and is switched off
(sram_launch_cell is empty). Insertion was not checked, since the trial was
not kept.

Slot tracker: why it has no gate
--------------------------------

Synthesis reports ``340 clock gates for 5242 bits ... no gate for 2090 bits in
small sets and 0 with a late or untimed enable``. The plan's guess of a late
enable was wrong. The tracker's 2,694 flops have no enable shared by 16 bits.
column_count is 512 words of 4 bits, each with its own decoded enable, and
queue_entry is 4 words of 2 bits. The other 626 enabled bits (rank_count,
read_count, table_index, columns_done, pending, state, the queue pointers,
error_tag, drop_count) clear on the core reset, which reaches them through the
reset synchronizer's test bypass from core_rst_n and test_mode. Synthesis does
not offer such registers for gating, and its report counts them nowhere. Its
minimum width applies to the whole design, so it cannot be lowered for the
tracker alone. With a minimum of 4 bits and the other 4-to-15-bit groups
named as exceptions, synthesis gated all of column_count (512 gates) but
split the rest into 898 gates where 340 had served, 1,409 in all. On the
layout the extra gates spread the leaves' arrivals, and shift hops rose
from 117 to 485 cells. The trial was not kept, and its equivalence proof and
clock check were not run. The power that it would have saved, estimated from
the 1.2 breakdown and not measured, is about 1.4 mW.

Hold cells by class
-------------------

.. list-table::
   :header-rows: 1

   * - Class
     - First layout (r12-first-signoff)
     - Shift exception alone
     - Both constraint changes (kept)
     - With the SRAM launch
     - With tracker gates
   * - SRAM inputs
     - 469
     - 473
     - 460
     - 428
     - 404
   * - Shift hops (scan in)
     - 113
     - 111
     - 117
     - 189
     - 485
   * - Logic to register
     - 349
     - 49
     - 46
     - 53
     - 183
   * - in\_ port chains
     - 292
     - 292
     - 292
     - 292
     - 283
   * - apb\_ port chains
     - 315
     - 315
     - 70
     - 70
     - 45
   * - Other inputs (llr_ready, scan_in, scan_en)
     - 4
     - 5
     - 3
     - 5
     - 6
   * - Total
     - 1,542
     - 1,245
     - 988
     - 1,037
     - 1,406

The column "Shift exception alone" ran the new shift.sdc with the old reading
of the constraints. "With the SRAM launch" and "With tracker gates" each start
from the kept column. The tracker trial's post-CTS stage also sourced the SRAM
launch script, in a version that found no register and changed nothing.

What stays open
---------------

- The in\_ chains (292 cells) come from the input registers' leaf, about 20 ps
  after the storage registers' gated leaves. Moving those registers one level
  up the tree before the scan reorder would likely remove most of them. It was
  not tried, since the flops' paths into the storage and their shift hops
  would need the reorder to see it.
- The release's sign-off figures come from make signoff, in its own record.
