CI time
=======

CI (``.ci/run``, which runs ``bash scripts/ci.sh``) took 1,726 s in a fresh
clone at commit bbea719, against the requirements' aim of about 20 minutes.
Its steps ran one after another on eight cores. The sign-off function checks
took about 17 minutes, most of it the mutants, whose elaboration waited for a
whole bench build at ``-j 8``, and the testbench ran its 12 runs one at a
time in both simulators (about 8 minutes), with the Verilator model built at
its default optimisation.

Changes (commits from 0f0ceaf on, ``scripts/ci.sh``, ``tb/tb.mk``,
``tools/bench.mk``):

- The steps run in lanes on pinned core counts, 15 in all: the sign-off
  function checks with ``-j 11`` from the start; the flow through placement
  (``FLOW_THREADS=2``) beside the bench and the own simulations (2 cores);
  then the early sign-off run (``-j 3``) beside the checks of the placed
  design, which run one after another because each make call rehashes the
  flow's inputs.
- Each bench run is a make target of its own, so ``make -j`` runs them side
  by side, and the simulator takes one thread a run.
- The project's own Verilator pass runs only the bench runs that sign-off's
  bench check does not run on the same bench. Since sign-off builds the bench
  with BENCH_PORTS_ONLY, which leaves out the update-latency monitor, that is
  still every run, but at ``-O0`` the build takes 48 s instead of 463 s.

Every check stays: the step count (13) and each step's verdict line are as
before.

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - After (s)
   * - bench
     - 475
     - 56
   * - signoff-function
     - 1,060
     - 530
   * - signoff-early
     - 306
     - 493
   * - flow, floorplan, vt, equiv, scan-sim, equiv-scan-cases
     - 144
     - 168
   * - Total
     - 1,726 (CI at bbea719)
     - 570 (wall, fresh clone)

The "before" step times are from the old steps run one at a time in a clone of
0f0ceaf at six threads. The "after" figure is a fresh-clone run of
``.ci/run`` at the new split, taken while other work loaded the machine (load
average 1.8 to 5.4), so it is an upper figure. The early sign-off run is now
the longest lane. The synthesis script still asks for eight threads for a few
seconds, and the simulator's thread count in the own simulations is not
pinned.

A fresh clone of commit c244ef0, with the two IR case steps added (15 steps),
ran ``.ci/run`` in 644 s on an otherwise idle machine: ``ci: 15 passed, 0
failed``. The sign-off function checks took 624 s and the early sign-off run
561 s.

Release 1.2 with its own constraints
------------------------------------

A fresh clone of commit dcd24cc passed ``.ci/run`` with an empty HOME:
``ci: 22 passed, 0 failed`` in 1,060 s. The 1.0 sign-off function checks
(1,060 s) were the long pole, and the 1.2 ones took 730 s. The run shared the
machine with the last nine minutes of the 1.2 release run, so the figure is
an upper bound. The OCC simulation with its scan-leg assertion runs in the
steps occ-sim and check-cases.

Release 1.3
-----------

CI now runs the sign-off function checks of 1.3 on its patched copy in
place of 1.2's, the tag race (error_tag_clear and mapping) in the simulator,
and ``make r13-bench-fails-on-12``, which builds the 1.3 bench with
BENCH_PORTS_ONLY on the 1.2 RTL in Verilator and requires its ERROR_TAG
failure. A fresh clone of commit faf19fb passed ``.ci/run`` with an empty
HOME: ``ci: 24 passed, 0 failed`` in 1,100 s. The 1.3 sign-off function
checks were the long pole (1,100 s), then the 1.0 ones (1,026 s) and the
early sign-off run (591 s); the new steps took 1 s and 56 s. The run shared
the machine with the 1.3 release run, so the figure is an upper bound.

Release 1.4
-----------

CI now also runs the 1.4 flow through placement (``make r14-place
r14-ci-flow``), the grade's early sign-off run, the equivalence proof and
floorplan check of the placed 1.4 design, the OCC simulation at 800 ps and the
path classes' bad inputs. A fresh clone of commit a508f2c passed ``.ci/run``
with an empty HOME: ``ci: 30 passed, 0 failed`` in 1,285 s. The 1.3 sign-off
function checks were the long pole (1,285 s), then the 1.0 ones (1,182 s) and
the two early sign-off runs (754 and 630 s); the 1.4 flow through placement
took 32 s on two threads and its equivalence proof 30 s. The run shared the
machine with the 1.4 sign-off run, so the figure is an upper bound.

Release 1.5
-----------

CI now also runs the wide-bank derivative's flow through placement (``make
wide-place wide-ci-flow``), its early sign-off run, and the equivalence proof
and floorplan check of its placed design. A fresh clone of commit b6229a0
passed ``.ci/run`` with an empty HOME: ``ci: 34 passed, 0 failed`` in
2,173 s, far over the 20-minute aim. It shared the machine from start to end
with the 1.4 release run at ten jobs, which slowed every step: the 1.3 and
1.0 sign-off function checks took 2,173 and 2,039 s (1,285 and 1,182 s
beside a run at eight jobs before), and the three early sign-off runs 1,259
to 1,479 s each (630 to 754 s before). The derivative's own steps took 107 s
(flow), 53 s (equivalence) and 5 s (floorplan check). A second fresh clone, of commit 4de82e4, ran alone on the machine: ``ci: 34
passed, 0 failed`` in 1,794 s, still a third over the 20-minute aim. The 1.3
and 1.0 sign-off function checks took 1,794 and 1,658 s, and the three early
sign-off runs 1,097 to 1,289 s, which run side by side at two jobs each
beside the function checks at eight and five, 19 threads on 15 cores. The
third early run, the derivative's, is what the 1.5 steps added; giving the
early runs fewer neighbours, or running the derivative's after the others,
is untried.

Back under the aim
------------------

A fresh clone of commit 4ac8633, alone on the machine, in which the 1.3 copy's
sign-off function checks no longer ran coverage and each early sign-off run
started as soon as its own placement stood, passed ``.ci/run`` with an empty
HOME: ``ci: 34 passed, 0 failed`` in 1,466 s. The 1.3 function checks were
still the long pole (1,466 s, 1.0's took 1,262 s), and their bench check
showed why. Its Verilator model was compiled from 00:57:13 to 01:21:14, and
its twelve runs then took 0.2 to 3.2 s each. Sign-off builds the bench at
-Os, and the bench's one long function (tb/tb.mk) compiles on one core, which
took 24 minutes beside the other steps.

CI therefore keeps sign-off's lock and design checks on the 1.3 copy and runs
every 1.3 bench run in both simulators from our own -O0 build (``make
r13-bench``, which also keeps the white-box monitors that the sign-off bench
leaves out), in place of the two tag-race runs in the simulator. The 1.3
sign-off bench and coverage checks stay in ``make signoff`` and in every 1.3
release run. The 1.0 function checks take 10 jobs instead of 8. A fresh clone
of commit 6ab0136, alone on the machine, passed ``.ci/run`` with an empty
HOME: ``ci: 34 passed, 0 failed`` in 886 s.

=====================================  ===========  ===========
Step                                   4ac8633 (s)  6ab0136 (s)
=====================================  ===========  ===========
signoff-function (1.0)                 1,262        878
r13-signoff-function                   1,466        11
r13-tag-race / r13-bench               2            128
signoff-early                          892          831
r14-signoff-early                      733          678
wide-signoff-early                     707          672
total                                  1,466        886
=====================================  ===========  ===========
