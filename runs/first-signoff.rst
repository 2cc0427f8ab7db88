First whole sign-off run
========================

The first whole run of the sign-off command on the layout of commit 262e8fc
(``signoff run signoff/summer_llr.toml -j 8``, 50 minutes) passed 26 checks
and failed three:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
         fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL,
         after: [123.179 ns] MODEL MISMATCH: LLR beat with no codeword expected (slot 3 last 1)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 6.7306 % (at most 3), 47.1 mV at clkbuf_0__10811_ (192.294, 51.57)
         fail drop/VSS: 6.7146 % (at most 3), 47 mV at gen_lane[7].u_lane.u_bank.u_macro (209.834, 45.336)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for summer_llr
   figures: synth_cells=35750 cell_area_um2=6888.4 power_mw=64.441
            setup_slack_ns=0.084683 hold_slack_ns=0.009893
   SIGNOFF FAIL summer_llr (not signed off): 26 passed; failed: gatesim, ir, record

Slack passed in every mode at every corner (func setup +84.7 ps at SS, hold
+9.9 ps in shift at FF), as did clocks, electrical, crossings, equiv, rtl,
structure, placement, grid, routing, drc, lvs, coverage (100% of lines and
branches) and mutants (29 of 30, and 16 of 20 in control logic).

gatesim failed only in the bench's scan run, and only on the final netlist.
The run raises scan_en in mission mode, which the interface specification
says is ignored; the scan flops took scan_en directly, so every chain
shifted. The flow now gives the flops scan_en AND test_mode (commit
4290f2f). The synthesized netlist, which has no scan yet, passed.

The IR drop is more than twice the limit. The grid ended at M7 and was fed
at twelve points on M7 at an assumed 54 um pitch, and the southeast end of
the south leg lies more than 40 um from the nearest point. The grid is being
taken up to M9; the record of that run follows.

The record check needs runs/signoff.csv, which a run with ``--record``
writes once the figures settle.

The five surviving mutants are:

================  =====================================================================
Mutant            Why no test catches it
================  =====================================================================
7, 91 (all)       The scheduler's mapper-wait counter. Without it the mapper never takes
                  priority, which only slows a codeword under bank conflicts (1,381
                  core cycles against 454 in the peak run). The interface
                  specification bounded that time at 1,024 cycles after this run,
                  and the peak run now checks it.
103, 109          Lost resets of u_scheduler.issue_beat_valid and u_tracker.pending. Both
                  registers clear within one cycle of reset anyway, so only a reset far
                  shorter than the 40 ns minimum would show them.
107               A lost reset of u_tracker.table_index. An arm always writes the index
                  before anything reads it.
================  =====================================================================

In the CI run of commit 2334d1a (``bash scripts/ci.sh`` in a fresh clone,
13 passed, 0 failed, 31 minutes), the peak run's 1,024-cycle bound catches
mutants 7 and 91, so three survivors remain: 103, 107 and 109, all lost
resets that the reasons above cover.
