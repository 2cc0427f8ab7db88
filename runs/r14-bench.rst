Run r14-bench: the 1.3 bench at 800 ps, and the 1.4 bench
==========================================================

The 1.3 bench at 800 ps
-----------------------

The 1.25 GHz grade first ran the 1.3 bench unchanged on its RTL (the 16 runs
of 1.3 in both simulators with +period_ns=0.8, commit 1b90c10 and later; now
``make r14-bench-13``). 28 of the 32 runs pass. The errors and drop_clear runs fail in both
simulators, each on one line of the bench's own sweep check::

  [112594.172 ns] drops at core cycles -3 to 3 from the clear (cycle:drops): -3:0 -2:10 -1:9 0:0 1:10 2:0 3:10
  [112594.172 ns] ERROR: the sweep put no drop 0 core cycles from the clear
  [120170.888 ns] test errors: 70734 beats accepted, 6 dropped, 8 codewords out, 2 bench errors, 0 model mismatches

Both runs sweep a register clear against dropped beats one core cycle at a
time, and require drops in every core cycle from -2 to +2 of the clear. Each
step starts from a pclk edge. At 800 ps pclk is exactly five core cycles, so
every step meets the clear at the same core phase, and with ch_clk at 25/16 of
a core cycle the drops then fall in only some of the cycles. Where they fall
depends on the clock phases that the run's seed draws at the start. At 888.9
ps, pclk is 4.5 core cycles and the steps alternate between two phases, which
is why the same runs pass at 1.125 GHz. No run shows a model mismatch: the
design answers every access as the reference model does, and only the
bench's coverage of the race falls short.

``make r14-bench-13-phases`` runs both tests in Verilator at seeds 1 to 7
(scripts/sweep_cover.py reads the logs):

====  ==================================  ==================================
Seed  errors: cycles reached (-3 to 3)    drop_clear: cycles reached
====  ==================================  ==================================
1     -2 -1 1 2 (0 missed)                -3 -2 0 1 3 (-1 and 2 missed)
2     all                                 all
3     all                                 all
4     all                                 all
5     all                                 all
6     -2 -1 1 3 (0 and 2 missed)          -2 -1 1 2 (0 missed)
7     all                                 all
====  ==================================  ==================================

Together the seeds reach every cycle from -2 to +2 with no other bench error
and no model mismatch, and the check fails on seeds 1 and 6 alone
(``make r14-bench-13-phases-cases``).

Sign-off's own bench check of the 1.4 configuration (run r14-first-signoff)
passed its errors run. An earlier version of this record put that down to
other clock phases. The cause is simpler: sign-off builds the bench with
BENCH_PORTS_ONLY, which leaves the core-side sweep check out, so that check
never ran there. The four failing runs stay runnable as ``make r14-bench-13``,
a listed weakness of the 1.3 bench found at 800 ps.

The 1.4 bench
-------------

The cause lies in the stimulus. Each sweep step starts from a pclk edge, the
clear leaves on a pclk edge, and the dropped beats leave on ch_clk edges. At
800 ps the pclk edge fixes the clear's core phase, and for a given ch_clk
phase at that edge the ch_clk edges fall in only some core cycles around the
clear (consecutive ch_clk edges are 1.5625 core cycles apart). pclk offers
five ch_clk phases, 250 ps apart, since pclk is 3.2 ch_clk periods. Which of
them the steps start at depends on the run's history, and in the failing runs
every step started at the same one.

A first attempt followed the suggested form and added to each step's delay a
fraction of a core cycle that grows with the step (the step number times the
golden ratio, modulo one). It left the miss in place: at seeds 1 and 6 in
Verilator and at all seven seeds in the simulator, core cycles 0 and 2, or -1
and 2, still got no drop. A later start within the step moves the drops to
later ch_clk edges of the same grid, and never off it.

eco/bench14.patch, applied after the 1.3 patches, instead starts step k from
the first pclk edge that falls in fifth k mod 5 of the ch_clk period, measured
from ch_clk's last rising edge. It waits at most 40 pclk edges and fails the
run if none is found. It changes no check, reference model or FIGURE line and
no other run. With ch_clk at 1 ns, where pclk offers one ch_clk phase, the
step fails the run as it should (``make r14-sweep-phase-cases``). The 1.4
bench is the 1.3 bench with this patch. It is the bench
of ``make r14-bench``, of signoff/summer_llr_1250.toml and of the release run.

Results on the patched copy (commit 4ca40cd, and again with eco/bench14_capture.patch from commit 1acd132 on, with the same outcome) (build/r14/sweep_seeds and
sweep_seeds_13, make targets as named):

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
     - Result
   * - ``make r14-sweep-seeds``: errors and drop_clear, seeds 1 to 7, both
       simulators, 1.4 RTL at 800 ps
     - 28
     - 28 passed; drops in every core cycle from -3 to +3 in every run (4 to
       9 a cycle), 0 bench errors, 0 model mismatches
   * - ``make r14-sweep-seeds-13``: the same on the 1.3 RTL at 888.9 ps
     - 28
     - 28 passed; 2 to 11 drops a cycle, 0 bench errors, 0 model mismatches
   * - ``make r14-bench-fails-on-12``: error_tag_clear on the 1.2 RTL, built
       as sign-off builds it
     - 1
     - fails as it should, on ERROR_TAG (``ERROR.drop clear against a drop at
       phase 222, lag 10: ERROR_TAG reads 0x0102a351 with ERROR.drop 1``)
   * - ``make r14-bench``: the 16 runs of 1.3 in both simulators at 800 ps
     - 32
     - 32 passed, 0 failed

For example, the errors run at seed 1 in Verilator, which missed cycle 0
before, now reads::

  drops at core cycles -3 to 3 from the clear (cycle:drops): -3:7 -2:5 -1:8 0:7 1:5 2:5 3:6

No seed was chosen to make a run pass: the seeds are those of the bench's
runs and 1 to 7 for the sweeps, as before the patch.
