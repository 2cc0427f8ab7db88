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

<img src="doc/images/final.png" alt="Routed layout" width="480">

The routed layout of commit 770a3a1 (`make final-picture`, run
fourth-signoff): the L outline with the decoder's notch in the northeast, the
west-leg banks in the northwest, the south-leg banks in the southeast, the
table SRAM near the inner corner with the LLR control box beside it, the
standard cells in grey and the clock nets in colour. Fill cells and signal
wires are hidden. The 1.1 layout differs only in the 157 cells that its ECO
removed and added beside the slot tracker's counter, which do not show at this
scale.

## Status

Two releases stand side by side. Release 1.0 is commit 770a3a1, signed off by
`signoff run --release` with nothing open (`runs/release-1.0.rst`) and by a
clean-checkout `make signoff` (`runs/fourth-signoff.rst`). Release 1.1 adds
one function, a write to DROP_COUNT clears it, made as an ECO on the routed
1.0 database (`runs/eco1.rst`): the 1.0 sources and scripts are unchanged, so
make still rebuilds the 1.0 layout, and the change lives in `eco/` (patches
to the RTL and bench, applied to a copy) with its own sign-off configuration,
`signoff/summer_llr_eco1.toml`.

`make signoff` from a clean checkout of commit 4ed4a61, on an empty build
link, rebuilt 1.0 to GDS, applied the ECO and signed off both: `SIGNOFF PASS
summer_llr: 29 passed` and `SIGNOFF PASS summer_llr_eco1: 30 passed`, with
all 28 steps passing, the own checks of both releases among them (run eco1,
`runs/eco1.rst`). It ran with SIGNOFF_RECORD=1 to write the 1.1 figures to
`runs/signoff.csv` for the first time, so its record checks had nothing to
compare. Release 1.1 is commit 79f5e5c, which adds only those figures:
`signoff run --release` on its configuration gives `SIGNOFF PASS
summer_llr_eco1: 31 passed` with nothing open, its record check among them
(`runs/release-1.1.rst`). Later commits change only documents and records.
`signoff/pending` is empty, and the bench has no pending rows.

Between 770a3a1 and the 1.1 work, four files beyond documents and records
changed: `scripts/ci.sh` (CI steps in lanes on pinned core counts), `tb/tb.mk`
and `tools/bench.mk` (each bench run a make target of its own, one simulator
thread a run) and `scripts/worst_paths.py` (headings in its generated
report). None of them is read by synthesis, the layout flow or the sign-off
configuration, so none reaches the design or its layout.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, with a list of
changes between releases) and its review table (`doc/design_review.rst`, R1 to
R17 and S1 to S4), the RTL (frozen at commit 6eb1b34, and locked since 1.0),
the reference model and the self-checking testbench (13 runs, 14 in 1.1,
100% line and branch coverage, 30 of 30 mutants and 17 of 20 in control logic
caught), the OCC, four-state and scan shift simulations, the equivalence
proofs of the placed and the final netlist, constraints for the three modes,
the L-shaped floorplan with every pin on track inside the L, scan with chains
restitched by clock leaf, the clock trees, routing with no router marker,
fill, the timing ECO stage, the power mesh and the block's IR share, the GDS
and the hand-off views with their checks, the integration notes
(`doc/integration.rst`), and the 1.1 functional ECO with its sign-off.

Open, each with its reason in the integration notes or a run record: the bump
array and the top level's 1.5% of the IR limit are our assumptions and must be
confirmed by the top level; the timing models cannot carry some exceptions,
which the top level keeps in its SDC; whether a top-level placer honours the
LEF's OVERLAP shape has not been tried; the SRAM views are typical-only, so
figures through them are estimates; three control mutants (lost resets)
survive; sign-off's ports-only bench cannot see whether a DROP_COUNT clear
loses a drop of its own cycle, which only the white-box bench checks
(`runs/eco1.rst`); the ECO's timing repair reached 48.2 ps on the new paths,
short of its 60 ps aim, so the block's worst setup path in 1.1 is the new
counter; the llr_ready paths still move by about 15 ps with unrelated
placement changes (`runs/pins-on-track.rst`); the scan reorder cost 39 ps
of setup slack through hold buffers on a shared net (`runs/scan-reorder.rst`);
the 1.0 bench passes on the 1.1 RTL, since its only DROP_COUNT write comes
with the count at 0 (the 1.1 bench tells them apart); and CI took 1,472 s in
a fresh clone, above its 20-minute aim, with the two function-check lanes as
the long pole.

## Targets and results

Release 1.0 figures come from run fourth-signoff (commit 770a3a1, `make
signoff` from a clean checkout), and release 1.1 figures from run eco1
(commit 4ed4a61, `make signoff` from a clean checkout, which signs off both
releases), unless the row names another run.

| Target | Limit | 1.0 | 1.1 |
|---|---|---|---|
| Setup, all modes, SS with 5% OCV | 888.9 ps core_clk | +77.7 ps worst (func and capture), TNS 0 | +59.5 ps worst (func and capture, the new DROP_COUNT increment), TNS 0 |
| Hold, all modes, SS and FF | 0 ps | +12.6 ps worst (FF) | +12.6 ps worst (FF) |
| core_clk insertion through OCC A, func and capture | 350 ps | 311.1 ps late-derated at SS (290.8 ps mean), 38.9 ps to spare | 311.6 ps late-derated at SS (291.3 ps mean), 38.4 ps to spare |
| Skew within core_clk, ch_clk | 80 ps | 36.6 ps, 2.2 ps at SS | 36.6 ps, 2.2 ps at SS |
| Port registers from their mean clock arrival | 5% of the period | 5.7 ps at most | 5.7 ps at most |
| Static IR drop, of the 0.7 V supply | 3% per rail, 1.5% kept by the block | 1.27% (8.91 mV) VDD, 1.08% VSS at 63.8 mW | 1.27% (8.91 mV) VDD, 1.08% VSS at 63.8 mW |
| SLVT share | 25% of cells | 1.2% (477 of 41,473) | 1.1% (474 of 41,506) |
| Starting utilization | 52% | 52.9% placed | unchanged placement |
| Outline | die area at most 49,100 um2 | 49,018 um2, the L in a 221.4 um square | unchanged |
| Size | about 48,000 cells (estimate) | 35,750 at synthesis, 41,473 routed, plus 9 SRAMs | 36,386 at synthesis, 41,506 routed, plus 9 SRAMs |
| ECO size | goals of the 1.1 configuration | | 95 cells added, 62 removed, 0 moved, 210 nets rerouted |
| Router markers, DRC | none | 0, 0 | 0, 0 |
| Ingress stalls, workload | 0 | 0 | 0 |
| Ingress rate, workload | 1,000 beats per 1,000 ch_clk cycles | 1,000 | 1,000 |
| Peak issue | 1,200 core cycles per 1,000 beats | 1,000 | 1,000 |
| Codeword map time | 256 core cycles | 256 | 256 |
| Update latency, no contention | 8 core cycles | 6 (5 for a first read), `make bench` at commit b1f54b4 | 6 (5), `make eco1-bench` |
| OCC pulses | as programmed, none under half a period | exact; first pulse on PLL edge 4; narrowest phase 444.4 ps (core), 625.0 ps (ch) | as 1.0 (the OCC RTL is not patched) |
| CI time | about 20 minutes | 644 s, 15 steps (run ci-time, commit c244ef0) | 1,472 s, 17 steps, both releases (fresh clone of 527a396, beside an 8-core sign-off run for its first 7 minutes) |

## Building and testing

The test command, which CI runs from a fresh clone, is

    bash scripts/ci.sh

It runs, side by side on pinned core counts, the sign-off command's function
checks (lock, design, bench, coverage, mutants) of release 1.0 and of release
1.1 on its patched copy, the testbench runs in both simulators and the 1.1
bench in the simulator, the own simulations and check cases, and the flow through
placement, then the checks of the placed design, the equivalence proof, the
scan shift simulation and the early sign-off run. It ends with a line `ci: N
passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, grid, scan swap, placement, stitching |
| `make flow-final` | clock trees, scan restitching by clock leaf, routing, fill, ECO, GDS, picture and clock check |
| `make signoff` | everything above, the sign-off command and the own checks on the final layout, then the hand-off views; then the same for release 1.1 |
| `make eco1-flow` | release 1.1: the patched copy, its synthesis, the ECO on build/flow/final.odb, repair on sign-off's extraction, GDS, picture and clock check, in build/eco1 |
| `make eco1-bench eco1-equiv eco1-scan-sim` | release 1.1: the bench with the drop_clear run, and the own checks on its layout (every `eco1-` target of `eco/eco.mk`) |
| `make views` | LEF, timing models, SPEF, netlist, SDC and boundary files for hand-off, read back |
| `make views-commit` | copies the rebuilt LEF and pin table over the committed ones |
| `make -j 4 bench` | every testbench run in both simulators, side by side |
| `make occ-sim xcheck scan-sim equiv` | the own simulations and the equivalence proof |
| `make floorplan-check vt-check clock-check` | floorplan, pin, scan, Vt and clock targets (after the tree, give `PLACED_DEF=build/flow/final.def`, since the chains are restitched) |
| `make ir-check ir-weak` | each rail of a sign-off run against the block's IR share, and that check on a thinned mesh |
| `make lef-check lef-check-cases` | the LEF against the routed layout, and on bad copies |
| `make check-cases ir-check-cases` | every own check on its bad inputs |

Build products go to `build/`, which should be a link to a folder outside the
checkout (for example under /var/cache).

## Tools

The project needs the installed sign-off command `signoff`; only its
`SIGNOFF PASS` counts as signed off. Synthesis, the layout tool, the
simulator and the equivalence checker are called through `tools/`, whose
README gives their versions and which one runs each step. OpenROAD draws the
pictures and reads the views back, KLayout merges the GDS, and Verilator runs
the testbench as the sign-off command does.
