Release 1.4
===========

Release 1.4 is the 1.25 GHz grade: the 1.3 function laid out afresh by the
1.2 variant of the flow with core_clk at 800 ps (runs/r14-measure.rst,
runs/r14-trials.rst). The release bars were run on the working build, whose
1.4 layout the committed scripts rebuild byte for byte (final DEF 64e9546e),
with the checkout at commit 1acd132, which adds the figures of run r14-record
to runs/signoff.csv and the second 1.4 bench patch, and with both 1.4 bench
patches in the patched copy:

.. code-block:: text

   signoff run signoff/summer_llr_1250.toml --release -j 10 --out build/signoff/release14

   PASS  frozen       4 of 4 items passed
   PASS  slack        57 of 57 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS summer_llr_1250: 31 passed; not applicable: antenna, levels, faults

The run started at 10:33 and took 6,852 s. For its first 36 minutes it shared
the machine with CI, and scripts/mem_peak.py measured a peak of 24.0 GB, 545 s
in. Commits made while it ran changed documents, run records and the 1.5
files, none of which the 1.4 configuration reads.

Every check passed, and the record check found the figures equal to those
that run r14-record wrote (setup +83.5 ps at SS, hold +11.6 ps at FF, 63.0
mW, 6,171 um2 of cells, 32,043 synthesized cells). [frozen] found ports,
pins, pin order and outline unchanged against the 1.3 final DEF, and
[[rebuilt]] the LEF and pin table equal to the committed ones. The gate-level
scan run, which failed in run r14-record, passed on the final netlist from
all four starts with eco/bench14_capture.patch. The goals held hold at +10
ps, power at 64.2 mW and cell area at 6,823.4 um2, and the bench's throughput
at the locked limits. The mutant draw left the three survivors of every
release (lost resets 103, 107 and 109), and the DRC check ran the deck on 106
of the 529 windows, as for every release. No item was open, so
signoff/pending stays empty. Antenna (no antenna rules in the kit), levels
(no hardened block) and faults (no special faults listed) have nothing to
judge.

Own checks
----------

On the same layout and bench: ``make r14-bench`` passed 32 of 32 runs,
``make r14-sweep-seeds`` 28 of 28, ``make r14-sweep-seeds-13`` 28 of 28,
``make r14-sweep-phase-cases`` and ``make r14-bench-fails-on-12`` passed
(runs/r14-bench.rst). The hand-off views were written from sign-off's
extraction of run r14-record, one session a corner, and their models agree
with block timing within 0.4 ps but for the scan bounds that the models cannot
carry (runs/r14-signoff-models.rst). The breakdown of that run is
runs/breakdown-1.4.rst.

One own check fails: ``make r14-ir-check`` reads sign-off's drop of 1.41% on
VDD and 1.56% on VSS at 63.0 mW and finds VSS over the 1.5% that the block
keeps for itself, though under the 3% limit. The worst point is the clock
gate of lane 6 in the west leg. The grid is 1.2's and the grade's power is
9% higher. It is a listed miss of the release (README, integration notes),
and ``make signoff`` fails on it until the grid is made denser there or the
share is agreed with the top level.

Against 1.2, split by class (runs/breakdown-1.2.rst and runs/breakdown-1.4.rst):

=====================  =============  =============
Power at TT (mW)       1.2            1.4
=====================  =============  =============
clock network          5.13           6.06
registers              8.30           8.85
combinational          3.14           3.14
SRAMs                  41.27          44.98
total                  57.83          63.03
=====================  =============  =============

=====================  =============  =============
Cell area (um2)        1.2            1.4
=====================  =============  =============
logic                  2,065.2        2,079.2
registers              3,546.1        3,554.2
hold cells             76.8           63.4
repair buffers         195.6          180.2
clock cells            230.2          247.0
spares                 46.9           46.9
total, taps left out   6,160.8        6,171.0
=====================  =============  =============

Hold cells: 845 inserted by repair, and 1,036 with the 191 HB4 delay cells
that serve as in\_ and apb\_ port buffers (runs/r14-trials.rst).
