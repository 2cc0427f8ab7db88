Release 1.2
===========

Release 1.2 is the design at commit 44611c0: the function of 1.1, laid out
afresh by the 1.2 flow with its own constraints. Its build is that of commit
7e90797, since the two commits after it add only documents, the record of run
r12-second and the 1.2 figures of run r12-signoff in runs/signoff.csv. On the
clean clone in which ``make signoff`` had rebuilt and signed off all three
releases from an empty build link (run r12-signoff), the checkout was moved to
commit 44611c0, and the release bars were run on the same build with an
output folder of their own:

.. code-block:: text

   signoff run signoff/summer_llr_r12.toml --release -j 6 --out build/signoff/release12

   PASS  rebuilt      2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS summer_llr_r12: 31 passed; not applicable: antenna, levels, faults

The run took 4,291 s at six jobs. It ran beside the last own checks of run
r12-signoff and, for its last 10 minutes, beside CI runs.
report.json gives verdict PASS with release set and no check left out, and
the figures equal those of run r12-signoff (setup +102.9 ps, hold +12.3 ps,
57.8 mW, 6,160.8 um2), which the record check compared with the committed
file. No item was open, so signoff/pending stays empty. Antenna (no antenna
rules in the kit), levels (no hardened block) and faults (no special faults
listed) have nothing to judge.

The own checks of 1.2 all passed in run r12-signoff, among them the hold-cell
count (988 against 1,000), the clock check, the equivalence proof of the
final netlist, scan shift, the OCC simulation with its scan-leg assertion,
the views and the bench. Releases 1.0 (commit 770a3a1) and 1.1 (commit
79f5e5c) are unchanged, and make still rebuilds their layouts byte for byte.
