Run r13-first-signoff: ERROR_TAG from a drop that meets the clear, in metal only
================================================================================

Release 1.3 loads ERROR_TAG with the tag of a drop in the core cycle of an
ERROR.drop clear (*Summer-LLR interface*, section Where requests meet). The
1.2 masks stand, so the change is a metal-only ECO on the routed 1.2 database
(build/r12/final.odb). The RTL and bench changes are patches in eco/
(``rtl13.patch``, ``bench13.patch``) that make applies to a copy under
build/r13/src after the 1.1 and 1.2 patches. The ECO stage is
``flow/eco13.tcl``, driven by ``r13/r13.mk`` (``make r13-flow``), and 1.3 has
its own sign-off configuration, signoff/summer_llr_r13.toml.

The fix
-------

In the 1.2 netlist each of the twenty ERROR_TAG bits takes an OAI22 of a load
net and a hold net, buffered from one AO21 and one OR3 of the tracker::

  load = (drop & !error[0]) | reset      AO21 _38173_
  hold = reset | !drop | error[0]        OR3  _38174_

The ERROR.drop clear already exists in error[0]'s next-state gate (OA331
_37944_) as two nets: ``_16447_``, low for a write to ERROR, and ``_04606_``,
the inverted write data bit 0. The new load condition needs ``!error[0] |
clear`` where the AO21 takes ``!error[0]``, and its complement where the OR3
takes ``error[0]``:

  keep_n = OAI21(_16447_, _04606_, error[0])   spare_15_3, OAI21x1
  kept   = INV(keep_n)                         spare_15_6, INVx2

The stage finds every one of these cells from the registers that they serve
and stops if a master or a connection is not what it expects, so it cannot
run on another layout by mistake. It then picks the nearest cluster that has a
free OAI21 and a free inverter (every input on the cluster's tie net, no output
net). Cluster 15 is the first of the two clusters placed at the centre of the
register block's cells (core_regs). The tracker's error logic was placed
beside the register block, whose decode drives it, so the cluster lies 3.2 um
from the four gates that the fix joins. The three clusters at the tracker's
own centre lie 23 to 37 um away, to the west. Its OAI21 and its first inverter were
the obvious choice, since the fix needs exactly one of each. A NOR2 for the
clear alone would have needed a third gate. The spares and the tie net are
dont_touch, which also bars a change of their pins, so the stage lifts that
for the rewiring and sets it again.

The rewiring takes the two spares' inputs off the tie net ``spare_15_low``,
puts them on the nets above, connects their outputs to two new nets and moves
the AO21's A2 and the OR3's C onto them. Seven nets change pins, and only
those lose their wires (incremental global route, their wires destroyed,
detailed route). From ``build/r13/reports/eco13.rpt``:

.. code-block:: text

   nets with changed pins 7: _00568_, _04606_, _15552_, _16447_, eco13_error_keep_n, eco13_error_kept, spare_15_low
   instances 552400 with fill and taps, none added, removed, moved or resized
   router markers 0

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Net
     - Role
     - Before (um)
     - After (um)
   * - eco13_error_keep_n
     - new, spare_15_3/Y to spare_15_6/A and the AO21's A2
     - 0
     - 6.97
   * - eco13_error_kept
     - new, spare_15_6/Y to the OR3's C
     - 0
     - 7.39
   * - _16447_
     - write to ERROR, gains the OAI21's A1
     - 4.11
     - 9.21
   * - _04606_
     - data bit 0 inverted, gains the OAI21's A2
     - 20.54
     - 27.60
   * - _15552_
     - error[0], gains the OAI21's B and loses the OR3's C
     - 9.23
     - 12.38
   * - _00568_
     - error[0] inverted, loses the AO21's A2
     - 2.02
     - 1.69
   * - spare_15_low
     - the cluster's tie net, loses three inputs
     - 8.19
     - 7.99

The stage takes 41 s. A text comparison of the two DEFs finds the
COMPONENTS and SPECIALNETS sections equal and exactly these seven nets
different, so the router moved no neighbour here. Run twice, it gives the same
DEF byte for byte.

The new path runs from the address registers through the decode into the tag
registers. On the flow's extraction its setup slack is +278.3 ps
(``u_core_regs.address_q[7]`` to ``u_tracker.error_tag[0]``, through both
spares) and its hold slack at the fast corner +60.2 ps (from
``u_core_regs.data_q[0]``), so the fix needs no timing repair, and the
spares' x1 drive is enough.

Sign-off
--------

Run r13-first-signoff is ``signoff run signoff/summer_llr_r13.toml -j 8`` on
that layout in the working build, with the build/r13/src copy patched before
the bench patch was in (the 1.2 bench on the 1.3 RTL). Every check passed but
record, which had no 1.3 row yet::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  goals        15 of 15 items passed
  SIGNOFF FAIL summer_llr_r13 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

[frozen] holds ports, placement, base_layers, clock_tree, pins, pin_order and
outline against the 1.2 final DEF with no except, and every item found 0
changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - 1.2 (run r12-signoff)
     - 1.3 (run r13-first-signoff)
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 0
     - (not held)
     - 0, 0, 0, 0
   * - nets_rerouted
     - exactly 7
     - (not held)
     - 7
   * - Setup slack, SS
     - at least +50 ps
     - +102.9 ps
     - +102.9 ps
   * - Hold slack, FF
     - at least +10 ps
     - +12.3 ps
     - +12.3 ps
   * - Power, TT, workload
     - at most 60.6 mW
     - 57.8 mW
     - 57.8 mW
   * - Cell area, taps left out
     - at most 6,823.4 um2
     - 6,160.8 um2
     - 6,160.8 um2
   * - Synthesized cells (the resynthesized RTL)
     -
     - 31,594
     - 31,571

The nets_rerouted goal is exactly the seven nets above. Equivalence compares
the final netlist with the 1.3 RTL resynthesized by the 1.2 script
(build/r13/synth.v), and the rtl check with the patched RTL itself. Both
pass. ``make r13-equiv`` proves the same with the equivalence checker in 20 s.
The same proof of the 1.2 netlist against the 1.3 RTL did not end in a proof
(the checker ran out of its time budget, exit 2), which counts as a fail.

The own checks of 1.2 pass on the 1.3 layout: 988 hold cells (``make
r13-hold-check``), the clock check, 16 chains and 9,707 flops shifted (``make
r13-scan-sim``, with the 1.2 chain list, since no chain was restitched), the
OCC simulation, the four-state check, the Vt and floorplan checks, and the
LEF and pin table rebuilt from the 1.3 layout, equal to the committed ones.

The GDS
-------

``make r13-gds-layers`` compares the 1.2 and 1.3 GDS layer by layer
(``scripts/gds_layers.py``, report in runs/gds-layers-1.3.rst). The masks of
twelve layers differ, M2 to M7 and V1 to V6. M1 has 28 shapes changed (the
bottom enclosures of the V1 vias on the spares' pins) under the same mask.
No layer below M1 differs: diffusion, gate, the local interconnect, V0 and the
Vt layers are those of 1.2. The check fails on a moved gate shape, a moved
cell and a missing file (``make gds-layers-cases``).

The bench
---------

``eco/bench13.patch`` gives the reference model the 1.3 rule and adds the run
error_tag_clear, which sign-off's bench check also runs at the end of
mapping, because its twelve runs are all taken. ERROR.drop is set by a first
drop, then cleared against a second drop with another tag at five clock
phases that put the drop 250 ps apart against the clear, 35 steps in all.
With the define BENCH_PORTS_ONLY the reads must be all 0 and then all 1, and
the first 1 must come less than a core cycle after the last 0, which places
it in the clear's own cycle. A white-box watch in the other build counts the
drops in each core cycle around the clear (3 or 4 in the clear's own cycle
over seeds 1 to 10). The test then holds the core in reset during a clear and
a drop (the write must end with apb_pslverr and no beat may be accepted),
steps the reset's release from 6 ns before to 18 ns after a racing clear, and
repeats the same-cycle race 200 ns after a release.

``make r13-bench-fails-on-12`` builds the 1.3 bench with BENCH_PORTS_ONLY on
the 1.2 RTL and requires it to fail on ERROR_TAG::

  BENCH FAIL: ERROR.drop clear against a drop at phase 222, lag 10: ERROR_TAG reads 0x0102a351 with ERROR.drop 1, expected ERROR_TAG 0x0105c792 with ERROR.drop 1 or ERROR_TAG 0x0102a351 with ERROR.drop 0

On the 1.3 RTL all 32 runs of ``make r13-bench`` pass in both simulators.
Mapping now takes 27.2 us of simulated time, about 2 to 3 s in Verilator, and
the twelve sign-off runs together 33 to 38 s under load, close to sign-off's
40 s limit. (That sum was of the per-run times that make r13-bench prints, four
runs at a time beside other work. Sign-off's own figure, rtl_simulation_s, was
7.2 s in the release run and 8.4 s in run r13-signoff; see runs/r13-signoff.rst.)

Weaknesses of the test, as found while writing it: at the ports the release
sweep also accepts the 1.2 outcome, so there only the same-cycle sweep and the
replay after a reset tell the releases apart; a refused clear carried out just
after the release would not show at the ports; only ERROR bit 0 is raced, one
drop a step. Run r13-first-signoff ran the 1.2 bench, so its bench, gatesim
and mutant figures are those of the 1.2 bench on the 1.3 RTL. The release run
repeats them with the 1.3 bench.
