Release 1.1
===========

Release 1.1 is the design at commit 79f5e5c: release 1.0 with DROP_COUNT
cleared by a write, made as the ECO of run eco1. Its build is that of commit
4ed4a61, since 79f5e5c adds only the recorded 1.1 figures (runs/signoff.csv).
On the clean clone in which ``make signoff`` had rebuilt 1.0 and the ECO from
an empty build link (run eco1), the checkout was moved to 79f5e5c and the
release bars were run on the same build with an output folder of their own:

.. code-block:: text

   signoff run signoff/summer_llr_eco1.toml --release -j 8 --out build/signoff/release11

   PASS  frozen       7 of 7 items passed
   PASS  rebuilt      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS summer_llr_eco1: 31 passed; not applicable: antenna, levels, faults

The run took 3,596 s beside the last own checks of run eco1. report.json gives
verdict PASS with release set and no check left out, and the figures equal
those of run eco1 (setup +59.5 ps, hold +12.6 ps, 41,506 routed cells, 63.8
mW), which the record check compared with the committed file. No item was
open, so ``signoff/pending`` stays empty. Antenna (no antenna rules in the
kit), levels (no hardened block) and faults (no special faults listed) have
nothing to judge. Release 1.0 stays commit 770a3a1 (runs/release-1.0.rst), and
make still rebuilds its layout unchanged, as run eco1 shows.
