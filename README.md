# Summer-LLR

Summer-LLR is the soft-read combiner and LLR mapper of an enterprise NVMe
controller. When a hard read fails ECC, firmware rereads the page at shifted
thresholds; the backend sends every read as 128-bit beats on ch_clk, and the
block counts, for each of 65,536 cells in four codeword slots, how many reads
sensed a 1. Once all reads of a codeword are in, it streams the codeword to the
LDPC decoder as 64 four-bit LLRs a cycle through a per-die, per-block-group
table. It is one flat ASAP7 block at 1.125 GHz with eight 256x128 accumulator
SRAMs and one 256x64 table SRAM, signed off in functional, scan shift and
at-speed capture modes.


<img src="doc/images/final-1.3.png" alt="Routed layout of release 1.3" width="480">

The routed layout of release 1.3 (`make r13-flow`, run r13-first-signoff):
the 1.2 layout with the metal-only fix, whose two spare gates (spare_15_3 and
spare_15_6, beside the register block and the tracker's error logic) are
ringed in red. The L outline of 1.0
has the decoder's notch in the northeast, the west-leg banks in the
northwest, the south-leg banks in the southeast and the table SRAM near the
inner corner. Standard cells are grey and clock nets in colour, and fill cells
and signal wires are hidden. The pictures of 1.2 and 1.0 are
`doc/images/final-1.2.png` and `doc/images/final.png`, that of release
1.4.1 `doc/images/final-1.4.1.png` (`make r14-flow`, run release141; 1.4 as
released is `doc/images/final-1.4.png`), and that of the 1.5 derivative, with its four wide banks, `doc/images/final-1.5.png` (`make
wide-flow`, the layout of runs wide-measure and release15).

## Status

Six releases stand side by side, each built from committed files by `make`:
1.0 to 1.3, 1.4.1 (which takes the place of 1.4, whose layout its own
release commit 1acd132 builds) and 1.5.

- **Release 1.0** is commit 770a3a1, signed off by `signoff run --release`
  with nothing open (`runs/release-1.0.rst`) and by a clean-checkout `make
  signoff` (`runs/fourth-signoff.rst`).
- **Release 1.1** adds one function, a write to DROP_COUNT clears it, as an
  ECO on the routed 1.0 database (`eco/`, `signoff/summer_llr_eco1.toml`).
  It is commit 79f5e5c, signed off by `signoff run --release`
  (`runs/release-1.1.rst`) and by a clean-checkout `make signoff` of 4ed4a61
  together with 1.0 (`runs/eco1.rst`).
- **Release 1.2** has exactly the 1.1 function, laid out afresh by a variant
  of the flow (`r12/r12.mk`, `flow/r12/`, `tools/synth_r12.tcl`, its own
  constraints in `r12/sdc/` and `signoff/summer_llr_r12.toml`) to give back
  what the 1.0 closure spent, with clock gates from synthesis, hold delay on
  the input ports' nets, the bank SRAMs' clocks off their lane gates, and 28
  clusters of spare cells for metal-only fixes. Its constraints differ from
  1.0's by one hold exception in shift mode, proved by an assertion of the OCC
  simulation, and its flow takes each mode's port references from that mode
  alone (`runs/r12-second.rst`). A clean-checkout `make signoff` of commit
  7e90797 gave `SIGNOFF PASS` for all three configurations with all 44 steps
  passing (run r12-signoff, `runs/r12-signoff.rst`).
  `signoff run --release` on that build, with the checkout at commit 44611c0,
  which adds the recorded figures, gave `SIGNOFF PASS summer_llr_r12: 31
  passed` with nothing open (`runs/release-1.2.rst`). **Release 1.2 is
  commit 44611c0.** Power fell from 63.8 to 57.8 mW, cell area from 6,823.4
  to 6,160.8 um2 with the spares, and hold cells from 2,418 to 988.

- **Release 1.3** changes one rule of 1.2: a write of 1 to ERROR.drop in
  the core cycle of a new drop now loads ERROR_TAG with the new drop's tag,
  where 1.0 to 1.2 kept the old one (*Summer-LLR interface*, Where requests
  meet). It is a metal-only ECO on the routed 1.2 database (`r13/r13.mk`,
  `flow/eco13.tcl`, `eco/rtl13.patch`, `eco/bench13.patch`,
  `signoff/summer_llr_r13.toml`). Two spare gates take the clear into the tag's
  load condition, no cell is added, removed, moved or resized, and seven nets
  are routed again. Only metal and via masks change, M2 to M7 and V1 to V6
  (`runs/gds-layers-1.3.rst`). Its sign-off run on the working build passed
  every check but the record, which had no 1.3 row yet, with [frozen]
  placement and base layers passing (run r13-first-signoff,
  `runs/r13-eco.rst`). `signoff run --release` on the 1.3 configuration
  then gave `SIGNOFF PASS summer_llr_r13: 31 passed` with nothing open, the
  1.3 bench included (`runs/release-1.3.rst`). **Release 1.3 is commit
  faf19fb**, at which the checkout stood for that run (the working tree held
  document edits only), and which records the 1.3 figures. Power, area and
  slack are those of 1.2, and every own check of 1.2 passes on the 1.3
  layout.

- **Release 1.4** is the 1.25 GHz grade (core_clk at 800 ps): exactly the
  1.3 function with the ports, pins, pin order and outline of 1.0 to 1.3, laid
  out afresh by the 1.2 variant of the flow with the grade's constraints
  (`r14/sdc`), its own settings (`flow/r14/settings.tcl`) and sign-off
  configuration (`signoff/summer_llr_1250.toml`, with the locked limits of the
  grade). The 1.2 make rules run for it by variables (`r14/r14.mk`). Put
  through the 1.2 flow unchanged, it met setup in every path class and missed
  only the hold-cell count, 1,086 against 1,000 (run r14-measure,
  `runs/r14-measure.rst`); three changes to the hold repair brought that to
  845 (`runs/r14-trials.rst`). No RTL or floorplan change was needed. The
  1.4 bench is the 1.3 bench with two changes of stimulus, each found at 800
  ps. Each step of the clear-against-drop sweep starts at the next of the five
  ch_clk phases that pclk offers (`eco/bench14.patch`, `runs/r14-bench.rst`),
  and the scan run lowers scan_en before its capture raises test_mode
  (`eco/bench14_capture.patch`, `runs/r14-record.rst`). With them `make
  r14-bench` passes 32 of 32 runs, the sweeps pass at seeds 1 to 7 in both
  simulators at 800 ps and at 888.9 ps on the 1.3 RTL, and the tag race still
  fails on the 1.2 RTL. Run r14-record, sign-off with `--record`, passed 29
  checks and failed gatesim's scan run on the final netlist, which the second
  bench change mends. `signoff run signoff/summer_llr_1250.toml --release`
  with both bench patches then gave `SIGNOFF PASS summer_llr_1250: 31
  passed` with nothing open, its figures equal to run r14-record's
  (`runs/release-1.4.rst`). **Release 1.4 is commit 1acd132**, at which the
  checkout stood for that run. Its own IR check fails: VSS drops 1.56%
  against the block's 1.5%.

- **Release 1.4.1** mends that miss. It is 1.4 laid out again with one
  change to the flow: a bank clock buffer whose row has no VSS strap inside
  it on one side moves onto the nearest strap inside the row
  (`flow/r14/sram_buffers.tcl`), which moves two of the eight. The drop was
  local, at lane 6's clock gate and bank clock buffer at the end of a row
  beside lane 4's bank, whose nearest strap lies over the bank's halo
  (`runs/r14-ir-trials.rst`). `signoff run signoff/summer_llr_1250.toml
  --release` gave `SIGNOFF PASS summer_llr_1250: 31 passed` with nothing
  open and the figures within 2% of run r14-record's, and `make
  r14-ir-check` passes at 1.41% on VDD and 1.15% on VSS, for 40 more hold
  cells (885) (`runs/release-1.4.1.rst`). **Release 1.4.1 is commit
  1cee9ec.** Its place in a clean-checkout `make signoff` has not been
  run.

- **Release 1.5** is the wide-bank derivative for a controller whose memory
  library offers the accumulator as 256x256 SRAMs: exactly the 1.3 function,
  the 1.125 GHz part's clocks, modes, port budgets, ports, pins and outline,
  with four 256x256 banks and the table memory, five SRAMs in place of nine
  (`doc/plan.rst`, section Release 1.5; review rows R26 to R31). Its RTL and
  bench are patches on the 1.3 copy (`eco/rtl15.patch`, `eco/bench15.patch`,
  `wide/wide.mk`), with our own model of the wide macro. `make wide-bench`
  passes 32 of 32 runs with the figures of 1.3, and a bank lane test
  (`tests/lane`) covers the saturation at 15 that no port traffic reaches
  (`runs/wide-bench.rst`). Laid out by the 1.2 variant with its own settings
  and macro placement (`flow/wide/`, `wide/sdc/`,
  `signoff/summer_llr_wide.toml`), it met every measured target at the first
  pass: 670 hold cells, and setup +88.9 ps and hold +12.0 ps in sign-off's
  timing group (run wide-measure, `runs/wide-measure.rst`). Its figures were
  recorded by a sign-off run of the figure groups (run wide-record, 46.6 mW
  against 1.2's 57.8), and `signoff run signoff/summer_llr_wide.toml
  --release` then gave `SIGNOFF PASS summer_llr_wide: 31 passed` with nothing
  open, [frozen] ports, pins, pin order and outline against 1.3 included
  (`runs/release-1.5.rst`, breakdown against 1.2 in
  `runs/breakdown-1.5.rst`). **Release 1.5 is commit 38e6ddc**, at which the
  checkout stood for that run. Its own clock and IR checks pass on that
  run's extraction, and a directed run streams two and three dies in column
  step, where in_ready stalls as design review R27 foresaw
  (`runs/wide-column-step.rst`). Its place in a clean-checkout `make
  signoff` has not been run.

A clean-checkout `make signoff` of all four released configurations, from a
fresh clone of commit 63144e6 (the design inputs of 1.3 with the lock copied
in), gave `SIGNOFF PASS` for 1.0 (30 passed), 1.1, 1.2 and 1.3 (31 passed
each), with all 63 steps passing, in 16,600 s, and rebuilt the 1.0, 1.1, 1.2
and 1.3 final DEFs byte for byte equal to the working build's (run
r13-signoff, `runs/r13-signoff.rst`). Its figures are those of the table
below. Sign-off's twelve bench runs took 4.4 to 8.4 s together, far from the
40 s limit.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, where the
1.2 rule "ERROR_TAG keeps its tag" against a same-cycle clear is changed in
1.3) and its review table (`doc/design_review.rst`, R1 to R31 and S1 to S4,
R18 to R24 from the review of the 1.2 clock structure, R25 from that of the
1.3 change, R26 to R31 from that of the 1.5 plan), the RTL (frozen at commit 6eb1b34, locked since 1.0, with the
1.1 and 1.2 patches locked too, and the 1.3 patch), the reference model and
the self-checking testbench (13 runs, 14 in 1.1, 15 in 1.2, whose patch adds
a clear meeting a drop at 65,535, and 16 in 1.3, whose patch adds the tag race
error_tag_clear, also at the end of the mapping run for sign-off), the OCC simulation (with the assertion that
no scan_clk edge reaches a PLL domain while scan_en is low), the four-state
and scan shift simulations, the equivalence proofs of the placed and the
final netlists (1.2 with the clock-gating hints), constraints for the three
modes (1.2's own set in `r12/sdc/`), the L-shaped floorplan with every pin on
track, scan with chains restitched by clock leaf (by arrival in 1.2), the
clock trees, routing with no router marker, fill, the timing ECO stage, the
power mesh and the block's IR share, the GDS and the hand-off views with their
checks, the integration notes (`doc/integration.rst`, with the use of the
spare cells, what changes in 1.2's SDC and the masks that 1.3 changes), the
1.1 functional ECO, the 1.2 layout with its breakdown of area and power
(`runs/breakdown-1.2.rst`) and budget (`doc/plan.rst`, section Area and power
budget), including its 988 hold cells against the limit of 1,000, and the 1.3
metal-only ECO with its per-layer GDS comparison.

Open, each with its reason in the integration notes or a run record:

- A clean-checkout `make signoff` of all six configurations (1.0, 1.1, 1.2,
  1.3, 1.4.1 and 1.5) has not been run, nor has the five-hour target of the
  1.4 work been met. Two sign-off runs at once do not fit the machine's 47
  GB: one 1.4 run at `-j 8` peaked at 30.9 GB (run r14-record), the 1.4.1
  release run at `-j 14` at 34.6 GB and the 1.5 release run at `-j 11` at
  28.9 GB (`scripts/mem_peak.py`). Run one after another, the sign-off runs
  took 52, 52, 58 and 85 minutes (run r13-signoff), 69 minutes for 1.4.1
  alone at `-j 14` (run release141) and 89 minutes for 1.5 at `-j 11`
  beside two 1.4 layouts (run release15), so the six come to about seven
  hours with the layouts. The peaks of 1.0 to 1.3 have not been measured.
- Release 1.4.1's VDD drop (1.41%) is that of 1.4, within the block's 1.5%
  by 0.09 points, at lane 2's bank clock buffer near the east end of its
  row. Moving all eight buffers gave 1.14% there for 955 hold cells, and was
  not taken (`runs/r14-ir-trials.rst`).
- Release 1.5: its place in a clean-checkout `make signoff`
  (`scripts/signoff.sh` has its steps, but that script has not been run in
  its six-release form). The derivative's bench keeps the weaknesses of 1.3,
  and the column-step run is not in sign-off's bench (`wide/design.json`
  lists the 1.3 runs), so only `make wide-column-step` runs it.
- The 1.0 to 1.3 benches keep the scan run's fault that the 1.4 bench mends:
  their capture can raise test_mode with scan_en left high by the
  mission-mode wiggle, which their random draws happen to avoid at 888.9 ps
  (`runs/r14-record.rst`).
- The 1.3 bench at 800 ps: its errors and drop_clear runs miss their own
  sweep check at seed 1 (`make r14-bench-13`, kept runnable as the record of
  that weakness; the 1.4 bench mends it). Over seven seeds the 1.3 bench
  reaches every cycle with no model mismatch (`make r14-bench-13-phases`).
- The bench builds LANES = 64 only, as every release does. LANES = 32, which
  the requirements accept, is run by no check, so the plan's LANES = 32 rate
  (*Summer-LLR plan*, section Sizing with LANES) and the interface's LANES =
  32 beat order and bounds are not measured by a project run.
- The benches drive scan_en high in mission mode (their mission-mode
  wiggle), which the interface now forbids, since scan_en is also the bank
  lanes' clock-gate test enable. No count is lost by it, and the bench
  stimulus is unchanged.
- 1.4's port buffers on 191 in\_ and apb\_ inputs are HB4 delay cells. They
  count as port buffers, as every port buffer does; counted as hold cells they
  would make 1,076 in 1.4.1 (1,036 in 1.4) against the limit of 1,000
  (`runs/r14-trials.rst`, `runs/release-1.4.1.rst`). The 1.5 derivative takes
  the same port buffers: 861 with them, against 670 without.

- The 1.3 tag race at the ports: the sweep across the reset's release also
  accepts the 1.2 outcome, so there only the same-cycle sweep and the replay
  after a reset tell the releases apart. A refused clear carried out just
  after the release would not show at the ports, and only ERROR bit 0 is
  raced, one drop a step (`runs/r13-eco.rst`). The tag race lengthens the
  mapping run, which the gate-level and mutant checks repeat: the 1.3
  sign-off run took 5,118 s against 1.2's 3,449 s (run r13-signoff).

- 1.2's hold cells pass with little room (988 of 1,000). The input registers
  of the ingress sit on a leaf about 20 ps after the rest of ch_clk, so each
  in\_ port still carries a chain (292 cells). Moving them up the tree before
  the scan reorder is untried. A later clock for the SRAMs' launching
  registers cost more on shift hops than it saved (`runs/r12-second.rst`).
- The slot tracker, the largest register group (3.58 mW), stays ungated. Its
  words are 4 bits wide, and gating them needs a design-wide minimum of 4 bits,
  which made 1,409 gates and 1,406 hold cells in a trial.
- The bump array and the top level's 1.5% of the IR limit are our
  assumptions; the timing models cannot carry some exceptions; whether a
  top-level placer honours the LEF's OVERLAP shape has not been tried; the
  SRAM views are typical-only, so figures through them are estimates.
- Three control mutants (lost resets) survive. Sign-off's ports-only bench
  cannot see whether a DROP_COUNT clear loses a drop of its own cycle, and
  its run list is full (12 runs), so the clear at 65,535 runs only in `make
  r12-bench`, in both simulators. The 1.0 bench passes on the 1.1 RTL.
- The llr_ready paths move by about 15 ps with unrelated placement changes
  (`runs/pins-on-track.rst`).
- 1.1's ECO repair reached 48.2 ps on its new paths against its 60 ps aim.

## Targets and results

Release 1.0 figures come from run fourth-signoff (commit 770a3a1), release
1.1 figures from run eco1 (commit 4ed4a61), release 1.2 figures from run
r12-signoff (the clean-checkout `make signoff` of commit 7e90797), and release
1.3 figures from run r13-first-signoff (the 1.3 layout of commit 75c6f2c,
which later commits rebuild byte for byte; the release run of faf19fb gave
the same), unless the row names another run. The 1.4 column takes its
figures from run release141, the release run of 1.4.1 (commit 1cee9ec), and
its own checks from runs release141, r14-try3 and r14-bench; the figures of
1.4 as released (run r14-record, commit 1acd132) stand in brackets where
they differ. The 1.5 column
takes its figures from run release15, the release run of commit 38e6ddc on
the layout of run wide-measure, unless the row names another run.
The 1.0 and 1.1 figures of run r12-signoff equal those.

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.3 | 1.4.1 (run release141 unless named; 1.4 as released in brackets) | 1.5 (run release15 unless named) |
|---|---|---|---|---|---|---|---|
| Setup, all modes, SS with 5% OCV | 888.9 ps core_clk (800 ps in 1.4); 1.2 goal +50 ps | +77.7 ps (func and capture), TNS 0 | +59.5 ps (the new DROP_COUNT increment), TNS 0 | +102.9 ps, TNS 0 | +102.9 ps, TNS 0; the new tag path +278 ps | +86.2 ps at 800 ps, TNS 0 (1.4: +83.5 ps) | +88.9 ps, TNS 0 |
| Hold, all modes, SS and FF | 0 ps; 1.2 and 1.4 goal +10 ps | +12.6 ps (FF) | +12.6 ps (FF) | +12.3 ps (FF) | +12.3 ps (FF) | +12.3 ps (FF) (1.4: +11.6 ps) | +12.0 ps (FF) |
| Power, TT, workload | 1.2 goal 60.6 mW, 1.4 goal 64.2 mW | 63.8 mW | 63.8 mW | 57.8 mW | 57.8 mW | 63.0 mW (1.4 goal 64.2 mW) | 46.6 mW (goal 57.8 mW) |
| Cell area (taps left out) | 1.2 and 1.4 goal 6,823.4 um2 | 6,821.3 um2 | 6,823.4 um2 | 6,160.8 um2, 46.9 of it spares | 6,160.8 um2 (two spares in use) | 6,170.7 um2 (1.4 goal 6,823.4 um2) | 6,108.1 um2 (goal 6,823.4 um2) |
| Cells added, removed, moved, resized; nets rerouted | 1.3 goals 0 and exactly 7 | | 95, 62, 0, 0; 210 | (new layout) | 0, 0, 0, 0; 7 | (new layout) | (new layout) |
| Masks changed | 1.3: metal and via only | | full set | full set | 12: M2 to M7, V1 to V6 | full set | full set |
| Hold cells | 1.2 and 1.4 limit 1,000 | 2,418 | 2,418 | 988 | 988 | 885 (limit 1,000; 1,076 with the 191 HB4 port buffers) (1.4: 845) | 670 (861 with the 191 HB4 port buffers) |
| Spare cells | about 1% of the cells | none | none | 28 clusters, 364 cells (1.0% of the 35,885 placed) | 2 in use, 334 gates and flops free | 28 clusters, 364 cells (1.0% of 36,233) | 28 clusters, 364 cells |
| core_clk insertion, func and capture | 350 ps | 311.1 ps late-derated at SS | 311.6 ps | 310.0 ps late-derated at SS (288.0 ps mean) | the 1.2 trees, unchanged | 325.4 ps late-derated at SS on sign-off's extraction (1.4: 330.1 ps on the flow's wires) | 301.7 ps late-derated at SS on sign-off's extraction (309.0 ps on the flow's wires, run wide-measure) |
| Skew within core_clk, ch_clk | 80 ps | 36.6 ps, 2.2 ps at SS | 36.6 ps, 2.2 ps | 41.0 ps, 5.0 ps at SS | the same as 1.2 | 58.3 ps, 4.1 ps at SS on sign-off's extraction (1.4: 61.2, 5.5 ps on the flow's wires) | 51.2 ps, 8.3 ps at SS on sign-off's extraction |
| Static IR drop, of the 0.7 V supply | 3% per rail, 1.5% kept by the block | 1.27% VDD, 1.08% VSS at 63.8 mW | the same | 1.34% VDD, 1.38% VSS at 57.8 mW | 1.34% VDD, 1.38% VSS at 57.8 mW | 1.41% VDD, 1.15% VSS at 63.0 mW, so `make r14-ir-check` passes (1.4: 1.41%, 1.56%, over the block's 1.5% on VSS) | 0.81% VDD, 1.22% VSS at 46.6 mW; `make wide-ir-check` passes |
| SLVT share | 25% of cells | 1.2% | 1.1% | 4.0% (1,442 of 35,885) | 4.0% | 3.3% (1,203 of 36,233) | 2.6% |
| Outline, pins, pin order | those of 1.0 | 49,018 um2 L | unchanged | unchanged ([frozen] and [[rebuilt]]) | unchanged | unchanged ([frozen] against 1.3 and [[rebuilt]] passed) | unchanged ([frozen] against 1.3 and [[rebuilt]] passed) |
| Size | about 48,000 cells (estimate) | 35,750 synthesized, 41,473 routed | 36,386, 41,506 | 31,594 synthesized, 35,885 placed without taps (41,483 with) | the 1.2 cells; 31,571 in the resynthesis that equivalence compares with | 32,043 synthesized, 36,233 placed without taps | 31,795 synthesized, 35,568 placed without taps |
| Router markers, DRC | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0 router markers; DRC passed (106 of 529 windows) | 0 router markers; DRC passed (106 of 529 windows) |
| Ingress stalls, rate, peak issue, map time | 0; 1,000; 1,200; 256 | 0; 1,000; 1,000; 256 | the same | the same | the same | 0; 1,000; 1,000; 256 (make r14-bench and sign-off's bench, 800 ps) | 0; 1,000; 1,000; 256 (sign-off's bench and make wide-bench) |
| CI time | about 20 minutes | 644 s | 1,472 s (two releases) | 1,060 s, 22 steps, all three releases (fresh clone of dcd24cc, partly beside the 1.2 release run) | 1,100 s, 24 steps (fresh clone of faf19fb, beside the 1.3 release run) | 1,285 s, 30 steps (fresh clone of a508f2c, beside the 1.4 sign-off run) | 886 s, 34 steps, with the 1.5 flow through placement and its early sign-off run (fresh clone of 6ab0136, alone; 1,794 s for 4de82e4 before the 1.3 copy's bench left CI, `runs/ci-time.rst`) |

## Building and testing

The test command, which CI runs from a fresh clone, is

    bash scripts/ci.sh

It runs, side by side on pinned core counts, the sign-off command's function
checks of release 1.0 (lock, design, bench, coverage, mutants) and its lock
and design checks of release 1.3 on its patched copy, the testbench runs in
both simulators, the 1.1 and 1.2 benches in the simulator, every 1.3 bench
run in both simulators from our own build, the 1.3 bench against the 1.2 RTL
(which must fail), the own simulations and check cases, and the 1.0 and 1.2
flows through placement, then the checks of the placed designs, the
equivalence proofs, the scan shift simulation and the early sign-off run. For
release 1.4 and the 1.5 derivative it runs the flow through placement, the
early sign-off run, the equivalence proof and floorplan check of the placed
design, and for 1.4 the OCC simulation at 800 ps and the path classes' bad
inputs; their trees, routing, sign-off runs, benches and other own checks
are left to `make signoff`, `make r14-flow` and `make wide-flow`. It ends
with a line `ci: N passed, N failed`. CI leaves out the sign-off function
checks of 1.1 and 1.2, since their RTL differs from 1.3's by one line and
their benches are ones that the later patches only extend, the sign-off
bench and coverage checks of the 1.3 copy, whose -Os bench build took 24
minutes beside the other steps while its runs took seconds
(`runs/ci-time.rst`), and the mutant draws of the patched copies, which took
1,455 s in a fresh clone whatever the cores; `make signoff` and every
release run cover them. The 1.3 ECO stage needs the routed 1.2 layout, so it
runs only in `make signoff` and `make r13-flow`.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make flow-final` | release 1.0: synthesis, placement, and the rest to GDS, picture and clock check |
| `make signoff` | everything, for all six configurations (1.0 to 1.3, 1.4.1 and 1.5): the layouts, the sign-off runs and every own check |
| `make eco1-flow` | release 1.1: the patched copy, its synthesis and the ECO on build/flow/final.odb, in build/eco1 |
| `make r12-flow` | release 1.2: the patched copy, synthesis with clock gating and every stage with the variant's hooks, in build/r12 |
| `make r13-flow` | release 1.3: the patched copy, its synthesis and the metal-only ECO on build/r12/final.odb, with GDS and pictures, in build/r13 |
| `make eco1-bench eco1-equiv ...`, `make r12-bench r12-equiv ...`, `make r13-bench r13-equiv ...` | the bench and own checks of 1.1, 1.2 and 1.3 (every `eco1-` target of `eco/eco.mk`, `r12-` target of `r12/r12.mk` and `r13-` target of `r13/r13.mk`) |
| `make r14-flow` | release 1.4: the 1.3 patched copy through the 1.2 rules with the grade's constraints and settings, in build/r14 |
| `make r14-bench r14-equiv ...`, `make r14-sweep-seeds r14-sweep-seeds-13 r14-bench-fails-on-12`, `make r14-bench-13 r14-bench-13-phases`, `make r14-path-classes` | the bench and own checks of 1.4 (every `r14-` target of `r14/r14.mk`), the 1.4 bench's sweeps at seven seeds and its tag race on the 1.2 RTL, the 1.3 bench at 800 ps, and the setup paths of a stage by class |
| `make r13-gds-layers`, `make r13-bench-fails-on-12` | the GDS layers that 1.3 changes, all metal or via, and the tag race failing on the 1.2 RTL |
| `make r12-hold-check` | the hold cells of the 1.2 layout by class, at most 1,000 |
| `make r12-breakdown`, `make r12-spare-list` | the area, power, Vt and hold breakdown of a 1.2 sign-off run, and the list of spare cells |
| `make views`, `make views-commit` | the hand-off views, read back, and the copy of the rebuilt LEF and pin table |
| `make -j 4 bench` | every testbench run in both simulators, side by side |
| `make occ-sim xcheck scan-sim equiv` | the own simulations and the equivalence proof |
| `make floorplan-check vt-check clock-check` | floorplan, pin, scan, Vt and clock targets |
| `make ir-check ir-weak` | each rail of a sign-off run against the block's IR share |
| `make check-cases ir-check-cases r12-hold-check-cases gds-layers-cases path-classes-cases r14-bench-13-phases-cases` | every own check on its bad inputs |

Build products go to `build/`, which should be a link to a folder outside the
checkout (for example under /var/cache).

## Tools

The project needs the installed sign-off command `signoff`; only its
`SIGNOFF PASS` counts as signed off. Synthesis, the layout tool, the
simulator and the equivalence checker are called through `tools/`, whose
README gives their versions and which one runs each step. OpenROAD draws the
pictures and reads the views back, KLayout merges the GDS, and Verilator runs
the testbench as the sign-off command does.
