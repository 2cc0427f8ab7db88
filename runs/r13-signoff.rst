Run r13-signoff: the four releases from a clean checkout
=========================================================

``make signoff`` ran from a fresh clone of commit 63144e6 (the lock copied in,
with the limits of the 1.25 GHz grade; no design input changed since faf19fb)
on an empty build link (/var/cache/summer_llr_rel13), with no other sign-off
run on the machine until the 1.3 sign-off run had ended. It started at 00:57
and ended at 05:33 on 2026-12-27 (16,600 s). It built the 1.0 and 1.2 layouts
side by side, the 1.3 ECO on 1.2's, the 1.1 ECO on 1.0's, signed off each of
the four configurations one after another and ran every own check of each
release beside the next sign-off run. It ended::

    summer_llr: SIGNOFF PASS summer_llr: 30 passed; not applicable: frozen, antenna, levels, faults
    summer_llr_eco1: SIGNOFF PASS summer_llr_eco1: 31 passed; not applicable: antenna, levels, faults
    summer_llr_r12: SIGNOFF PASS summer_llr_r12: 31 passed; not applicable: antenna, levels, faults
    summer_llr_r13: SIGNOFF PASS summer_llr_r13: 31 passed; not applicable: antenna, levels, faults
    signoff: 63 passed, 0 failed

The run was without SIGNOFF_RECORD, so runs/signoff.csv was left as it was;
each record check passed against the committed rows.

Steps
-----

All 63 steps passed:

- layouts and abstracts: layout, r12-layout, r13-layout, eco1-layout,
  views-abstract, r12-views-abstract, r13-views-abstract, eco1-views-abstract;
- sign-off runs: signoff, eco1-signoff, r12-signoff, r13-signoff;
- 1.0: clock-check, scan-sim, equiv, occ-sim, xcheck, vt-check,
  floorplan-check, ir-check, worst-paths, views, lef-check-cases;
- 1.1: the same eleven with the eco1- prefix;
- 1.2: the same with the r12- prefix, and r12-hold-check and r12-bench;
- 1.3: the same with the r13- prefix, r13-hold-check, r13-bench,
  r13-gds-layers, gds-layers-cases and r13-bench-fails-on-12.

Sign-off runs, each timed from its start to its report:

=======  ======  ==========  =========================
Release  Ended   Time        Verdict
=======  ======  ==========  =========================
1.0      02:03   3,134 s     SIGNOFF PASS, 30 passed
1.1      02:56   3,141 s     SIGNOFF PASS, 31 passed
1.2      03:55   3,449 s     SIGNOFF PASS, 31 passed
1.3      05:21   5,118 s     SIGNOFF PASS, 31 passed
=======  ======  ==========  =========================

The 1.3 run took 28 minutes more than 1.2's. Its bench has the tag race in
its mapping run, which the gate-level simulations and the mutant draws repeat
many times: the mapping run takes 17.6 s on the final netlist against well
under a second in RTL.

Layouts
-------

The four final DEFs came out byte for byte equal to the working build's, from
which the released figures were taken:

=======  ===============  ===========================
Release  SHA-256 (start)  Equal to the working build
=======  ===============  ===========================
1.0      aa9233d2         yes
1.1      3b01a5ab         yes
1.2      c56f9495         yes
1.3      270fe903         yes
=======  ===============  ===========================

Figures
-------

Every figure equals the README's for its release (1.0 and 1.1 have no
hold-cell check):

==================================  ============  ============  ============  ============
Figure (this run)                   1.0           1.1           1.2           1.3
==================================  ============  ============  ============  ============
Setup slack, SS                     +77.7 ps      +59.5 ps      +102.9 ps     +102.9 ps
Hold slack, FF                      +12.6 ps      +12.6 ps      +12.3 ps      +12.3 ps
Power at TT on the workload         63.8 mW       63.8 mW       57.8 mW       57.8 mW
Cell area, taps left out            6,821.3 um2   6,823.4 um2   6,160.8 um2   6,160.8 um2
Synthesized cells                   35,750        36,386        31,594        31,571
Hold cells (own check of 1.2, 1.3)  (no check)    (no check)    988           988
SLVT share (own check)              1.2%          1.1%          4.0%          4.0%
IR drop VDD, VSS (own check)        within 1.5%   within 1.5%   within 1.5%   1.34%, 1.38%
==================================  ============  ============  ============  ============

Sign-off's bench time
---------------------

Sign-off keeps the bench's runs under 40 s together. The twelve RTL runs of
each release took, by the Verilator wall times in each run's bench logs and
sign-off's figure rtl_simulation_s:

=======  ===========  ====================================
Release  All runs     Longest run
=======  ===========  ====================================
1.0      4.4 s        resets, 1.78 s
1.1      6.0 s        errors, 2.08 s
1.2      6.5 s        resets, 2.32 s
1.3      8.4 s        resets, 3.10 s; mapping 0.51 s
=======  ===========  ====================================

No bench check timed out or came within 10% of the limit (36 s), so no run
was shortened and no patience was set. The figure of 33 to 38 s written in
runs/r13-eco.rst for the twelve runs was the sum of the per-run times that
``make r13-bench`` prints, which run four at a time beside other work and
include the waits for the cores; sign-off's own figure for the 1.3 bench in
the release run was 7.2 s, and 8.4 s here. The cost of the longer bench shows
instead in the gate-level and mutant checks, which repeat the runs: the 1.3
sign-off run took 5,118 s against 1.2's 3,449 s.

Not run
-------

The run leaves out nothing that make signoff held at commit 63144e6. From
05:23, after its last sign-off run had ended, the sign-off run of release 1.4
ran beside its last own checks of 1.3.
