IR grid
=======

Sign-off failed the layout of ``runs/port-buffers.rst`` on static drop:

.. code-block:: text

   fail drop/VDD: 6.7306 % (at most 3), 47.1 mV at clkbuf_0__10811_ (192.294, 51.57)
   fail drop/VSS: 6.7146 % (at most 3), 47 mV at gen_lane[7].u_lane.u_bank.u_macro (209.834, 45.336)

That grid ended on M7 (0.544 um straps at 10.8 um), fed at 12 points on M7
at a 54 um pitch. No feed point lay east of x = 166 um, so the south leg's
two eastern banks and the lane logic between them drew their current over
50 um of M6 and M7. Those two layers spread current with an effective sheet
resistance of about 8 ohm a square each (0.401 ohm a square times 10.8/0.544
on M7, 0.38 times 5.4/0.288 on M6).

Current and budget
------------------

The workload gives 64.4 mW at TT, which includes the 2.0 mW per bank and
0.5 mW for the table that the limits add to each macro's Liberty power. At
0.7 V that is 92 mA on each rail. About 54 mA is in the eight banks, half in
each leg, and the rest is spread over the logic, most of it in the corner
and the lane channels, so the load is close to uniform at 2.5 uA/um2.

The limit is 3% of 0.7 V, 21 mV per rail. In a hierarchy the top level's
drop adds to ours, so we keep the block to 2% (14 mV) and leave 1% for the
top level.

The feed is our assumption, since the requirements leave the pitch to us.
The top level is taken to reach the block through bumps on its M9: each rail
on a 54 um grid (ten mesh pitches, near a common 50 um bump
pitch), VDD and VSS alternating 27 um apart along each row, with
16 um pads, centred on the bounding square and kept off the notch. That gives
12 bumps per rail inside the L, about 7.7 mA each. Every point of the L is
within about 50 um of a bump of each rail. A bump feeds the crossings of its
rail's M8 and M9 straps under its pad, nine points each, 108 per rail. The
sources in the sign-off configuration are generated from the grid settings
by ``scripts/power_sources.py``.

Grid
----

M1 to M7 are unchanged, so the signal layers lose no tracks. Above them we
add a mesh that signals never use:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per rail (um)
     - Sheet across the mesh (ohm/sq)
     - Vias down
   * - M8 (horizontal)
     - 1.6
     - 5.4
     - 1.35
     - V7 arrays at every M7 crossing, cut pitch 0.078
   * - M9 (vertical)
     - 1.6
     - 5.4
     - 1.35
     - V8 arrays at every M8 crossing, cut pitch 0.114

The mesh spreads current about five times better than M6 or M7 did. From a
bump into its 54 um cell, a sheet of 1.35 ohm a square drops
I/(2 pi) x Rs x (ln(R/r) - 1/2), with R = 30 um for the cell and r = 8 um for
the pad: about 2 mV. The rest of the drop is in the stack from M7 down to
the rails, which the mesh cannot help. M8 and M9 take M7's sheet resistance
in the grid script (0.401 ohm a square, the value that sign-off uses), since
the kit gives them none and the flow's drop analysis would stop (PSM-0021).

We compared two mesh pitches with the layout tool's drop analysis on the
routed database of ``runs/port-buffers.rst``, with the grid rebuilt, each
instance's sign-off power and sign-off's resistances:

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - VDD (%)
     - VSS (%)
   * - M7 grid, the old 12 points on M7
     - 7.32
     - 7.25
   * - Mesh at 10.8 um, one point a bump
     - 2.33
     - 1.94
   * - Mesh at 10.8 um, points under each pad
     - 1.99
     - 1.37
   * - Mesh at 5.4 um, one point a bump
     - 2.07
     - 1.64
   * - Mesh at 5.4 um, points under each pad (this grid)
     - 1.73
     - 1.24

The layout tool reads the old grid 0.6 points worse than sign-off, at the
same clock buffer. With each layer's resistance set near zero in turn (mesh
at 10.8 um), the worst VDD point gained 0.62 points from the M1 and M2 rails,
0.33 from M8, 0.26 from M9, 0.17 from M6, 0.13 from M7, 0.11 from M5 and 0.19
from the vias V1 to V4. The worst VDD point after the change is a pair of
core_clk buffers at (101.5, 87.2), at the end of a rail that runs from the
table's halo to the first VDD strap on M5.

Results
-------

``make flow-final BUILD=build/ir`` rebuilt the layout from the floorplan in
9 min 51 s (stage times in ``build/ir/logs/times.txt``). Sign-off on
its final DEF:

.. code-block:: text

   PASS  power        6 of 6 items passed, 946 s
   FAIL  ir           2 of 3 items passed, 1320 s
           pass drop/VDD: 0.98486 % (at most 3), 6.89 mV at clkbuf_leaf_156__10804_ (95.58, 155.25)
           pass drop/VSS: 1.248 % (at most 3), 8.74 mV at clkbuf_0__10808_ (68.04, 150.12)
           fail pending/drop/*: nothing fails under the pending row summer_llr:ir:drop/*: remove the row

   PASS  grid         7 of 7 items passed, 213 s
   PASS  routing      5 of 5 items passed, 332 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Sign-off drop, VDD
     - 6.73 % (47.1 mV)
     - 0.98 % (6.9 mV)
   * - Sign-off drop, VSS
     - 6.71 % (47.0 mV)
     - 1.25 % (8.7 mV)
   * - Global route, edges over the adjusted capacity
     - 16, all with free tracks
     - 25, all with free tracks
   * - Router markers after the ECO
     - 779, all at pins
     - 779, all at pins
   * - Sign-off routing violations
     - 0
     - 0
   * - Signal wire length (um)
     - 374,313
     - 371,884
   * - WNS and hold after the ECO, flow's extraction (ps)
     - +73.8, +12.0
     - +84.6, +12.3

Both rails are inside the 2% that we keep for the block. The only failure
is the pending row for this drop, which must now be removed. The layout
tool, on this final database with the same sources, reads 1.11% on VDD and
1.45% on VSS, with the worst VSS point at the same buffer as sign-off. Both
worst points are clock buffers at the ends of rows beside a bank's halo,
where the rail runs to the first M5 strap of its net. In the same channel
the grid script drops 35 rail vias to the VDD strap at x = 67.5 um
(PDN-0195), as it did before this change.

The placement and clock tree were rebuilt too, so the small changes in
overflow, wire length and slack come from the rerun and not from the grid.

Not checked
-----------

Slack, electrical, clocks and LVS were not run on this layout. The drc check
has no verdict yet. It was started with a scratch copy of the sign-off
configuration that points at this build's GDS, because the configuration
names the GDS of the main build, and when this record was written 49 of its
106 windows had finished. Their markers on the new layers are all
V7.M8.AUX.2 (29,599), a rule that sign-off counts with the stock via-array
rules, and none are on V7 or V8 spacing or on M8 or M9. The same windows hold
a few markers of rules that the earlier run's windows did not show (M4.W.5,
M4.S.2, M5.W.5, M6.W.5, GCUT.AUX.1, V1.M2.EN.2, M2.A.1 and M3.A.1). These lie
at cells and signal wire ends, not on the grid, and whether sign-off judges
them is still open.

The flow's own placed-stage drop figure still feeds every top strap, now the
M9 straps, so it reads far below sign-off and is no gate. The bump pitch, pad
size and the 1% left for the top level are assumptions that the top level
must confirm.
