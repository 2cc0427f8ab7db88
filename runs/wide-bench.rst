Run wide-bench: the 1.5 RTL and bench before layout
===================================================

Release 1.5 holds the accumulator in four 256x256 banks (doc/plan.rst,
section Release 1.5, the wide-bank derivative). Its RTL is the 1.3 RTL with
eco/rtl15.patch: 64 counters a lane on the new sram_256x256 wrapper, and one
256-bit gather in each mapper half. Its bench is the 1.4 bench with
eco/bench15.patch, which adds our own model of fakeram7_256x256 (a write
overwrites, read data from the output register) and sets the bank probe to
four banks, two a group. That probe is compiled out of the ports-only build
that sign-off runs, so the ports-only bench is unchanged.

``make wide-bench`` ran the 16 runs of 1.3 in both simulators at 888.9 ps on
the patched copy: 32 passed, 0 failed. The figures are those of 1.3::

  FIGURE ingress_stall_cycles 0
  FIGURE ingress_permille 1000
  FIGURE peak_cycles_per_kbeat 1001     (1000 in Verilator)
  FIGURE map_cycles 256
  FIGURE beat_update_cycles 6           (5 in apb_table)

The saturation at 15 cannot be reached from the ports (design review R29). A
probe with a lane that wraps 15 plus one to 0 passed all 32 runs on the 1.5
RTL and on the 1.3 RTL. The bank lane test (tests/lane) drives one lane with
counts of 15, 14 and 0 next to each other, first reads, back-to-back updates
of one word and 2,000 random operations, in the simulator and in Verilator:

==========================  ====================================================
Target                      Result
==========================  ====================================================
``make wide-lane``          PASS, 64 cells, 532 word checks, both simulators
``make r13-lane``           PASS, 32 cells, 528 word checks, both simulators
``make wide-lane-cases``    the wrapping lane fails, as it must
==========================  ====================================================

Not run yet: synthesis and layout of 1.5, which need the wide macro's views in
the flow's settings, its own constraints (1.2's derate names the narrow
macro) and a macro placement for four banks; sign-off's bench, mutants and
coverage on the derivative; the directed run of design review R27.
