Clock check
===========

``scripts/clock_check.tcl`` measures what sign-off does not: insertion from
each clock pin through its OCC to every register and SRAM, and skew within
core_clk and within ch_clk, in func and capture at SS, TT and FF, one
session for each. It traces each tree from the OCC's output through buffers
and clock gates, so the OCC's own flops ahead of the switch are not counted.
An arrival is taken midway between early and late, as the port budgets count
it. It also reads the slew at every pin of the four clock networks (10,890
pins), from the ports through buffers, gates and muxes. No SDC limits the
slew on clock paths, so these slews are printed and not judged. With
``CLOCK_CHECK_SPEF`` it reads sign-off's extraction, otherwise it extracts
the routed layout itself.

On the final layout of ``runs/port-buffers.rst``, with sign-off's
parasitics (``make clock-check CLOCK_CHECK_SPEF=...``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
   * - core_clk
     - SS
     - 312.1
     - 40.1
   * - core_clk
     - TT
     - 239.9
     - 32.8
   * - core_clk
     - FF
     - 199.9
     - 29.1
   * - ch_clk
     - SS
     - 211.6
     - 2.8
   * - ch_clk
     - TT
     - 163.9
     - 2.6
   * - ch_clk
     - FF
     - 137.1
     - 2.6

The largest clock-network slew is 54.4 ps at SS and 45.3 ps at TT, at the
input of a core_clk leaf buffer.

Capture reads the same within 0.2 ps. The latest core_clk sink is bank 1's
SRAM, which hangs on its own buffer.

The check was made to fail three times on purpose. With an insertion limit
of 300 ps (``CLOCK_CHECK_INSERTION_PS=300``) on the same layout:

.. code-block:: text

   FAIL insertion func     core_clk SS   312.1 ps (limit 300), 8136 sinks, latest gen_lane[1].u_lane.u_bank.u_macro/clk
   FAIL insertion capture  core_clk SS   312.2 ps (limit 300), 8136 sinks, latest gen_lane[1].u_lane.u_bank.u_macro/clk
   CLOCK CHECK FAIL (2)

and on a copy of the layout of ``runs/first-route.rst`` with one leaf buffer
of lane 5 deleted, whose three registers the trace no longer reaches:

.. code-block:: text

   FAIL func SS: gen_lane[5].u_lane.command_sense_q[23]/CLK has no clock driver
   ...
   CLOCK CHECK FAIL (18)

On a scratch copy of the SDCs whose func mode sets
``set_max_transition 20 -clock_path [all_clocks]``, the slew part judges
func at every corner:

.. code-block:: text

   FAIL slew      func     all     SS    54.4 ps (SDC limit 20) over 10890 pins, at clkbuf_leaf_0__10811_/A
   FAIL slew      func     all     TT    45.3 ps (SDC limit 20) over 10890 pins, at clkbuf_leaf_0__10811_/A
   FAIL slew      func     all     FF    41.6 ps (SDC limit 20) over 10890 pins, at clkbuf_leaf_0__10811_/A
   CLOCK CHECK FAIL (3)

All three runs exited with status 1. A session that crashes, a missing SPEF, a
clock without sinks or a sink without an arrival also fail the check.
