Second whole sign-off run
=========================

``SIGNOFF_RECORD=1 make signoff`` at commit aa62137 rebuilt the layout with
the M8 and M9 mesh and the gated scan enable (10 minutes), ran the whole
sign-off (45 minutes) and the own checks. The figures went to
``runs/signoff.csv``, which this run generated.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 9 pins over; worst scan_out_gate_11/B 0.3638 ns (at most 0.32)
   FAIL  gatesim      23 of 24 items passed
         fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL,
         after: [122.291 ns] MODEL MISMATCH: LLR beat with no codeword expected
   PASS  ir           2 of 2 items passed
   figures: power_mw=64.297 setup_slack_ns=0.09723 hold_slack_ns=0.01128 cell_area_um2=6866.6
   SIGNOFF FAIL summer_llr (not signed off): 26 passed; failed: gatesim, electrical

IR drop now passes (0.98% on VDD and 1.25% on VSS in runs/ir-grid.rst), and
so do slack, clocks, routing, drc, lvs, power, coverage and mutants. Of the
own checks, clock-check, occ-sim, xcheck, vt-check and floorplan-check
passed. scan-sim failed to compile the routed netlist, whose filler cells
have no model; with fillers dropped like the taps it passes on the same
netlist (16 chains, 806 shifts, 3,205 bits checked).

The electrical miss is the test_mode net at the scan-output gates: the
stitch placed each gate at its chain's last flop, so test_mode ran to nine
of them across the die, and the layout tool's repair leaves that net alone
because case analysis holds it constant. The gates now stand at their ports
on the south edge, beside the test_mode pin.

The gatesim miss is in the bench, not the netlist. The scan run shifts
chain 15 with every chain stitched, which in a netlist shifts every flop, and
its LLR and ingress monitors went on judging the ports during the shift. The
interface specification gives the ports no meaning in shift, and the run
resets the block after each shift, so the monitors now pause from the start
of the shift until that reset.

With both fixes (commit bbea719), ``signoff run --only gatesim,electrical``
on the rebuilt layout passes: electrical 19 of 19 and gatesim 24 of 24.
