Run r14-bench: the locked bench at 800 ps
=========================================

The 1.25 GHz grade runs the 1.3 bench unchanged on its RTL (``make r14-bench``:
the 16 runs of 1.3 in both simulators with +period_ns=0.8, commit 1b90c10 and
later). 28 of the 32 runs pass. The errors and drop_clear runs fail in both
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

``make r14-bench-phases`` runs both tests in Verilator at seeds 1 to 7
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
(``make r14-bench-phases-cases``).

Sign-off's own bench check of the 1.4 configuration (run r14-first-signoff)
passed its errors run: its Verilator build draws other clock phases from the
same seed, and there the sweep reached every cycle. Its report asked for the
signoff/pending row written for that run to be removed ("nothing fails under
the pending row"), and it was. The four runs of ``make r14-bench`` that fail
stay in, as they are, so make r14-bench fails, and make signoff with it. The bench is locked: the sweep needs a phase step
between its steps (for example a fraction of a core cycle added to each
delay) for a period that divides pclk's, and only the bench's owner can add
it. Picking another seed for the sign-off run would hide the miss and is not
done.
