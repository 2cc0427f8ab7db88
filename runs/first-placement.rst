First placement
===============

The first full synthesis of the RTL gives 36,343 cells (9,723 registers)
and the nine SRAMs, against the plan's estimate of about 48,000. LANES is
already at its largest accepted value of 64, so the planned size is
corrected to about 36,000 cells in the plan rather than padded. By module
the mapper halves take about 12,750 cells, the slot tracker 9,150 and the
ingress FIFO 4,500.

The core was sized from this count: 6,265 um2 of cells, each flop counted at
its scan twin's area, and 11,938 um2 of macros need 35,005 um2 of core at
52%. The L with a bounding square of 221.4 um gives 34,869 um2.

At detailed placement (commit 274a0ed, ``make place``) func setup at SS is
met with ideal clocks:

.. code-block:: text

   cells 38397 (without 5598 taps and endcaps), macros 9
   slvt 303 cells, 0.8 %
   utilization 53.3 % (cells, taps and macros 18599 um2 over the L core 34869 um2)
   worst slack max 59.6
   tns max 0.0
   worst slack min -5.7

The worst paths are the aligner's 512-entry column-count lookup into its
check registers (16 cells deep). An earlier placement of an unfinished RTL
had missed by 328 ps on a bank lane's write-select flop, which drove 128 mux
selects through two buffers into the SRAM's write data. In the finished RTL
the bank loops have at least 195 ps of slack at placement. Hold is not judged
before the clock tree.

Not run at this stage: clock trees, routing, and every sign-off check but
the early run.
