Spine trial
===========

We tried the plan's own trunk for core_clk on the placed design of
``runs/clock-tree.rst``, as a scratch script outside the flow. One SLVT
BUFx16f behind OCC A drove a single trunk net with a double-width,
double-spacing rule. It ran north at the OCC's x (59.6 um) and east at
y = 95 um, along the south mapper strip, with SLVT BUFx12 taps every 30 um
on the trunk and on columns beside it (22 taps in use). Each register, lane
gate and the table SRAM went to its nearest tap, and the tree builder then
built each tap net and each lane gate net on its own (``-clk_nets``).

The tree builder made every tap's subtree well (50 to 100 ps, under 6 ps of
skew each), but nothing balanced the taps against each other, and one
driver cannot give sharp edges over about 300 um of trunk. The project's
clock check, on placement parasitics, func at SS:

.. code-block:: text

   FAIL insertion func     core_clk SS   462.1 ps (limit 350), latest gen_lane[5].u_lane.u_bank.u_macro/clk
   FAIL skew      func     core_clk SS   295.6 ps (limit 80), 166.5 to 462.1 ps
   NOTE slew      func     core_clk SS   269.1 ps at spine_tap_11/A

.. list-table::
   :header-rows: 1

   * - Tree, core_clk func SS, placement parasitics
     - Insertion (ps)
     - Skew (ps)
   * - Stock tree, SLVT root and trunk, LVT leaves (kept)
     - 324.0
     - 34.1
   * - Own trunk, one driver, 22 taps
     - 462.1
     - 295.6

A trunk that could compete would need repeaters along it, delay matched
between near and far taps, and the eight lane gate branches padded to the
free branches by hand, none of which the tree builder does below a trunk
of our own. The stock tree already meets 350 ps with 38 ps to spare after
routing, so we kept it and did not take the trunk further. The trial's
database is not part of the flow.
