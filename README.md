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


<img src="doc/images/final-1.2.png" alt="Routed layout of release 1.2" width="480">

The routed layout of release 1.2 (`make r12-flow` at commit 73a04e4, run
r12-first-signoff): the L outline of 1.0 with the decoder's notch in the
northeast, the west-leg banks in the northwest, the south-leg banks in the
southeast and the table SRAM near the inner corner, the standard cells in grey
and the clock nets in colour. The small groups in the open areas of the L are
the spare-cell clusters. Fill cells and signal wires are hidden. The 1.0
picture is `doc/images/final.png`.

## Status

Three releases stand side by side, each built from committed files by `make`.

- **Release 1.0** is commit 770a3a1, signed off by `signoff run --release`
  with nothing open (`runs/release-1.0.rst`) and by a clean-checkout `make
  signoff` (`runs/fourth-signoff.rst`).
- **Release 1.1** adds one function, a write to DROP_COUNT clears it, as an
  ECO on the routed 1.0 database (`eco/`, `signoff/summer_llr_eco1.toml`).
  It is commit 79f5e5c, signed off by `signoff run --release`
  (`runs/release-1.1.rst`) and by a clean-checkout `make signoff` of 4ed4a61
  together with 1.0 (`runs/eco1.rst`).
- **Release 1.2** has exactly the 1.1 function, laid out afresh by a variant
  of the flow (`r12/r12.mk`, `flow/r12/`, `tools/synth_r12.tcl`,
  `signoff/summer_llr_r12.toml`) to give back what the 1.0 closure spent, with
  clock gates from synthesis, hold delay on the input ports' nets, the bank
  SRAMs' clocks off their lane gates, and 28 clusters of spare cells for
  metal-only fixes. Its sign-off run (run r12-first-signoff, `signoff run
  signoff/summer_llr_r12.toml` on the layout of commit 73a04e4) gives
  `SIGNOFF PASS summer_llr_r12: 30 passed`. Power fell from 63.8 to 57.8
  mW, cell area from 6,823.4 to 6,204.0 um2 with the spares, setup slack is +102.1 ps and hold slack
  +12.3 ps, so every goal of its configuration is met. The own check of hold
  cells is not: 1,542 hold cells stand against the limit of 1,000 (2,418 in
  1.1), after the attempts in `runs/r12-trials.rst`. **Release 1.2 is
  therefore not released**, and `signoff run --release` was not run on it.

The hooks that the 1.2 variant calls were added to the 1.0 stage scripts and
do nothing without FLOW_VARIANT. From the committed scripts, `make final` in
a new folder rebuilt the 1.0 final DEF byte for byte, and `make eco1-final`
on that rebuild gave the 1.1 final DEF byte for byte (run
r12-first-signoff). The 1.2 layout came out byte for byte the same in two
folders. A whole `make signoff` of all three releases from a clean checkout
has not been run (it takes about three hours), so the combined sign-off
record of the three releases is open. `scripts/signoff.sh` holds that run, and each of its steps was run on
its own for 1.2 (run r12-first-signoff).

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and its review
table (`doc/design_review.rst`, R1 to R24 and S1 to S4, R18 to R24 from the
review of the 1.2 clock structure), the RTL (frozen at commit 6eb1b34, locked
since 1.0, with the 1.1 patch locked too), the reference model and the
self-checking testbench (13 runs, 14 in 1.1 and 15 in 1.2, whose patch adds a
clear meeting a drop at 65,535), the OCC, four-state and scan shift
simulations, the equivalence proofs of the placed and the final netlists (1.2
with the clock-gating hints), constraints for the three modes (unchanged in
1.2), the L-shaped floorplan with every pin on track, scan with chains
restitched by clock leaf (by arrival in 1.2), the clock trees, routing with no
router marker, fill, the timing ECO stage, the power mesh and the block's IR
share, the GDS and the hand-off views with their checks, the integration
notes (`doc/integration.rst`, with the use of the spare cells), the 1.1
functional ECO, and the 1.2 layout with its breakdown of area and power
(`runs/r12-measure.rst`, `runs/breakdown-1.1.rst`, `runs/breakdown-1.2.rst`)
and budget (`doc/plan.rst`, section Area and power budget).

Open, each with its reason in the integration notes or a run record:

- 1.2's hold cells: 1,542 against 1,000. About 470 sit at SRAM inputs, about
  350 on short paths between domains that share scan_clk in shift mode, about
  600 in the input ports' chains and about 110 on shift hops
  (`runs/r12-trials.rst`).
- The clean-checkout `make signoff` of all three releases, and with it the
  release of 1.2.
- The bump array and the top level's 1.5% of the IR limit are our
  assumptions; the timing models cannot carry some exceptions; whether a
  top-level placer honours the LEF's OVERLAP shape has not been tried; the
  SRAM views are typical-only, so figures through them are estimates.
- Three control mutants (lost resets) survive. Sign-off's ports-only bench
  cannot see whether a DROP_COUNT clear loses a drop of its own cycle, and
  its run list is full (12 runs), so the clear at 65,535 runs only in `make
  r12-bench`, in both simulators. The 1.0 bench passes on the 1.1 RTL.
- The llr_ready paths move by about 15 ps with unrelated placement changes
  (`runs/pins-on-track.rst`). The slot tracker, the largest register group,
  got no clock gate, most likely because synthesis found its enables late
  (not traced).
- 1.1's ECO repair reached 48.2 ps on its new paths against its 60 ps aim.

## Targets and results

Release 1.0 figures come from run fourth-signoff (commit 770a3a1), release
1.1 figures from run eco1 (commit 4ed4a61), and release 1.2 figures from run
r12-first-signoff (commit 73a04e4), unless the row names another run.

| Target | Limit | 1.0 | 1.1 | 1.2 |
|---|---|---|---|---|
| Setup, all modes, SS with 5% OCV | 888.9 ps core_clk; 1.2 goal +50 ps | +77.7 ps (func and capture), TNS 0 | +59.5 ps (the new DROP_COUNT increment), TNS 0 | +102.1 ps, TNS 0 |
| Hold, all modes, SS and FF | 0 ps; 1.2 goal +10 ps | +12.6 ps (FF) | +12.6 ps (FF) | +12.3 ps (FF) |
| Power, TT, workload | 1.2 goal 60.6 mW | 63.8 mW | 63.8 mW | 57.8 mW |
| Cell area (taps left out) | 1.2 goal 6,823.4 um2 | 6,821.3 um2 | 6,823.4 um2 | 6,204.0 um2, 46.9 of it spares |
| Hold cells | 1.2 limit 1,000 | 2,418 | 2,418 | 1,542 (open) |
| Spare cells | about 1% of the cells | none | none | 28 clusters, 364 cells (1.0% of the 36,439 placed) |
| core_clk insertion, func and capture | 350 ps | 311.1 ps late-derated at SS | 311.6 ps | 314.6 ps late-derated at SS (292.0 ps mean) ps |
| Skew within core_clk, ch_clk | 80 ps | 36.6 ps, 2.2 ps at SS | 36.6 ps, 2.2 ps | 42.5 ps, 5.0 ps at SS |
| Static IR drop, of the 0.7 V supply | 3% per rail, 1.5% kept by the block | 1.27% VDD, 1.08% VSS at 63.8 mW | the same | 1.36% VDD, 1.38% VSS at 57.8 mW |
| SLVT share | 25% of cells | 1.2% | 1.1% | 3.9% (1,425 of 36,439) |
| Outline, pins, pin order | those of 1.0 | 49,018 um2 L | unchanged | unchanged ([frozen] and [[rebuilt]]) |
| Size | about 48,000 cells (estimate) | 35,750 synthesized, 41,473 routed | 36,386, 41,506 | 31,594 synthesized, 36,439 routed |
| Router markers, DRC | none | 0, 0 | 0, 0 | 0, 0 |
| Ingress stalls, rate, peak issue, map time | 0; 1,000; 1,200; 256 | 0; 1,000; 1,000; 256 | the same | the same |
| CI time | about 20 minutes | 644 s | 1,472 s (two releases) | 936 s, 22 steps, all three releases (fresh clone of 334046c) |

## Building and testing

The test command, which CI runs from a fresh clone, is

    bash scripts/ci.sh

It runs, side by side on pinned core counts, the sign-off command's function
checks of release 1.0 (lock, design, bench, coverage, mutants) and of release
1.2 on its patched copy (the same without mutants), the testbench runs in both simulators, the 1.1 and
1.2 benches in the simulator, the own simulations and check cases, and the
1.0 and 1.2 flows through placement, then the checks of the placed designs,
the equivalence proofs, the scan shift simulation and the early sign-off run.
It ends with a line `ci: N passed, N failed`. CI leaves out the sign-off
function checks of 1.1, since 1.1 has the RTL of 1.2 and a bench that the
1.2 patch only extends, and 1.2's mutant draw, which took 1,455 s in a fresh
clone whatever its cores and holds no mutant in the lines that the 1.1 patch
changes; `make signoff` and the 1.2 sign-off run cover both.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make flow-final` | release 1.0: synthesis, placement, and the rest to GDS, picture and clock check |
| `make signoff` | everything, for all three releases: the layouts, the sign-off runs and every own check |
| `make eco1-flow` | release 1.1: the patched copy, its synthesis and the ECO on build/flow/final.odb, in build/eco1 |
| `make r12-flow` | release 1.2: the patched copy, synthesis with clock gating and every stage with the variant's hooks, in build/r12 |
| `make eco1-bench eco1-equiv ...`, `make r12-bench r12-equiv ...` | the bench and own checks of 1.1 and 1.2 (every `eco1-` target of `eco/eco.mk`, every `r12-` target of `r12/r12.mk`) |
| `make r12-hold-check` | the hold cells of the 1.2 layout by class, at most 1,000 |
| `make r12-breakdown`, `make r12-spare-list` | the area, power, Vt and hold breakdown of a 1.2 sign-off run, and the list of spare cells |
| `make views`, `make views-commit` | the hand-off views, read back, and the copy of the rebuilt LEF and pin table |
| `make -j 4 bench` | every testbench run in both simulators, side by side |
| `make occ-sim xcheck scan-sim equiv` | the own simulations and the equivalence proof |
| `make floorplan-check vt-check clock-check` | floorplan, pin, scan, Vt and clock targets |
| `make ir-check ir-weak` | each rail of a sign-off run against the block's IR share |
| `make check-cases ir-check-cases r12-hold-check-cases` | every own check on its bad inputs |

Build products go to `build/`, which should be a link to a folder outside the
checkout (for example under /var/cache).

## Tools

The project needs the installed sign-off command `signoff`; only its
`SIGNOFF PASS` counts as signed off. Synthesis, the layout tool, the
simulator and the equivalence checker are called through `tools/`, whose
README gives their versions and which one runs each step. OpenROAD draws the
pictures and reads the views back, KLayout merges the GDS, and Verilator runs
the testbench as the sign-off command does.
