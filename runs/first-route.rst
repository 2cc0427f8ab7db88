First route
===========

This run took the placed design through the clock tree of
``runs/clock-tree.rst``, repair in all three modes at SS and FF, global and
detailed routing, fill and the ECO stage (``make flow-final``), and then
through ``signoff run --only slack,electrical,clocks``. Setup, hold and the
clock trees pass sign-off. Electrical fails on port buffers, and the router
leaves 779 markers, all at pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Note
   * - After the tree and repair
     - +31.5
     - 0
     - +10.0
     - placement parasitics, worst of six scenes
   * - Global route
     - +8.8
     - 0
     - -0.9
     - 18 gcell edges over the adjusted capacity, all with free tracks
   * - Global route, repaired
     - +21.5
     - 0
     - +10.6
     - 750 hold buffers
   * - Detailed route, extracted
     - +44.3
     - 0
     - +7.6
     - 779 router markers
   * - ECO
     - +44.3
     - 0
     - +12.2
     - 508 hold buffers
   * - Sign-off, func and capture SS
     - +67.7
     - 0
     - +28.8
     - own extraction
   * - Sign-off, worst hold (func FF)
     -
     -
     - +11.6
     -

Sign-off's summary:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 407 s
           fail port_buffers: 19 ports meet logic with no buffer or pad between: llr_ready,
           pclk_rst_n, scan_in[15], scan_out[0], scan_out[10] and 14 more
   PASS  slack        57 of 57 items passed, 408 s
   PASS  clocks       27 of 27 items passed, 946 s
   figures: period_ns=0.88889 setup_slack_ns=0.0677 hold_slack_ns=0.011555

The 19 ports had no buffer because nothing in the flow asked for one: the
port registers drive their pins directly, and only ports whose nets were
long enough for repair got a buffer. The next run puts a buffer on every
input and output port after the tree (``buffer_ports``), which takes a
BUFx3 in SLVT by default.

The router's 779 markers are all at three kinds of pin, none on a wire
between cells:

.. code-block:: text

   261 Short                   llr_* pins against the notch, which the router takes as an obstruction
   261 Lef58SpacingEndOfLine   the same pins
   256 RightWayOnGridOnly      the same pins, and core_clk
     1 Outside Die             core_clk on M5 at (55.2, -0.011)

The LLR pins end exactly on the notch edge, and core_clk is placed centred on
the die's south edge, half outside it and off the M5 track grid. Both come
from the pin placement of the floorplan stage, which this run did not
change. Sign-off's own routing check, run later on the layout of
``runs/port-buffers.rst`` with the same pins, finds none of these markers
(5 of 5 items pass), so they are the router's reading of the notch and not
faults of the layout. They stay listed until the pins are moved.

Hold repair added about 3,200 buffers over the stages, most of them on scan
shift paths, where the chains join neighbouring flops on different leaves.
