# Summer-LLR

Summer-LLR is the soft-read combiner and LLR mapper of an enterprise NVMe
controller. When a hard read fails ECC, firmware rereads the page at shifted
thresholds; the backend sends every read as 128-bit beats on ch_clk, and the
block counts, for each of 65,536 cells in four codeword slots, how many reads
sensed a 1. Once all reads of a codeword are in, it streams the codeword to the
LDPC decoder as 64 four-bit LLRs a cycle through a per-die, per-block-group
table. It is one flat ASAP7 block at 1.125 GHz with eight 256x128 accumulator
SRAMs and one 256x64 table SRAM, taken to sign-off in functional, scan shift
and at-speed capture modes.

![Placed layout](doc/images/placed.png)

The picture is the placed design of commit 274a0ed (`make picture`, 0.25 um a
pixel): the L outline with the decoder's notch in the northeast, the west-leg
banks in the northwest quarter, the south-leg banks in the southeast quarter
and the table SRAM near the inner corner.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, all modes, SS with 5% OCV | 888.9 ps core_clk | +44.1 ps worst, TNS 0 | third-signoff, commit bbea719 |
| Hold, all modes, SS and FF | 0 ps | +11.4 ps worst | third-signoff |
| core_clk insertion through OCC A | 350 ps | 312 ps at SS, func and capture | clock-check, commit 262e8fc |
| Skew within core_clk, ch_clk | 80 ps | 40 ps, 3 ps at SS (sign-off's clock_skew 24 ps) | clock-check, third-signoff |
| Static IR drop | 3% per rail | 1.25% worst rail at 64.3 mW | third-signoff |
| SLVT share | 25% of cells | 0.4% routed | port-buffers |
| Starting utilization | 52% | 52.9% placed | `make floorplan-check`, commit 274a0ed |
| Size | about 48,000 cells (estimate) | 35,759 cells at synthesis, about 42,000 routed, plus 9 SRAMs | RTL freeze, commit 6eb1b34 |
| Ingress stalls, workload | 0 | 0 | bench run workload |
| Ingress rate, workload | 1,000 beats per 1,000 ch_clk cycles | 1,000 | bench run workload |
| Peak issue | 1,200 core cycles per 1,000 beats | 1,000 | bench run peak |
| Codeword map time | 256 core cycles | 256 | bench run mapping |
| OCC pulses | as programmed, none under half a period | exact; narrowest phase 444.4 ps (core), 625.0 ps (ch) | `make occ-sim` |

The run names refer to the records in `runs/`, and `runs/signoff.csv` holds
the figures that the second run recorded. The bench figures come from every
run of the sign-off command since commit 90b2e62.

![Routed layout](doc/images/final.png)

The routed layout of commit aa62137 (`make final-picture`), with the fill
cells drawn and the wiring hidden.

## Status

The design is not signed off. The last whole run of `make signoff` (commit
bbea719, `runs/third-signoff.rst`) passed 28 sign-off checks in all three
modes and every own check; it failed only the record check, because worst
setup slack moved from the recorded +97.2 ps to +44.1 ps when the
scan-output gates moved to the south edge. That figure was recorded again
with `--only slack --record` on the same layout, and a whole run on this
commit is the next step.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`), the full RTL (frozen at commit 6eb1b34), the reference
model and the self-checking testbench (12 runs, 100% line and branch coverage,
30 of 30 mutants and 17 of 20 in control logic caught), the OCC simulation,
the four-state reset check, the scan shift simulation, the equivalence proof
of the placed netlist, constraints for the three modes, the L-shaped
floorplan, scan, clock trees, routing, fill, the ECO stage, the power mesh,
the GDS and the hand-off views (`make views`).

Open: a whole passing sign-off run; the scripted M6/M7 clock spine of the
plan, which was tried and dropped for the stock tree
(`runs/spine-trial.rst`); a LEF whose outline is the bounding square, since
LEF has no L-shaped outline (its obstructions follow the L); the bump pitch
behind the IR figure, which is our assumption and must be confirmed by the
top level. `signoff/pending` lists what a run reports open.

## Building and testing

The test command, which CI runs from a fresh clone, is

    bash scripts/ci.sh

It runs the testbench in both simulators, the own simulations, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the flow
through placement with its checks, the equivalence proof and the scan shift
simulation of the placed netlist, and the early sign-off run, and ends with a
line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, grid, scan swap, placement, stitching |
| `make flow-final` | clock trees, routing, fill, ECO, GDS, picture and clock check |
| `make views` | LEF, timing models, SPEF, netlist and SDC for hand-off |
| `make signoff` | the whole sign-off and the own checks on the final layout |
| `make bench` | every testbench run in both simulators |
| `make occ-sim xcheck scan-sim equiv` | the own simulations and the equivalence proof |
| `make floorplan-check vt-check clock-check` | floorplan, scan, Vt and clock targets |

Build products go to `build/`, which should be a link to a folder outside the
checkout (for example under /var/cache).

## Tools

The project needs the installed sign-off command `signoff`; only its
`SIGNOFF PASS` counts as signed off. Synthesis, the layout tool, the
simulator and the equivalence checker are called through `tools/`, whose
README gives their versions and which one runs each step. OpenROAD draws the
pictures, KLayout merges the GDS, and Verilator runs the testbench as the
sign-off command does.
