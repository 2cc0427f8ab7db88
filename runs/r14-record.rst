Run r14-record: the recording sign-off run of the 1.25 GHz grade
================================================================

``signoff run signoff/summer_llr_1250.toml -j 8 --out
build/signoff/summer_llr_1250 --record`` on the 1.4 layout of ``make r14-flow``
(final DEF 64e9546e, rebuilt byte for byte on a new machine), with the 1.4
bench of eco/bench14.patch, at commit 74422b0 with the bench patch in the
patched copy. It started at 07:56 and ended at 10:01 on 2026-12-27 (7,513 s),
alone among sign-off runs. scripts/mem_peak.py, which sums the resident memory
of the run's processes every 5 s, measured a peak of 30.9 GB, 4,038 s into the
run, while the gate-level benches were being compiled. The main process alone
held 19.7 GB.

Verdict::

    SIGNOFF FAIL summer_llr_1250 (not signed off): 29 passed; failed: gatesim;
    not applicable: antenna, levels, faults, record

Every other check passed: rebuilt, lock, size, structure, design, equiv,
frozen, placement, lvs, parasitics, electrical, slack (57 items), corners,
crossings, grid, routing, power, coverage, macros, bench (18 items, the
errors run included), rtl, ir, constrained, clocks, exceptions, sdc, drc,
mutants and goals (8 of 8). The record wrote 17 figures to runs/signoff.csv:

=======================  ==============  =============================
Figure                   1.4             Goal or limit
=======================  ==============  =============================
setup_slack_ns           +0.0835         0 (SS, 5% OCV, all modes)
hold_slack_ns            +0.0116         +0.010 (goal)
power_mw                 63.03           64.2 (goal)
cell_area_um2            6,171.0         6,823.4 (goal)
synth_cells              32,043          96,000
wire_length_um           317,735
bench_map_cycles         256             256
bench_ingress_permille   1,000           1,000
=======================  ==============  =============================

The mutant draw left the three survivors of every release (lost resets 103,
107 and 109), and the DRC check ran the deck on 106 of the 529 windows.

The failed check
----------------

gatesim failed one run of 24: the scan run on the final netlist, from all
three random starts and from all ones::

  fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL: llr_valid low before the capture

The scan run passed on the synthesized netlist and on the RTL in both
simulators. A rebuild of the same gate-level bench with a port monitor showed
the cause. The scan run wiggles scan_en at random on scan_clk while the block
is in mission mode, where it is ignored, and stops the wiggle only after its
first capture. When the capture raises test_mode, scan_en was still high from
the last wiggle. The OCCs pass three or four PLL edges after test_mode rises
(*Summer-LLR interface*, Test), and with test_mode and scan_en high those
edges shift the chains, so the state that the capture is to take was lost::

  [972.622 ns] MON llr_valid=1 llr_ready=0 test_mode=1 scan_en=1
  [974.972 ns] MON llr_valid=0 llr_ready=0 test_mode=1 scan_en=1   (third core_clk edge)
  [1012.622 ns] ERROR: llr_valid low before the capture

Only the final netlist has scan chains, so only it shows the fault. At 888.9
ps the last wiggle left scan_en low in all four starts, which is why the
1.125 GHz releases passed, and the same final netlist passes at 888.9 and 850
ps. The fault is in the bench's stimulus, not in the design: the interface
lets the chains shift whenever test_mode and scan_en are high.
eco/bench14_capture.patch lowers scan_en and stops the wiggle while test_mode
is still 0, before the capture begins. With it the scan run passes on the
1.4 final netlist at 800 and 888.9 ps from all four starts (the rebuilt
gate-level bench). The 1.0 to 1.3 benches keep the fault, hidden at their
clock by their random draws; it is listed among the weaknesses in the README.

The release run of the grade takes the patched bench and compares its figures
with these rows (runs/release-1.4.rst).
