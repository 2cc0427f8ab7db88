Release 1.3
===========

Release 1.3 is the 1.2 layout with the metal-only fix of run
r13-first-signoff (runs/r13-eco.rst): a drop in the core cycle of an
ERROR.drop clear loads ERROR_TAG. The release bars were run on the working
build, whose 1.3 layout the committed scripts rebuild byte for byte, with the
checkout at commit faf19fb, which adds the 1.3 rows of runs/signoff.csv, and
the 1.3 bench patch in the patched copy:

.. code-block:: text

   signoff run signoff/summer_llr_r13.toml --release -j 6 --out build/signoff/release13

   PASS  frozen       7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        15 of 15 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS summer_llr_r13: 31 passed; not applicable: antenna, levels, faults

The run took 5,527 s at six jobs. For its first 18 minutes it shared the
machine with the killed make signoff below, and for 18 minutes near its end
with CI.
[frozen] found 0 changes in ports, placement, base_layers, clock_tree, pins,
pin_order and outline against the 1.2 final DEF, with no except. The goals
held cells_added, cells_removed, cells_moved and cells_resized at 0 and
nets_rerouted at exactly 7. The figures equal those of run r13-first-signoff
(setup +102.9 ps, hold +12.3 ps, 57.8 mW, 6,160.8 um2), which the record
check compared with the committed file. The bench and gatesim checks ran the
1.3 bench, whose mapping run ends with the tag race, on the RTL and on both
netlists. The mutant draw put none in the lines that the 1.3 patch changes,
and its three survivors are those of 1.0 (lost resets 103, 107 and 109). The
DRC check ran the deck on 106 of the die's 529 windows, as it does for every
release. No item was open, so signoff/pending stays empty. Antenna (no
antenna rules in the kit), levels (no hardened block) and faults (no special
faults listed) have nothing to judge.

The own checks of 1.3 passed on the same build with sign-off's extraction of
run r13-first-signoff, which is that of this layout: the clock check, 988
hold cells, scan shift of all 16 chains, equivalence with the 1.3 RTL, the OCC
and four-state simulations, the Vt, floorplan and IR checks, the worst paths,
the views with their read-back and LEF cases, the GDS layer comparison and
its cases, the 32 runs of ``make r13-bench`` and ``make
r13-bench-fails-on-12``.

Make signoff from a clean checkout
----------------------------------

A clean-checkout ``make signoff`` of commit 774d3ed (the build inputs of
faf19fb), started beside this release run, was killed by the kernel's
out-of-memory killer in the 1.0 sign-off run: that process held 19.3 GB, and
the release run's about as much. It is no sign-off result. Before the kill it
had built all four layouts, and the 1.0, 1.1, 1.2 and 1.3 final DEFs equal
those of the working build byte for byte. It had also passed the 1.0 own
checks that need no sign-off output, and r13-layout and r13-views-abstract.
Two sign-off runs do not fit side by side in 47 GB. A clean-checkout ``make
signoff`` of all four releases takes about four hours on its own, so it was
restarted only after this run, from a fresh clone of faf19fb on an empty
build link. That second run was stopped with its session after 1.0 and 1.1 had
passed, and gave no result. The third, from a fresh clone of commit 63144e6
(faf19fb's design inputs with the lock copied in), ran to its end alone among
sign-off runs: SIGNOFF PASS for all four configurations, 63 steps passed and
0 failed, in 16,600 s, with all four final DEFs byte for byte those of the
working build (run r13-signoff, runs/r13-signoff.rst).
