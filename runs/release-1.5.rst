Release 1.5
===========

Release 1.5 is the wide-bank derivative: the 1.3 function with the
accumulator in four 256x256 banks, laid out afresh by the 1.2 variant of the
flow with its own settings (runs/wide-measure.rst). The release bars were run
on the working build, whose 1.5 layout the committed scripts rebuild byte for
byte (``make wide-flow``, final DEF 36c582d1, the layout of run
wide-measure), with the checkout at commit 38e6ddc, whose runs/signoff.csv
holds the figures of run wide-record:

.. code-block:: text

   signoff run signoff/summer_llr_wide.toml --release -j 11 --out build/signoff/release15

   PASS  frozen       4 of 4 items passed
   PASS  slack        57 of 57 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS summer_llr_wide: 31 passed; not applicable: antenna, levels, faults

The run started at 22:05 and took 5,334 s, with a peak of 28.9 GB
(scripts/mem_peak.py). It shared the machine with two 1.4 layouts and their
IR runs (runs/r14-ir-trials.rst) at four threads each. Commits made while it
ran (e80069d, db9b7c2) changed the column-step run, a make include, the review
table and the sign-off script, none of which the 1.5 configuration reads.

A first release run, from commit e2331a1, stopped at [frozen], which could not
read its 1.3 start layout: ``ERROR frozen ... unknown library cell referenced
(fakeram_256x128)``, since the derivative's configuration named only the wide
bank and the table memory. The configuration now names the 256x128 bank as a
macro too, with no model, so that sign-off reads its LEF. It is placed
nowhere in 1.5, and the macros check notes that its views were not compared.

Every check passed. The record check found the figures equal to those of run
wide-record. [frozen] found ports, pins, pin order and outline unchanged
against the 1.3 final DEF, and [[rebuilt]] the LEF and pin table equal to the
committed ones. The mutant draw caught 30 of 30 over all modules and 17 of 20
in control logic, and left the three survivors of every release (lost resets
103, 107 and 109). The DRC check ran the deck on 106 of the die's 529 windows,
as for every release. Antenna (no antenna rules in the kit), levels (no
hardened block) and faults (no special faults listed) have nothing to judge.
No item was open, so signoff/pending stays empty.

Targets of the derivative
-------------------------

=====================================  ===============  =========================
Target                                 Limit            1.5 (run release15)
=====================================  ===============  =========================
Setup, all modes, SS                   +50 ps           +88.9 ps
Hold, all modes, FF                    +10 ps           +12.0 ps
Hold cells                             1,000            670 (861 with the port HB4s)
Power, TT, workload                    57.8 mW          46.6 mW
Cell area, taps left out               6,823.4 um2      6,108.1 um2
Spare cells                            364 in 28        364 in 28 clusters
core_clk insertion, SS late-derated    350 ps           301.7 ps
Skew, core_clk and ch_clk at SS        80 ps            51.2 and 8.3 ps
Static IR drop, of 0.7 V               3%, 1.5% own     0.81% VDD, 1.22% VSS
=====================================  ===============  =========================

The insertion and skew are those of ``make wide-clock-check`` on the
extraction of this run, and the IR figures pass ``make wide-ir-check``, the
block's own share.

Against 1.2
-----------

Split by class (runs/breakdown-1.2.rst, and runs/breakdown-1.5.rst from this
run's power table):

=====================  =============  =============
Power at TT (mW)       1.2            1.5
=====================  =============  =============
clock network          5.13           4.84
registers              8.30           8.22
combinational          3.14           2.84
SRAMs                  41.27          30.70
total                  57.83          46.60
=====================  =============  =============

=====================  =============  =============
Cell area (um2)        1.2            1.5
=====================  =============  =============
logic                  2,065.2        2,072.1
registers              3,546.1        3,524.4
hold cells             76.8           49.2
repair buffers         195.6          195.1
clock cells            230.2          220.4
spares                 46.9           46.9
total, taps left out   6,160.8        6,108.1
=====================  =============  =============

What the four wide banks changed:

- **SRAM power** fell by 10.6 mW. The fixed part is the same (16.5 mW: four
  banks at 4.0 and the table at 0.5, against eight at 2.0), but the SRAMs'
  Liberty power fell from 24.8 to 14.2 mW, since a beat now takes two
  accesses of two wide banks where it took four of four narrow ones, and a
  wide access costs the same energy in the kit's view (1.345 pJ) as a narrow
  one. Both views are typical-only, so these are estimates.
- **Registers**: 9,644 flops against 9,724, with four bank lanes of 64
  counters in place of eight of 32 (*Summer-LLR plan*, section Release 1.5).
- **Clock**: 973 clock cells against 1,001, with five SRAM clock sinks in
  place of nine; insertion 301.7 ps and skew 51.2 ps at SS on sign-off's
  extraction (1.2: 310.0 and 41.0 ps on the flow's wires).
- **Routing**: 286,318 um of signal wire against 320,264 (-10.6%).
- **Hold cells**: 670 against 988. Those into the SRAMs fell from 459 to 378
  (logic and registers to SRAM), and those on the in\_ and apb\_ inputs from
  362 to 79, since 191 of the derivative's port buffers are HB4 delay cells
  (flow/r14/port_buffers.tcl, which the derivative's settings take), which
  count as port buffers.

The hand-off views and the clock, IR and view checks of ``make signoff`` on
this run's extraction are listed in the README; the integration notes have
the derivative's section.
