Run r14-ir-trials
=================

Release 1.4 missed the block's own IR share: sign-off put the static drop at
1.41% on VDD and 1.56% on VSS (run r14-record), against the 1.5% that the
block keeps of the 3% limit. ``signoff run signoff/summer_llr_1250.toml --only
ir`` on the released layout, rebuilt byte for byte (final DEF 64e9546e), gave
the same figures (run r14-ir):

.. code-block:: text

   drop/VDD  1.4149 % (at most 3), 9.9 mV at _34980_ (28.323, 151.47)
   drop/VSS  1.5589 % (at most 3), 10.9 mV at gen_lane[6].u_lane.u_clock_gate.u_icg (68.418, 151.2)

Cause
-----

The drop is local, not a bowl between bumps. Over 10 um bins of the die the
worst VSS drop is 2 to 4 mV almost everywhere, and 10.9 mV only in the bin of
lane 6's clock gate, falling to 9.5 mV 1.2 um to its east. Lane 6's gate
and the bank's clock buffer beside it (a BUFx24, 29 uW, the largest cell
current in the lane) stand at the west end of a row, right of lane 4's bank.
The nearest VSS strap on M5 to their west (x = 67.26 um) lies over the bank's
halo, left of the row's first site at 67.55 um, so it has no via to that row.
Their current runs 4.7 um along the M1 and M2 rails (0.018 um wide, about 70
and 46 ohm/um) to the next strap at 72.66 um. The grid is 1.2's, where the
same spot read 1.38%, and the grade's clock makes the buffer's current 11%
larger.

Trials
------

Both trials keep the grid and move only bank clock buffers, in a 1.4 hook
after the tree (flow/r14/sram_buffers.tcl, called from hook_macro_clocks
after the 1.2 rule that puts each buffer beside its lane gate). Each was laid
out to the final DEF in a build folder of its own and measured by
``signoff run ... --only ir -D layout=... -D netlist=...``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Buffers moved
     - VDD drop
     - VSS drop
     - Hold cells
     - Setup, flow (ps)
   * - 1.4 as released (r14-ir)
     - none
     - 1.41%, 9.9 mV
     - 1.56%, 10.9 mV
     - 845
     - +76.1
   * - trial 1 (r14ir)
     - all eight, each onto the nearest VSS strap at least 1 um inside its row
     - 1.14%, 8.0 mV
     - 1.15%, 8.1 mV
     - 955
     - +76.0
   * - trial 2 (r14ir2)
     - only those with no VSS strap inside their row on one side (lanes 1 and 6)
     - 1.41%, 9.9 mV (lane 2's clock buffer)
     - 1.15%, 8.0 mV
     - 885
     - +79.5

Trial 1 moved buffers that had straps on both sides too, some of them 4.7 um
from their gate, and hold cells into the banks rose from 482 to 566 (logic and
registers to SRAM, by ``make r14-hold-check``). Trial 2 moves
only the two buffers whose row ends without a strap on one side, and costs 40
hold cells. Its VSS drop falls by a quarter, and its VDD drop is that of the
released layout at the same place (lane 2's buffer near the east end of its
row, whose VDD strap at 29.65 um sits on the row's last 0.11 um), within the
share by 0.09 points. Why that strap serves the row less well was not
examined. Trial 2 is taken: it meets every
target of the grade, and ``make r14-flow`` rebuilds it byte for byte (final
DEF 7c058001, the same as the trial's build folder). Its release run is
runs/release-1.4.1.rst.
