Run r12-first-signoff: release 1.2 signed off on its own layout
=================================================================

``make r12-flow`` at commit 73a04e4 built release 1.2 in build/r12 (the same
layout came out byte for byte in a second folder), ``make r12-views-abstract``
rebuilt its LEF and pin table, and ``signoff run signoff/summer_llr_r12.toml
-j 8 --record`` signed it off in 51 minutes (peak resident set 20.2 GB)::

    figures: ... synth_cells=31594 ... cell_area_um2=6204 wire_length_um=3.2112e+05
      power_mw=57.844 period_ns=0.88889 setup_slack_ns=0.10211 hold_slack_ns=0.012321
    SIGNOFF PASS summer_llr_r12: 30 passed; not applicable: antenna, levels, faults, record

Every goal of the configuration passes: power 57.8 mW (at most 60.6), cell
area 6,204.0 um2 with the 364 spare cells (at most 6,823.4), setup slack
+102.1 ps (at least +50) and hold slack +12.3 ps (at least +10). The frozen
check holds ports, pins, pin order and outline to the 1.0 final DEF, and the
rebuilt LEF and pin table equal the committed ones. The record check was not
applicable, since the run wrote the 1.2 rows of runs/signoff.csv for the first
time.

Before and after
----------------

=====================================  ==================  ================
Figure                                 1.1 (eco1)          1.2
=====================================  ==================  ================
Power at TT on the workload            63.8 mW             57.8 mW
Clock network, registers, logic        5.50, 13.14, 3.90   5.13, 8.30, 3.15
SRAMs                                  41.26 mW            41.26 mW
Cell area, taps left out               6,823.4 um2         6,204.0 um2
Hold cells                             2,418               1,542
Synthesized cells                      36,386              31,594
Placed cells, taps left out            41,506              36,439
Setup slack, SS                        +59.5 ps            +102.1 ps
Hold slack, FF                         +12.6 ps            +12.3 ps
core_clk insertion, SS, late-derated   311.6 ps            314.6 ps
core_clk skew, SS                      36.6 ps             42.5 ps
IR drop VDD, VSS                       1.27, 1.08%         1.36, 1.38%
SLVT share                             1.1%                3.9%
Wire length                            347,305 um          321,122 um
=====================================  ==================  ================

The breakdowns are in runs/breakdown-1.1.rst and runs/breakdown-1.2.rst
(``make r12-breakdown``), the worst paths in runs/r12-first-signoff-paths.rst.
The worst setup path is no longer the 1.1 counter but the slot tracker's read
count into the aligner (+102.1 ps), with llr_ready into the south mapper's
output register next (+104.6 ps). The IR drop rose with the spare clusters
and the moved gates at the east edge (worst at x = 192.9 um), and stays within
the block's 1.5% share.

Hold cells by class, 1.1 and 1.2:

====================================  =====  =====
Class                                 1.1    1.2
====================================  =====  =====
into SRAM inputs                      846    469
input ports (chains in 1.2)           1,323  611
logic to register                     178    349
shift (scan in)                       71     113
all                                   2,418  1,542
====================================  =====  =====

The count misses its limit of 1,000 (``make r12-hold-check`` fails), after the
attempts of runs/r12-trials.rst. Release 1.2 is therefore not released.

Own checks on this layout
-------------------------

=========================  ======  ==============================================================
Check                      Result  Figures
=========================  ======  ==============================================================
r12-clock-check            PASS    insertion 314.6 ps late-derated, skew 42.5 ps, at SS, 8,192 sinks
r12-hold-check             FAIL    1,542 hold cells, limit 1,000
r12-hold-check-cases       PASS    2 cells fail a limit of 1, pass 2; a DEF without nets fails
r12-scan-sim               PASS    16 chains, 9,707 flops, 806 shifts
r12-equiv                  PASS    final netlist equal to the 1.1 RTL with scan_en 0, 16 s
r12-occ-sim, r12-xcheck    PASS    6 captures exact; 0 unknown of 7,380 samples
r12-vt-check               PASS    SLVT 1,425 of 36,439 cells, 3.9%
r12-floorplan-check        PASS    chain list agrees for 15 chains, pins on track
r12-ir-check               PASS    VDD 1.355%, VSS 1.379%, within 1.5%
r12-worst-paths            PASS    runs/r12-first-signoff-paths.rst
r12-views                  PASS    nine models within 0.5 ps of block timing on the in, llr and apb ports
r12-lef-check-cases        PASS    the good LEF passes, every bad copy fails
r12-bench                  PASS    30 runs, both simulators, the clear at 65,535 among them
=========================  ======  ==============================================================

Rebuilds
--------

From the same committed scripts, ``make final BUILD=build/flow10check`` rebuilt
the 1.0 final DEF byte for byte (sha256 aa9233d2... against build/flow), and
``make eco1-final`` on that rebuild gave the 1.1 final DEF byte for byte
(3b01a5ab...). The hooks in the 1.0 stage scripts therefore change nothing
without FLOW_VARIANT.

Not run
-------

A whole ``make signoff`` of the three releases from a clean checkout was not
run, since it takes about three hours. ``signoff run --release`` was not run
on 1.2, which is not released. The ports-only sign-off bench does not carry
the new run (its list holds the 12 runs that the sign-off command accepts), so
``+test=drop_saturate_clear`` runs only in ``make r12-bench``.
