Run r14-first-signoff: the first sign-off run of the 1.25 GHz grade (in progress)
==================================================================================

``signoff run signoff/summer_llr_1250.toml -j 8 --record`` on the 1.4 layout of
``make r14-flow`` (final DEF 64e9546e, built at commit 5a4aa35 and byte for byte
the same as run r14-try3's), started at 05:23 on 2026-12-27, once the last
sign-off run of run r13-signoff had ended. The hand-off views beside it were
made from the flow's own extraction; only their LEF and pin table are read
here.

When these records were written (06:32) the run had not ended and had given
no verdict. The checks that had ended had all passed::

    PASS  rebuilt      2 of 2 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        57 of 57 items passed
    PASS  corners      14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    21 of 21 items passed
    PASS  placement    4 of 4 items passed
    PASS  clocks       27 of 27 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          32 of 32 items passed

[frozen] holds ports, pins, pin order and outline against the 1.3 final DEF,
and [[rebuilt]] finds the LEF and pin table equal to the committed ones.

The worst paths of the ended slack check, from its timing reports:

=======  ======  ==========  ====================================================
Mode     Corner  Worst       Path
=======  ======  ==========  ====================================================
func     SS      +83.5 ps    llr_ready into u_map_south.u_output.skid_data[44]
                 setup
capture  SS      +83.5 ps    the same
shift    SS      +426.2 ps   scan_en
func     FF      +11.6 ps    u_core_regs.data_q[10] to u_core_regs.data_q[8]
                 hold
shift    FF      +11.6 ps    the same
capture  FF      +11.6 ps    the same
=======  ======  ==========  ====================================================

So the grade meets setup at 800 ps with 83.5 ps to spare and hold with 11.6
ps, above the configuration's goal of 10 ps. The checks still running were
bench, gatesim, mutants, coverage, rtl, power, ir, drc, routing, macros and
goals, with the record.

By 06:40 rtl, routing, macros, coverage and power had passed as well. The
bench check passed every run, the errors run included, and failed only its
item for the signoff/pending row of that run, under which nothing failed; the
row was removed (runs/r14-bench.rst). The run's verdict will therefore be a
fail on that item alone, if nothing else fails, and a run with the row removed
is the next step.

The session ended before the run gave its verdict, and the run's folder was
lost with the machine. Its successor, with the row removed and the 1.4 bench
patched, is run r14-record (runs/r14-record.rst).
