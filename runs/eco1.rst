Run eco1: DROP_COUNT cleared by a write, as an ECO on release 1.0
=================================================================

Release 1.1 lets firmware clear DROP_COUNT by writing it (*Summer-LLR
interface*, sections APB and Where requests meet). Release 1.0 was signed off,
so the change was made as an ECO on its routed database: the 1.0 RTL and
scripts stay as they are and still rebuild the 1.0 layout, the RTL and bench
changes are patches in eco/ that make applies to a copy under build/eco1/src,
and the ECO stage (``flow/eco1.tcl``, ``flow/eco1_repair.tcl``, driven by
``eco/eco.mk``) works on build/flow/final.odb. Release 1.1 has its own sign-off
configuration, signoff/summer_llr_eco1.toml, with the same locked limits.

The patch
---------

``eco/rtl.patch`` adds the decode of a DROP_COUNT write to core_regs
(``drop_count_clear``, a register access that writes word 7), the clear to
slot_tracker's counter, and the wire between them in summer_llr. A clear loads
the count with the drop of its own cycle, so a drop that meets the clear is
counted. ``eco/bench.patch`` clears the count in the reference model, makes
apb_table drop two beats before its write to DROP_COUNT so that a clear can be
seen, adds the run drop_clear (also called at the end of errors, since
sign-off's bench has its twelve runs already), and keeps a TABLE_HI word that
ended with apb_pslverr in the table history as a possible value.

drop_clear clears after drops with several data values and byte offsets, at
saturation (65,535 plus three drops, then one more after the clear), in a
sweep that moves one dropped beat, and then trains of 16 beats, one core
cycle at a time across the clear, during a core reset (two writes and a read,
all refused, and the drops held at the port counted after the release), and
with the reset's release stepped across a write in 2 ns steps. A white-box
watch, left out of sign-off's ports-only build as the latency monitor is,
checks the same-cycle rule exactly: the count after a clear equals the drops
in or after the clear's cycle, and the sweep must place drops from two cycles
before to two after.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench against RTL
     - Runs
     - Result
   * - Patched bench, patched RTL, simulator (``make eco1-bench-sim``)
     - 14
     - all pass (drop_clear 0.8 s)
   * - Patched bench, patched RTL, Verilator, with and without BENCH_PORTS_ONLY
     - 14 each
     - all pass (errors 9.0 s, drop_clear 5.1 s ports-only)
   * - Patched bench, 1.0 RTL
     - drop_clear, errors, apb_table
     - all three fail, e.g. ``MODEL MISMATCH: read of 0x01c gave 0x00000002, expected 0x00000000``
   * - 1.0 bench, patched RTL
     - 13
     - all pass (see below)
   * - Patched bench, RTL that loses the same-cycle drop
     - drop_clear, errors
     - white-box build fails (``DROP_COUNT reads 0, expected 1``); ports-only build passes

The 1.0 bench was expected to fail on the patched RTL, since it writes
DROP_COUNT and expects no change. It passes, because its only such write
comes while the count is 0, so a clear cannot be told from no change. The
change to apb_table is what tells the two releases apart. The ports cannot
show in which core cycle a clear acts, so sign-off's ports-only bench passes
an RTL that loses the drop of the clear's own cycle; only ``make eco1-bench``
(in CI) checks that rule. Sign-off's mutants for 1.1 drew none in the patched
lines, and the three survivors are those of 1.0 (lost resets 103, 107, 109).
A clear meeting a drop at 65,535 is not tested, since it needs another 65,535
drops.

The cone
--------

Before the first ECO run, ``scripts/eco_cone.py`` took the fan-in cones of
the 16 ``u_tracker.drop_count`` registers from both syntheses. The patched
synthesis (36,386 cells against 35,750, since the small change moves the
synthesis elsewhere too) gives a cone of 95 cells with 33 leaf nets: the
registers' own outputs, address_q[11:2], write_q, busy_q and table_wait_q of
core_regs, the aligner's drop, the core reset synchronizer and the ports
core_rst_n and test_mode (the reset's test bypass). The 1.0 cone had 72 cells
and 20 leaves. The goals of the 1.1 configuration were set from these counts
before the first ECO run: at most 150 cells added and 120 removed, to leave
room for repair buffers, no cell moved, and at most 300 nets rerouted.

Only the cones are copied. Everything else in the patched netlist is
synthesis noise around an unchanged function, which the equivalence proof of
the final netlist against the patched RTL confirms.

The ECO stage
-------------

``flow/eco1.tcl`` reads the 1.0 database, removes the fill, creates the new
cells and nets, joins the leaves to the 1.0 nets on the same register outputs
(a port leaf to the output of the port's buffer), moves the registers' D pins
to the new cones, and sweeps back from the old D nets every cell that then
drives nothing. Each new cell starts at the mean of the pins that it
connects to and is legalized with every 1.0 cell locked; the farthest moved
2.3 um. Nets that gained or lost pins (48) lose their wires, and the router
wires them and the 95 new nets incrementally. The 1.0 fill goes back wherever
no new cell sits (488,842 of 489,067 cells) and new fill closes the gaps.

``flow/eco1_repair.tcl`` then times the routed ECO on sign-off's extraction of
it (``signoff run ... --only parasitics`` on the routed DEF) and repairs only
the new cells: every 1.0 cell and the clock nets are held. It aims the new
paths at 60 ps of setup slack, so that they stay off the block's worst-path
list, and repairs hold only on a miss in the new paths, since the tool's hold
repair would otherwise pad 235 of the 1.0 paths that sign-off passed (143
buffers in a trial).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths into DROP_COUNT, func, SS / FF
     - Setup (ps)
     - Hold (ps)
     - Parasitics
   * - Routed ECO, before repair
     - +25.1
     - +23.3
     - sign-off extraction
   * - After repair (5 new cells moved to a faster Vt)
     - +48.2
     - +23.7
     - flow extraction, same rules file
   * - Block worst, sign-off run of 1.1
     - +59.5
     - +12.6
     - sign-off

The critical new path is the counter's increment, a chain of 15 two-input
gates from drop_count[0] to drop_count[14] that the patched synthesis built.
The repair reached 48.2 ps with only the new cells free, short of its 60 ps
aim, and the sign-off extraction reads +59.5 ps. The block's worst setup slack
moves from +77.7 ps (1.0, run fourth-signoff) to that path. Hold stays on a
1.0 path at +12.6 ps.

Two faults were found by sign-off on the way. The first run's electrical
check failed port_buffers on core_rst_n, since the new cone read the port's
net directly; leaves on a port now take the buffer's output. Its goals failed
nets_rerouted at 2,120 against 300: the repair stage had wired again every net
of every cell that was not locked, and the SRAMs, taps and clock cells are
fixed rather than locked. It now wires again only the nets of the ECO's own
cells, and 210 nets differ from 1.0 (53 changed, 62 removed, 95 added). That
first run read +72.5 ps of setup slack and the corrected layout +59.5 ps. The
two layouts differ in the cone's reset leaves and in the rewired SRAM nets,
and which of them moved the 13 ps was not traced.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off frozen)
     - Goal
     - Result
   * - cells_added
     - at most 150
     - 95
   * - cells_removed
     - at most 120
     - 62
   * - cells_resized
     - (not bounded)
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 300
     - 210

[frozen] keeps ports, pins, pin_order, outline, clock_tree and placement
against the 1.0 final DEF, and lists the 62 removed cells under except. That
list is written by ``make eco1-frozen-list`` (``scripts/eco_frozen.py``) from
the ECO stage's cell list and committed. The LEF and the pin table rebuilt
from the 1.1 layout equal the committed 1.0 ones, which sign-off's rebuilt
check holds.

The change needs base layers: 62 cells were removed and 95 placed, and the
block has no spare cells, so 1.1 needs a full mask set. A metal-only fix after
mask release would need spare gates placed with 1.0 near the logic likely to
change (for this change about 60 gates of the AO, OA, OR and inverter kinds,
within a few micrometres of the counter) and spare flip-flops for changes
that add state.

Time
----

Both columns come from the clean-checkout ``make signoff`` below, in which the
1.0 layout ran first and the ECO stage beside the 1.0 sign-off run.

.. list-table::
   :header-rows: 1

   * - Step
     - ECO (s)
     - 1.0 from scratch (s)
   * - Patched copy and synthesis
     - 6
     - 6
   * - Cone extraction
     - 6
     -
   * - Layout: the ECO stage, against floorplan to final
     - 43
     - 318
   * - Sign-off extraction of the routed ECO, for the repair
     - 501
     -
   * - Repair on that extraction
     - 54
     -
   * - GDS
     - 64
     - 70
   * - Total
     - 681
     - 394

The layout work takes 43 s against 318 s for the 1.0 stages, but the sign-off
extraction that the repair times on (three corners, beside the 1.0 sign-off
run) makes the whole ECO stage longer than a rebuild of the 1.0 layout.

Sign-off
--------

``make signoff`` from a clean clone of commit 4ed4a61 on an empty build link,
with SIGNOFF_RECORD=1 so that the 1.1 figures were written to
runs/signoff.csv for the first time (the 1.0 rows came out unchanged), took
7,533 s and passed all 28 steps:

.. code-block:: text

   summer_llr: SIGNOFF PASS summer_llr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   summer_llr_eco1: SIGNOFF PASS summer_llr_eco1: 30 passed; not applicable: antenna, levels, faults, record
   signoff: 28 passed, 0 failed

   PASS  frozen       7 of 7 items passed
   PASS  goals        9 of 9 items passed
   PASS  rebuilt      2 of 2 items passed
   figures: synth_cells=36386 cell_area_um2=6823.4 wire_length_um=3.4731e+05 power_mw=63.816
            setup_slack_ns=0.059452 hold_slack_ns=0.01264

The record check is not applicable in a recording run; the release run of 1.1
(runs/release-1.1.rst) compares against the committed file. The own checks on
the 1.1 layout all passed: equivalence of the final netlist with the patched
RTL (41,515 cells, 9,724 flops, 23 s), scan shift through all 16 chains (9,707
flops), the OCC and four-state simulations on the patched copy, SLVT 474 of
41,506 cells (1.1%), the floorplan check (utilization of the final
layout 53.8%, as in 1.0, and the 1.0 chain list), IR 1.27% on VDD and 1.08% on VSS
of 0.7 V, the clock check (core_clk 311.6 ps late-derated at SS against 311.1
ps in 1.0, skew 36.6 ps and 2.2 ps), the nine timing models read back and
compared with block timing, and the LEF checks. The nine models agree with block timing
within 0.4 ps on the in\_, llr\_ and apb\_ ports (runs/eco1-models.rst, generated),
and the five worst paths of each mode and corner are in runs/eco1-paths.rst
(generated). The same equivalence proof of
the 1.1 layout against the 1.0 RTL does not pass (exit 2, no relation between
the registers found within its budget).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (fourth-signoff)
     - 1.1 (this run)
   * - Setup, worst
     - +77.7 ps
     - +59.5 ps (the new counter's increment)
   * - Hold, worst
     - +12.6 ps
     - +12.6 ps
   * - Cells at synthesis, routed
     - 35,750, 41,473
     - 36,386, 41,506
   * - Cell area
     - 6,821.3 um2
     - 6,823.4 um2
   * - Wire
     - 346,960 um
     - 347,310 um
   * - Power, workload
     - 63.8 mW
     - 63.8 mW

What was not run
----------------

The ports-only sign-off bench cannot check the same-cycle rule (above). The
ECO's timing repair reached 48.2 ps on the flow's extraction, not its 60 ps
aim. No metal-only variant was tried, since the block has no spare cells.
