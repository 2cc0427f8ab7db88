Run r12-signoff: the three releases from a clean checkout
=========================================================

``make signoff`` ran from a fresh clone of commit 7e90797 on an empty build
link, with SIGNOFF_RECORD=1. It built the 1.0 and 1.2 layouts side by side,
the 1.1 ECO on the 1.0 database, signed off each of the three configurations
and ran every own check of each release. It took 9,875 s (peak resident set 20.0 GB) and ended::

    summer_llr: SIGNOFF PASS summer_llr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    summer_llr_eco1: SIGNOFF PASS summer_llr_eco1: 30 passed; not applicable: antenna, levels, faults, record
    summer_llr_r12: SIGNOFF PASS summer_llr_r12: 30 passed; not applicable: antenna, levels, faults, record
    signoff: 44 passed, 0 failed

The 1.0 and 1.1 final DEFs came out byte for byte as those of the earlier
runs (SHA-256 aa9233d2 and 3b01a5ab), and the 1.2 final DEF as those of the
trial folders of run r12-second (c56f9495). The 1.0 and 1.1 rows of runs/signoff.csv came out
unchanged, and the 1.2 rows were written anew (commit 44611c0).

Release 1.2
-----------

Every goal of the configuration passes, and so does every own check::

    figures: synth_cells=31594 cell_area_um2=6160.8 wire_length_um=3.2026e+05 power_mw=57.831
             setup_slack_ns=0.10286 hold_slack_ns=0.012276 exceptions=49 excepted_endpoints=15713
    PASS hold-buffers: 988 hold buffers (limit 1,000) in build/r12/final.def
    PASS insertion func core_clk SS 310.0 ps late-derated, 288.0 ps mean (limit 350)
    PASS skew func core_clk SS 41.0 ps (limit 80)
    PASS equiv: netlist of final.odb, 35894 cells, 9780 flops, 18 s, exit 0, equal to the RTL with scan_en 0
    PASS scan-sim: 16 chains, 9707 flops, 806 shifts, longest chain 678, 3205 bits checked
    PASS ir-check: VDD 1.339 %, VSS 1.377 % of 0.7 V, within the block's 1.5 %

The exception count rose from 48 to 49 and the excepted endpoints from 6,256
to 15,713 with the shift-mode hold exception, whose 9,457 D pins sign-off
counts among its excepted endpoints. The OCC simulation, with its new
assertion, passed for all three releases.

=====================================  ====================  ====================
Figure                                 1.2, run              1.2, this run
                                       r12-first-signoff
=====================================  ====================  ====================
Power at TT on the workload            57.8 mW               57.8 mW
Cell area, taps left out               6,204.0 um2           6,160.8 um2
Hold cells                             1,542                 988
Placed cells, taps left out            36,439                35,885
Setup slack, SS                        +102.1 ps             +102.9 ps
Hold slack, FF                         +12.3 ps              +12.3 ps
core_clk insertion, SS, late-derated   314.6 ps              310.0 ps
core_clk and ch_clk skew, SS           42.5, 5.0 ps          41.0, 5.0 ps
IR drop VDD, VSS                       1.36, 1.38%           1.34, 1.38%
SLVT share                             3.9%                  4.0%
Wire length                            321,122 um            320,264 um
=====================================  ====================  ====================

The breakdown of the layout is runs/breakdown-1.2.rst, its five worst paths of
each mode and corner runs/r12-signoff-paths.rst and its models against block
timing runs/r12-signoff-models.rst (all generated from this run). The spare
list (doc/spares.rst) was generated again from this layout, on which 11 of
the 364 spare cells sit up to 0.3 um from their places in the first layout.

Hold cells by class
-------------------

======================================  ===================  ========
Class                                   r12-first-signoff    this run
======================================  ===================  ========
SRAM inputs                             469                  460
Shift hops (scan in)                    113                  117
Logic to register                       349                  46
in\_ port chains                        292                  292
apb\_ port chains                       315                  70
Other inputs                            4                    3
Total                                   1,542                988
======================================  ===================  ========

Not run
-------

The run leaves out nothing that make signoff holds. The release bars of 1.2
were run after it on the same build (runs/release-1.2.rst).
