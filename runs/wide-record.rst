Run wide-record
===============

The figures of release 1.5 were written to runs/signoff.csv by a sign-off run
of the groups that produce them, on the 1.5 layout that the committed scripts
rebuild byte for byte on this machine (``make wide-flow``, final DEF
36c582d1, as in run wide-measure), at commit f7e2123:

.. code-block:: text

   signoff run signoff/summer_llr_wide.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,record \
       --record -j 10 --out build/signoff/wide-record

   PASS  size         2 of 2 items passed, 70 s
   PASS  placement    4 of 4 items passed, 328 s
   PASS  slack        57 of 57 items passed, 677 s
   PASS  routing      5 of 5 items passed, 1543 s
   PASS  bench        18 of 18 items passed, 1696 s
   PASS  constrained  26 of 26 items passed, 1796 s
   PASS  exceptions   3 of 3 items passed, 1796 s
   PASS  power        6 of 6 items passed, 2238 s
           note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL summer_llr_wide (not signed off): 8 passed

It took 2,246 s, with a peak of 19.8 GB (scripts/mem_peak.py). Every check it
ran passed. The rest of sign-off was left to the release run, which compares
its figures with these rows (runs/release-1.5.rst).

==========================  =============  =============
Figure                      1.2            1.5
==========================  =============  =============
setup slack, SS             +102.9 ps      +88.9 ps
hold slack, FF              +12.3 ps       +12.0 ps
power, TT on the workload   57.8 mW        46.6 mW
cell area, taps left out    6,160.8 um2    6,108.1 um2
synthesized cells           31,594         31,795
wire length                 320,264 um     286,318 um
==========================  =============  =============

Power is 11.2 mW under 1.2's on the same workload, and under the 57.8 mW
target of the derivative. The power group's own note applies: the SRAMs'
power is what their Liberty and power.macro_mw give (4.0 mW a wide bank and
0.5 mW for the table, 16.5 mW in all, as in 1.2), so the figure is an
estimate. The split by class is in runs/breakdown-1.5.rst.
