Run wide-column-step: dies in column step on the 1.5 bench
==========================================================

Design review R27 found that dies streaming their slots in column step put
every beat of a column on one bank group, so the scheduler falls behind the
ingress rate and in_ready falls. The interface leaves stalls from bank
conflicts out of its promise of a beat every ch_clk cycle, so the stall is
allowed, and this run measures it. It is the bench's new run
``+test=column_step`` (eco/bench15_step.patch), applied to a copy of the
patched 1.5 sources in build/wide-column-step, with the 1.5 RTL and our model
of the wide macro at the 1.125 GHz part's clocks (core_clk 888.9 ps, ch_clk
1.25 ns). The base commit was 38e6ddc.

The run has two phases. Each arms one slot per die with read count 3 and
sends one codeword per die, ranks 0, 1 and 2 of a column before the next
column, the dies taking turns beat by beat. All beats are queued at once, so
in_valid stays high and a beat is offered every ch_clk cycle, and llr_ready
is always high. Every LLR beat and every register is checked against the
reference model as in the other runs, and a dropped beat fails the run. The
bench counts the ch_clk cycles with in_valid high and in_ready low. The run
fails if in_ready never falls with three dies.

Commands
--------

.. code-block:: text

   make wide-column-step
   make wide-column-step-cases

Both copy build/wide/src (which is only read) to build/wide-column-step/src,
apply the patch, and run the bench's own rules with BENCH_DIR and the file
lists pointing at the copy.

Results
-------

.. code-block:: text

   sim_test-column_step                                                     pass    0.7 s
   verilator_test-column_step                                               pass    0.6 s
   2 passed, 0 failed
   sim_test-column_step.log:FIGURE column_step_2_dies_stall_cycles 47
   sim_test-column_step.log:FIGURE column_step_3_dies_stall_cycles 117
   verilator_test-column_step.log:FIGURE column_step_2_dies_stall_cycles 47
   verilator_test-column_step.log:FIGURE column_step_3_dies_stall_cycles 117

   [2418.888 ns] 2 dies, column offset 0: 816 ch_clk cycles, 768 beats, 47 stall cycles, the first in cycle 55
   [5390.888 ns] 3 dies, column offset 0: 1270 ch_clk cycles, 1152 beats, 117 stall cycles, the first in cycle 39
   [5390.888 ns] test column_step: 1920 beats accepted, 0 dropped, 5 codewords out, 0 bench errors, 0 model mismatches

The stall count follows from the scheduler's rules (plan, section Bank
scheduler). A column of D dies takes D first reads of one cycle and 2D
read-modify-writes of two cycles on its group, and the last hold overlaps the
next column's first read on the other group. That is 5D - 1 core cycles for
3D beats. Ingress offers a beat every 1.406 core cycles, so once the FIFO is
full a share of 1 - 1.406 / (core cycles a beat) of the ch_clk cycles must
stall.

=====  ==================  ===============  ====================  ===============
Dies   Core cycles a beat  Stall share      Stall share measured  First stall
=====  ==================  ===============  ====================  ===============
2      9 / 6 = 1.50        6.3%             47 of 762, 6.2%       ch_clk cycle 55
3      14 / 9 = 1.56       9.6%             117 of 1,232, 9.5%    ch_clk cycle 39
=====  ==================  ===============  ====================  ===============

The measured share counts from the first stall to the last beat. Runs with
seeds 2 and 3, which move the clock phases, gave 47 or 48 and 117 or 118 stall
cycles in both simulators. No beat was dropped, and the five codewords left
whole and in order.

R27 and the plan give 1.5 and 1.67 core cycles a beat for the order written
as A35, B35, A36, B36. With ranks 0 to 2 of a column sent together, as here,
three dies come to 1.56. R27 also expected the FIFO to fill in about 180 core
cycles. From the mean rates that is right for two dies (8 entries at 0.044
beats a cycle) and about 120 cycles for three. The first stall came earlier,
after 77 and 55 core cycles (ch_clk cycles 55 and 39). The rate within a column
is uneven, since its first reads issue one a cycle and its read-modify-writes
one every two cycles, and the ch_clk side sees the FIFO's read pointer through
its synchronizer. We take these two effects as the reason but did not probe
the FIFO's fill level.

Bad input
---------

``make wide-column-step-cases`` runs the same bench with
``+column_offset=1``, where die d runs d columns ahead. The dies' beats then
spread over both groups, the busier taking at most 1.33 core cycles a beat,
and ingress must not stall. The target passes only if the run fails in both
simulators with the stall check as its one error:

.. code-block:: text

   [2358.888 ns] 2 dies, column offset 1: 769 ch_clk cycles, 768 beats, 0 stall cycles, the first in cycle 0
   [5178.888 ns] 3 dies, column offset 1: 1153 ch_clk cycles, 1152 beats, 0 stall cycles, the first in cycle 0
   [5178.888 ns] ERROR: in_ready never fell with three dies in column step
   BENCH FAIL: in_ready never fell with three dies in column step
   PASS wide-column-step-cases: with the dies spread over both groups, the stall check fails in both simulators

Other runs
----------

The patch only adds the run. On the copy, ``+test=workload`` passed in both
simulators with its figures unchanged (ingress_stall_cycles 0,
ingress_permille 1000, beat_update_cycles 6). ``make wide-bench-sim
WIDE_BUILD=build/wide-column-step/wide-bench R13_BENCH_RUNS=+test=workload``
built the 1.5 bench from the locked sources in a folder of its own and passed
with the same figures. A lint of the patched bench with BENCH_PORTS_ONLY, the
define of the sign-off bench, gave no error.

Not run
-------

The other 31 runs of the 1.5 bench, which the patch does not change, and the
rank-by-rank order that R27 writes out. The run is not in design.json, so the
sign-off bench check does not run it, and it is not in CI.
