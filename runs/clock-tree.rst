Clock tree
==========

The first tree from the placed design (``flow/cts.tcl`` with a BUFx12 root,
LVT buffers and clock wires priced on M5) met the insertion budget only
narrowly, and it broke the typical-corner clock slew bar. We had hung each
SRAM clock pin (25 fF) straight onto its nearest register leaf net, so the
registers on that leaf got slow edges:

.. code-block:: text

   FAIL insertion capture  core_clk SS   353.5 ps (limit 350), latest gen_lane[1].u_lane.u_bank.u_macro/clk
   NOTE slew      capture  core_clk TT    75.2 ps at gen_lane[1].u_lane.write_address_q[6]/CLK

Each SRAM clock now gets a buffer of its own, driven from the net that feeds
its nearest leaf buffer, so it sits level with that leaf. A BUFx4 there was
too weak for the pin and made the SRAMs the latest sinks (358 ps), and a
BUFx12 brought them back in line. The OCCs' PLL gates move to SLVT
(ICGx2_ASAP7_75t_SL), and the root and trunk buffers of the tree to SLVT
BUFx12, while the leaf buffers stay LVT.

All figures below come from the project's clock check on the tree before
routing (placement parasitics), core_clk in func at SS, arrival midway
between early and late. The last row is the same tree after routing, with
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Worst slew on the tree at TT (ps)
   * - LVT, SRAMs on leaf nets
     - 353.5
     - 49.7
     - 75.2
   * - LVT, SRAMs on own BUFx4, SLVT OCC gates
     - 358.4
     - 59.9
     - 56.2
   * - LVT, SRAMs on own BUFx12, SLVT OCC gates
     - 337.5
     - 39.0
     - 56.2
   * - SLVT root and trunk, LVT leaves (kept)
     - 324.0
     - 34.1
     - 51.2
   * - All SLVT
     - 309.9
     - 38.2
     - 50.4
   * - Kept tree, routed and extracted
     - 312.2
     - 38.6
     - 47.5

The all-SLVT tree is 14 ps faster still, but the plan keeps LVT for the
leaves and allows SLVT only on the OCC and the trunk, so the mixed tree
stands. It leaves 38 ps of the 350 ps budget after routing.

The plan's scripted spine on M6 and M7 was not built. The stock tree already
meets the insertion and skew budgets with room, and it balances the eight
lane clock gates against the free branches, which a tree built below our own
trunk taps does not do. Whether a spine would gain on these figures is
untested.

Sign-off's clocks check on the routed layout (``runs/first-route.rst``)
passed all 27 items: port registers at most 21 ps from the mean arrival and
clock-pin slew at most 27.8 ps at TT.
