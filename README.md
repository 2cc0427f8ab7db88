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

![Placed layout](doc/images/placed.png)

The picture is the placed design of commit 274a0ed (`make picture`, drawn at
0.25 um a pixel): the L outline with the decoder's notch in the northeast,
the west-leg banks in the northwest quarter, the south-leg banks in the
southeast quarter and the table SRAM near the inner corner.

## Targets and results

| Target | Limit | Measured | Where |
|---|---|---|---|
| core_clk setup, func, SS | 888.9 ps | WNS +59.6 ps, TNS 0, placed with ideal clocks | `make place`, commit 274a0ed |
| Size | about 48,000 cells | 36,343 cells at synthesis, 38,397 placed (taps aside), plus 9 SRAMs | same run |
| SLVT share | 25% of cells or less | 0.8% | `make vt-check`, same run |
| Starting utilization | 52% | 52.9% placed (cells, taps and macros over the L core) | `make floorplan-check`, same run |
| Ingress stalls, workload | 0 | 0 | bench run workload |
| Ingress rate, workload | 1,000 beats per 1,000 ch_clk cycles | 1,000 | bench run workload |
| Peak issue | 1,200 core cycles per 1,000 beats or less | 1,000 | bench run peak |
| Codeword map time | 256 core cycles or less | 256 | bench run mapping |
| OCC pulses | exactly as programmed, none narrower than half a period | 1, 2 and 0 pulses as programmed; narrowest phase 444.4 ps (core), 625.0 ps (ch) | `make occ-sim` |
| Setup and hold in all modes, skew, insertion, IR drop, DRC, LVS | as the specification gives | not measured yet | needs the routed design |

The bench figures come from commit 6eb1b34 (`make bench`, 22 runs in the
two simulators).

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the full RTL, the reference model and the
self-checking testbench with all eleven runs passing, the OCC simulation, the
four-state reset check, constraints for the three modes, the L-shaped
floorplan, macro and pin placement, the power grid, scan swap and stitching,
and placement with func WNS inside the 44 ps bound.

Open: clock trees, routing, GDS and a whole sign-off run; coverage and
mutants in the sign-off command; see `signoff/pending` for the items that the
sign-off command reports open and their figures. The design is not signed
off.

## Building and testing

The test command, which CI runs from a fresh clone, is

    bash scripts/ci.sh

It runs the testbench in both simulators, the own simulations, the sign-off
command's function checks, the flow through placement with its checks, the
equivalence proof of the placed netlist and the early sign-off run, and ends
with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, grid, scan swap, placement, stitching |
| `make picture` | the placed layout picture |
| `make bench` | every testbench run in both simulators |
| `make occ-sim xcheck` | the OCC simulation and the four-state reset check |
| `make floorplan-check vt-check` | the placed design against the floorplan, scan and Vt targets |
| `signoff run signoff/summer_llr.toml` | the sign-off |

Build products go to `build/`, which should be a link to a folder outside the
checkout (for example under /var/cache).

## Tools

The project needs the installed sign-off command `signoff`; only its
`SIGNOFF PASS` counts as signed off. Synthesis, the layout tool, the
simulator and the equivalence checker are called through `tools/`, whose
README gives their versions and which one runs each step. OpenROAD draws the
pictures, and Verilator runs the testbench as the sign-off command does.
