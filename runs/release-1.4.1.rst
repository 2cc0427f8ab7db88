Release 1.4.1
=============

Release 1.4.1 is release 1.4, the 1.25 GHz grade, laid out again with one
change to the flow, so that its static drop keeps to the block's own share of
the IR limit, which 1.4 missed on VSS (1.56% against 1.5%, run r14-record).
A bank clock buffer whose row has no VSS strap inside it on one side moves
onto the nearest strap inside the row (flow/r14/sram_buffers.tcl, run
r14-ir-trials). The RTL, bench, constraints and settings are otherwise those
of 1.4, and so is the sign-off configuration.

The release bars were run on the working build, whose 1.4.1 layout the
committed scripts rebuild byte for byte (``make r14-flow``, final DEF
7c058001), with the checkout at commit 1cee9ec. Its figures were compared with
the rows of run r14-record, since the record check allows 2%:

.. code-block:: text

   signoff run signoff/summer_llr_1250.toml --release -j 14 --out build/signoff/release141

   PASS  frozen       4 of 4 items passed
   PASS  slack        57 of 57 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS summer_llr_1250: 31 passed; not applicable: antenna, levels, faults

The run started at 23:38 and took 4,116 s, with a peak of 34.6 GB at 14 jobs
(scripts/mem_peak.py). It shared the machine with nothing but the 1.5 record
commits. An attempt a minute earlier stopped at [[rebuilt]], since the new
layout's abstract had not been written yet (``make r14-views-abstract``).

Every check passed, with the same survivors of the mutant draw as every
release (103, 107 and 109) and the DRC deck on 106 of 529 windows. The own
checks on this run:

.. code-block:: text

   make r14-ir-check R14_SIGNOFF=build/signoff/release141
     VDD: 1.410 % of 0.7 V (9.87 mV) at macro_clock_buffer2256 (28.296, 151.47), within the block's 1.5 %
     VSS: 1.147 % of 0.7 V (8.03 mV) at _33952_ (75.681, 162.54), within the block's 1.5 %
   PASS ir-check: every rail within the block's share of 1.5 % of 0.7 V (10.5 mV)

   make r14-hold-check
   PASS hold-buffers: 885 hold buffers (limit 1,000) in build/r14/final.def

   make r14-clock-check CLOCK_CHECK_SPEF=build/signoff/release141/parasitics
   PASS insertion func core_clk SS 325.4 ps late-derated, 301.8 ps mean (limit 350)
   PASS skew      func core_clk SS  58.3 ps (limit 80)
   CLOCK CHECK PASS

===================================  ================  ==================
Figure                               1.4 (r14-record)  1.4.1 (release141)
===================================  ================  ==================
setup slack, SS                      +83.5 ps          +86.2 ps
hold slack, FF                       +11.6 ps          +12.3 ps
power, TT on the workload            63.03 mW          63.02 mW
cell area, taps left out             6,171.0 um2       6,170.7 um2
hold cells (with the 191 port HB4s)  845 (1,036)       885 (1,076)
static drop VDD, VSS                 1.41%, 1.56%      1.41%, 1.15%
wire length                          317,735 um        317,586 um
===================================  ================  ==================

The hand-off views and timing models were written again from this run's
extraction, one session a corner (``make r14-views VIEWS_PARASITICS=signoff
R14_SIGNOFF=build/signoff/release141``). The models agree with block timing
within 0.4 ps but for the scan bounds that no model carries
(runs/r14-signoff-models.rst, now of the 1.4.1 layout). The breakdown of this
run is runs/breakdown-1.4.1.rst, and the spare list
doc/spares-1.4.rst was written again from this layout, where legalization
moved five spare cells of clusters 17 and 18 by at most 0.3 um. Release 1.4 (commit
1acd132) stays as it was signed off, with its IR miss listed.
