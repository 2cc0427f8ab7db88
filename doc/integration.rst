Summer-LLR integration notes
============================

Summer-LLR is one flat ASAP7 block, an L of 221.40 um bounding square with its
northeast quarter (110.7 x 110.7 um) cut out for the LDPC decoder's input
buffer. It takes read beats from one eight-channel backend on ch_clk, counts
the soft reads in eight 256x128 SRAMs and streams LLRs to the decoder on
core_clk through the notch's two inner edges. Firmware reaches it over APB on
pclk. The behaviour at the ports is specified in *Summer-LLR interface*, and the
design in *Summer-LLR plan*. It is signed off: ``make signoff`` from a clean
checkout of commit 770a3a1 gives SIGNOFF PASS with every own check passing
(run fourth-signoff), and the figures below come from that run unless another
run is named.

Views
-----

Every view is built by make from the routed layout into build/flow/views and
read back there. ``make signoff`` builds the LEF and the pin order before the
sign-off run, and the timing models, SPEF and boundary files after it, from
its extraction (``make views``). The LEF is also committed as
views/summer_llr.lef and the pin order as doc/pin_order.rst (``make
views-commit``), and the sign-off run compares both with the rebuilt ones, so
a committed view is always that of the signed-off layout. The timing models,
GDS, netlist and SPEF are never committed.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - File
     - Note
   * - GDS
     - build/flow/views/summer_llr.gds
     - The SRAMs stand as black boxes with their LEF pins, and the top-level
       merge must supply them
   * - LEF
     - views/summer_llr.lef
     - SIZE is the 221.4 um bounding square. An OVERLAP obstruction of two
       rectangles covers exactly the L, and every other layer is obstructed
       over the L only, so the notch is free
   * - Timing models
     - build/flow/views/summer_llr_MODE_CORNER.lib
     - One for each mode (func, shift, capture) at SS, TT and FF, each written
       in a session of its own with one corner loaded
   * - Netlist
     - build/flow/views/summer_llr.v
     - Routed netlist with scan, clock trees and buffers
   * - SPEF
     - build/flow/views/summer_llr_SS.spef, _TT, _FF
     - The sign-off extraction of this layout (``make signoff`` fails rather
       than fall back to the flow's own). The kit has one set of extraction
       rules, so the three files are equal
   * - SDC
     - build/flow/views/sdc/func.sdc, shift.sdc, capture.sdc, clocks.tcl
     - The block's own constraints, with every exception's reason
   * - Boundary
     - build/flow/views/sdc/summer_llr_MODE_boundary.sdc
     - Clock arrivals at each corner, port budgets, port driver and load
   * - Pin order
     - doc/pin_order.rst
     - Every pin with its edge, layer, centre and width

The readback (``make views-check``) loads the LEF, the netlist, each mode's
three models, its SDC and boundary file and the SS parasitics in OpenROAD, one
mode a session, and fails on any warning beyond the kit's own Liberty and
filler notes. In run fourth-signoff it read func and capture at +77.7 ps setup
and +30.0 ps hold at SS, and shift at +552.7 ps and +30.0 ps, the same as
sign-off. ``make lef-check`` holds
the LEF to the routed DEF (section Pin order).

The kit's technology LEF keeps its OVERLAP layer in comments. The top level
must restore these three lines in its own copy, as the readback does in a copy
under build/flow/views. OpenROAD drops the OVERLAP shape of the stock file
with warning ODB-0176, and a separate LEF that defines the layer is not
enough. Whether the top-level placer uses the OVERLAP shape rather than the
bounding square has not been tried.


Timing models
-------------

Each model is written from the routed layout with the sign-off parasitics,
from a copy of the mode's SDC without set_driving_cell, because the model
would otherwise count the clock port's driver into every arc. A model holds
the port arcs of its mode only. Case analysis on test_mode, scan_en and the
OCC gate enables is built in, so the top level must use the model of the mode
it times and hold those pins as the mode's SDC does.

The top level times a model as follows:

- Clocks must be propagated. With ideal clocks the timer turns the model's
  clock tree path into a negative network delay (-201.2 ps on ch_clk at SS).
- The setup and hold arcs of the inputs already carry the block's 5% OCV
  derate, but the clock-to-output arcs are nominal. The top level applies its
  own 5% cell derate to the model instance, as to any cell, and no
  -cell_check derate.
- Clock uncertainty is not in the model. The top level applies its own.

A model cannot carry these constraints of the block:

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Constraint
     - Effect in the model
     - At the top level
   * - Crossings between ch_clk, core_clk, pclk and scan_clk,
       set_max_delay -ignore_clock_latency with set_false_path -hold
     - None. The paths lie inside the block and are closed at block sign-off
     - Nothing to add
   * - scan_in max delay 5,888.889 ps (func, capture)
     - The bound is dropped and scan_in is timed against the 10 ns scan_clk
       period, about 4 ns looser
     - set_max_delay -ignore_clock_latency 5888.889 from the scan input
       sources, or no constraint, since no register loads scan_in then
   * - scan_en to core_clk 5,888.889 ps and to ch_clk 6,250 ps (shift)
     - Exceptions with -to are dropped, so scan_en is timed against the
       nearest core_clk edge, 5.4 ns tighter than the block
     - The same two set_max_delay -ignore_clock_latency lines, from the
       scan_en source to the block's clocks
   * - set_false_path -hold between asynchronous clocks (all modes)
     - Dropped. In shift, scan_en gets a hold check against ch_clk (135.8 ps
       at SS, where the block needs 126.8 ps against scan_clk)
     - set_false_path -hold -from scan_clk -to ch_clk and -to core_clk
   * - set_false_path -to the functional outputs (shift) and -to scan_out
       (capture)
     - Dropped, so these outputs keep clock-to-output arcs
     - The same false paths on the top-level nets
   * - Port delays from the mean clock arrival (-reference_pin)
     - The model has arcs at the pins only
     - Meet the budgets with the top's registers clocked at the mean arrival
       of the boundary file, or shift the budget by the difference

Model against the block
-----------------------

``make model-compare`` times each model alone in a netlist that holds only
the block, with the block's clocks, uncertainty and 5% derate, and compares it
with block-level timing of the same layout in the same corner and mode. For
each interface it takes the port of the worst block-level path. For an input
the figure is the latest (setup) or earliest (hold) arrival at the pin that
the block accepts, and for an output the arrival at the pin, both from the
launching clock edge at its port. The full table is
build/flow/views/model_comparison.rst (generated by scripts/compare_models.py), and runs/fourth-signoff-models.rst
is the copy of run fourth-signoff.

At SS in func (run fourth-signoff):

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Block (ps)
     - Model (ps)
   * - in_data[30]
     - Latest / earliest input arrival, ch_clk
     - 1232.3 / 104.7
     - 1232.3 / 104.7
   * - in_ready
     - Output arrival, max / min
     - 374.8 / 318.5
     - 375.0 / 318.4
   * - llr_ready
     - Latest / earliest input arrival, core_clk
     - 743.5 / 175.0
     - 743.5 / 175.0
   * - llr_data[122]
     - Output arrival, max / min
     - 583.5 / 484.8
     - 583.9 / 484.5
   * - apb_penable
     - Latest / earliest input arrival, pclk
     - 3215.8 / -444.6
     - 3215.8 / -444.6
   * - apb_prdata[5]
     - Output arrival, max / min
     - 371.6 / 305.4
     - 372.0 / 305.4

In all three modes and corners, the input arcs of ``in_``, ``llr_`` and ``apb_`` agree
within 0.05 ps and the output arcs within 0.5 ps. The output differences come
from the derate, which the block applies to cells and wires apart and the top
level to the whole arc. The scan ports differ by the exceptions listed above
(scan_in by +3,984 to +4,074 ps, scan_en in shift by -5,438 to -5,525 ps).

Pin order
---------

Pins are placed by the floorplan stage on their layers' tracks, wholly inside
the L. Pins on the west edge and on the notch's west edge are on M4, those on
the south edge and the notch's south edge on M5. Each LLR pin stops 0.096 um
short of its notch edge, so the top level's wire reaches it across that gap
from the notch. Lane 0 of each leg sits next to the inner corner.

doc/pin_order.rst lists every signal pin of the routed layout, counter-clockwise
round the outline from the southwest corner, with its edge, layer, centre and
width, and the two supplies as their M9 straps. scripts/pin_table.py writes it
from the routed DEF. On the final layout it holds 531 signal pins: 121 on the
south edge (M5), 131 on the notch's south edge (M5), 130 on its west edge (M4)
and 149 on the west edge (M4).

``make lef-check`` (scripts/check_lef.py) reads the LEF back against the routed
DEF. The OVERLAP shape must equal the DIEAREA polygon, SIZE its bounding box,
every pin the DEF's shapes, and every pin and obstruction must lie inside the
L. Each signal pin's centre must lie on a track of its layer's routing
direction. ``make lef-check-cases`` shows the check passing a small hand-made
L and failing three copies of the built LEF that tests/cases/lef_*.sed derive:
a pin moved off its track, a pin moved into the notch, and a square OVERLAP.

Clocks
------

Each PLL clock enters through its OCC, and pclk through the pclk test mux. The
trees are balanced inside the block. Insertion and skew come from the clock
check on the final layout with sign-off's parasitics (run fourth-signoff).
Insertion is the latest sink's arrival, on the mean of early and late and with
the 5% late derate; the specification's 350 ps is held to the late-derated
figure. The mean arrival at the port registers, which the port budgets count
from, comes from sign-off's clocks check on the same layout.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion SS / TT / FF, late-derated (ps)
     - Skew SS / TT / FF (ps)
     - Mean arrival at the port registers SS / TT / FF (ps)
   * - core_clk
     - 888.889 ps
     - 311.1 / 236.9 / 195.6
     - 36.6 / 28.7 / 25.1
     - 261.0 / 200.2 / 166.5
   * - ch_clk
     - 1.25 ns
     - 236.1 / 182.9 / 152.9
     - 2.2 / 2.2 / 2.3
     - 219.5 / 169.9 / 142.0
   * - pclk
     - 4 ns
     -
     -
     - 132.8 / 98.6 / 79.4
   * - scan_clk (shift)
     - 10 ns
     -
     -
     - 274.1 / 208.9 / 172.8

The mean insertion of core_clk at SS is 290.8 ps, and the late-derated 311.1 ps
leaves 38.9 ps of the 350 ps limit. Every port register sits within 5.7 ps of
its clock's mean arrival (sign-off's limit is 5% of the period).

Capture reads the same as func within 0.2 ps. The three functional clocks are
asynchronous to each other and need no relation at the top level. The top
level balances the decoder's clock against the mean arrival of the core_clk
port registers at the corner it times.

Resets
------

core_rst_n, ch_rst_n and pclk_rst_n are active low and independent. Each must
be held low for at least 40 ns, and they may be released in any order. Their
assertion forces in_ready, llr_valid and apb_pready low at once. The other
effects, and the times after release (in_ready within 16 ch_clk cycles, core
register accesses refused for up to 8 pclk cycles after core_rst_n rises), are
given in the interface specification, section Resets. After test mode, all
three resets must be applied before mission use, because every register then
holds scan data.

Test and OCC programming
------------------------

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0]. Chains 0 to
11 are on core_clk (677 or 678 flops), 12 and 13 on ch_clk (665 and 666), 14
on the pclk domain (246) and 15 holds the four OCC control bits, 9,707 flops in
all (scan-sim on the routed layout). The scan flops shift on scan_en AND
test_mode, but the bank lanes' clock gates take scan_en itself, so it must be
held low in mission mode. Every scan_out is gated with test_mode and reads 0
in mission mode. The three transfer-output registers and
the OCCs' own flops are not on the chains (the interface specification,
section Test).

Chain 15 shifts while test_mode and scan_en are both high. The bit shifted in
last lands in position 0:

.. list-table::
   :header-rows: 1

   * - Position
     - Control bit
   * - 0, next to scan_in[15]
     - OCC A (core_clk) capture enable
   * - 1
     - OCC A two pulses (0 for one pulse)
   * - 2
     - OCC B (ch_clk) capture enable
   * - 3, next to scan_out[15]
     - OCC B two pulses

For example, two core_clk pulses and one ch_clk pulse need the bits 1, 1, 1, 0
in positions 0 to 3, so scan_in[15] carries 0, 1, 1, 1 in its last four shift
cycles.

Every wait and count below is taken from one of two simulations. The OCC
simulation (``make occ-sim``) runs both OCCs, the control chain and the pclk
test mux from mission mode through six captures and back, with the tester's
waits set to exactly the values given here. Its captures are numbered from 0.
The scan shift simulation (``make scan-sim``) flushes all 16 chains of the
routed netlist on scan_clk with the PLL clocks running.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Capture
     - Control bits, positions 3 to 0
     - Stimulus
   * - 0
     - 1101
     - Loaded after test mode entry, pclk capture pulse
   * - 1
     - 1101
     - No shift, scan_en high for three ch_clk cycles since capture 0
   * - 2
     - 0111
     - No pclk pulse
   * - 3
     - 0010
     - Capture enables both 0, pclk capture pulse
   * - 4
     - 0011
     - pclk capture pulse
   * - 5
     - 0100
     - No pclk pulse

The top-level test controller runs a capture as follows:

#. Hold scan_clk low with both PLL clocks running and scan_en low, and raise
   test_mode. Raise scan_en only after test_mode, before the first shift edge.
   Each OCC still passes three PLL pulses and then closes its PLL leg, so the
   first scan_clk edge must come at least four cycles of the slower PLL clock
   (5 ns at 800 MHz) after test_mode rises. The OCC simulation shows three pulses on
   each root and both roots low at a first scan_clk edge exactly 5.0 ns after
   test_mode rose (occ-sim, test mode entry, which it makes with scan_en
   already high).
#. With test_mode and scan_en high, shift all chains on scan_clk at up to
   100 MHz, chain 15 included (scan-sim, 806 shifts through every chain; and
   occ-sim, four shifts a load with the control bits checked in place).
#. Stop scan_clk low. Lower scan_en at least 5 ns, half a scan_clk period,
   after the last scan_clk edge (occ-sim, every capture, 5.0 ns).
#. Give no scan_clk edge for at least 100 ns. Each OCC whose capture enable is
   set passes one or two pulses of its PLL clock at the PLL period, the first
   on the fourth PLL edge after scan_en falls, and then stays low. The OCC
   simulation shows the first pulse on the fourth edge of both OCCs in every
   capture that enables them, the programmed counts (1, 1, 2, 0, 2, 0 on OCC A
   and 2, 2, 1, 0, 0, 1 on OCC B in captures 0 to 5), and every pulse over
   by 6.49 ns after scan_en fell (occ-sim, captures 0 to 5).
#. Give one scan_clk pulse, which captures the pclk domain (occ-sim, captures
   0, 3 and 4, exactly one pulse at the pclk root).
#. With scan_clk low for at least 5 ns, raise scan_en, and give the first
   shift edge at least 5 ns later (occ-sim, every capture, 5.0 ns). Shift the
   chains out while the next pattern shifts in (scan-sim, and occ-sim, which
   checks scan_out[15] against the previous control bits in every load).
#. To leave test mode, stop scan_clk low, lower scan_en at least 5 ns after
   the last scan_clk edge and lower test_mode 5 ns later. Every PLL pulse
   reaches both roots from two ch_clk cycles after test_mode falls (occ-sim,
   end of run). Then apply all three resets for at least 40 ns each (section
   Resets), because every register holds scan data.

A capture is sure to give PLL pulses once scan_en has been high in test mode
for three cycles of the slower PLL clock, which every load shift does. A
shorter high that a PLL edge samples can arm the counters too. Capture 1 shows
three cycles, with scan_en high for only 3.75 ns and no shift (occ-sim,
capture 1).

Some cases cannot be shown by a zero-delay simulation. When test_mode or
scan_en changes close to a PLL edge, the first synchronizer flop can resolve a
cycle late. The PLL leg then closes after the fourth edge instead of the third,
which the four-cycle wait still covers, and the first capture pulse comes on
the fifth PLL edge. Every pulse is then over within 6.5 cycles of ch_clk
(8.2 ns), well inside the 100 ns wait. The scan shift simulation holds
test_mode and scan_en high from its start and waits 200 ns before its first
edge, so it does not cover step 1. Neither simulation applies the resets after
test mode.

Two instances
-------------

The controller has two of these blocks, one for each eight-channel backend.
One GDS serves both. They share the same LEF, the same timing models and the
same SDC for each mode. The block has no instance strap or identification
register, so nothing in it differs between the instances. Firmware tells
the two apart only by their APB addresses at the top level. Each instance has
its own pins, so each has its own 16 chains, its own OCC control bits in chain
15, its own resets and its own core_clk and ch_clk inputs.

Each instance is placed so that its decoder's input buffer sits in its notch,
next to the LLR pins on the notch's two inner edges, and so that its ingress
edge faces its backend. In the block's own orientation (R0) the notch is in
the northeast, ingress and ch_clk are on the west edge, and APB, scan, test
and core_clk are on the south edge. Pins on a vertical edge are on M4, whose
tracks run horizontally, and pins on a horizontal edge are on M5, whose tracks
run vertically. A quarter turn would put the M4 pins on horizontal edges and
turn the block's own M4 and M5 routing against the top level's preferred
directions, so only the four orientations below are allowed.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Notch
     - Ingress, ch_clk (M4)
     - APB, scan, test, core_clk (M5)
     - LLR pins
   * - R0
     - Northeast
     - West edge
     - South edge
     - Notch west edge (M4) and south edge (M5)
   * - MY
     - Northwest
     - East edge
     - South edge
     - Notch east edge (M4) and south edge (M5)
   * - MX
     - Southeast
     - West edge
     - North edge
     - Notch west edge (M4) and north edge (M5)
   * - R180
     - Southwest
     - East edge
     - North edge
     - Notch east edge (M4) and north edge (M5)

Every orientation keeps the LLR pins on the notch's inner edges, with lane 0
of each leg next to the inner corner, so the decoder's buffer sees the same
bit order from the corner outward. MY keeps the notch on the north side and
the test pins on the south side but moves ingress to the east edge. MX keeps
ingress on the west but moves the notch and the test pins to the other side.
R180 flips both. For example, with one backend on each side of the
controller and both decoders north of the blocks, one instance is placed in
R0 and the other in MY. Both notches then face north, each ingress edge faces
its own backend, and the APB, scan and clock pins of the MY instance stay on
the south side in reverse order, with core_clk a quarter of the side from its
southeast corner.

Inside the block the M4 tracks lie at y = 0.012 + 0.048 k um and the M5
tracks at x = 0.012 + 0.048 k um, and every pin is centred on one. The
221.40 um side leaves 0.012 um between each edge and its outermost track, so
the pattern is symmetric and a mirrored pin lands on a track again. An
instance is therefore placed with its origin a multiple of 0.048 um from the
top level's M4 and M5 track origins in x and y, in any of the four
orientations.

The M9 supply straps are not symmetric in the same way. MY and R180 move each
VDD strap to within 0.22 um of the place where an R0 instance has a VSS strap,
so a top-level strap or bump drawn for one instance lands on the other rail of
the other instance. The top level connects each instance to the straps that
its own placed LEF shows, and the assumed bump array (section Power) mirrors
with the instance. MX keeps the strap order along x.
Constraints
-----------

Each mode has its own SDC, which sets test_mode (and in func and capture
scan_en) by case analysis and sources sdc/clocks.tcl. That file creates the
four clocks on their ports, sets setup uncertainty at 3% of each period and
hold uncertainty at 8 ps, derates cells by 0.95 and 1.05 for OCV and the SRAMs
by 0.90 and 1.10 because they have a typical view only, and drives every input
with a BUFx2 and loads every output with 10 fF. Port delays count from the mean
clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Ports or clocks
     - Delay (ps)
     - Modes and clock
   * - in_*
     - 560 in and out
     - func and capture, ch_clk
   * - llr_*
     - 355 in and out
     - func and capture, core_clk
   * - apb_*
     - 2,000 in and out
     - func (pclk) and capture (scan_clk)
   * - scan_in, scan_en, scan_out
     - 5,000 in and out
     - shift and capture, scan_clk
   * - in_*, llr_*, apb_*
     - 5,000 in and out, then false paths
     - shift, scan_clk

The exceptions, all with their reason in the SDC:

.. list-table::
   :header-rows: 1
   :widths: 10 32 58

   * - Mode
     - Exception
     - Reason
   * - func
     - scan_in* max delay 5,888.889 ps, no hold
     - Mission mode loads no scan input since scan_en is low. The bound is
       the tester's 5 ns plus one core period
   * - func
     - Reset ports max delay 888.889 ps, no hold
     - The synchronizers and the forced port registers need the edge within
       a core period, and a reset edge has no hold relation to any clock
   * - func, capture
     - ch_clk to and from core_clk, max delay 888.889 ps, no hold
     - FIFO pointers, words and the reset-done flag cross asynchronous
       clocks, bounded to the core period
   * - func
     - pclk to and from core_clk, max delay 888.889 ps, no hold
     - Bridge handshake and held words, core reset state, DONE and ERROR
   * - func, shift
     - scan_clk to core_clk 888.889 ps and to ch_clk 1,250 ps, no hold
     - OCC control bits into the pulse counters, which stand idle then.
       Bounded to the PLL period
   * - shift
     - Case analysis 0 on both OCCs' PLL gate enables
     - Shift runs with the PLL gates shut, so every register sees only
       scan_clk
   * - shift
     - False paths from the functional inputs and to the functional outputs
     - Every register loads its scan input while shifting, so the tester
       holds the functional inputs and reads no functional output
   * - shift, capture
     - Reset ports max delay 5,000 ps, no hold
     - Test mode bypasses the reset synchronizers, and the tester moves a
       reset only between scan_clk edges
   * - shift
     - scan_en to core_clk 5,888.889 ps and to ch_clk 6,250 ps
     - scan_en reaches each OCC's synchronizer. The bound is the tester's
       5 ns plus one PLL period
   * - capture
     - scan_in* max delay 5,888.889 ps, no hold
     - A capture loads no scan input since scan_en is low
   * - capture
     - False path to scan_out*
     - The tester strobes scan_out only while shifting
   * - capture
     - scan_clk to and from core_clk 888.889 ps, scan_clk to ch_clk
       1,250 ps, no hold
     - The pclk domain runs on scan_clk in capture, so the bridge, core reset
       state, DONE and ERROR cross between scan_clk and core_clk, and the
       OCC control bits reach both pulse counters
   * - shift, 1.2 only
     - No hold into the D pin of any scan flop clocked through either OCC
     - Those flops see scan_clk only through the OCC's scan leg, which opens
       only while scan_en and test_mode are high, and then they take their
       scan input. The OCC simulation asserts that no scan_clk edge reaches
       an OCC output while scan_en is low

SDC hand-off
------------

The top level gets the block's own SDC files, sdc/func.sdc, sdc/shift.sdc and
sdc/capture.sdc with sdc/clocks.tcl, in which every exception has its written
reason. The SDC that the timer writes back drops the comments, so it is not
handed off. The files source the sign-off command's SDC helper for
at_mean_arrival only. Without it, each ``[at_mean_arrival CLOCK]`` is
``-clock CLOCK`` with the register that the boundary file names as
-reference_pin.

Release 1.2 hands off its own files, r12/sdc/func.sdc, shift.sdc,
capture.sdc and clocks.tcl. All but shift.sdc equal those of 1.0, and
shift.sdc adds the exception above, with its reason, at its end. Port budgets,
uncertainty, derates and drive are those of 1.0, and every minimum input
delay is still 0 from the mean arrival that the budget names.

Beside each mode's SDC, summer_llr_MODE_boundary.sdc (generated by
scripts/boundary_sdc.py) gives the figures the top level needs: the mean clock
arrival at the registers at SS, TT and FF with the register that stands for
it, the port budgets by clock, and the port driver and load as SDC commands.
In func:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival SS / TT / FF (ps)
     - Budgets (ps, max in and out)
   * - core_clk
     - 261.3 / 201.0 / 168.1
     - 355 on llr_*
   * - ch_clk
     - 206.8 / 160.9 / 135.4
     - 560 on in_*
   * - pclk
     - 121.0 / 90.6 / 74.1
     - 2,000 on apb_*
   * - scan_clk
     - 279.7 / 217.9 / 183.3
     - 5,000 on scan_in

Every input is driven by BUFx2_ASAP7_75t_R and every output loaded with
10 fF.

Power
-----

The grid has rails on M1 and M2 along the rows, straps on M5 (0.12 um at a
5.4 um pitch), M6 (0.288 um at 5.4 um) and M7 (0.544 um at 10.8 um), and a
mesh of 1.6 um straps on M8 (horizontal) and M9 (vertical) at 5.4 um a rail.
Signals stay on M2 to M7, so the mesh costs no signal tracks, and the supply
pins are the M9 straps. We assume that the top level feeds the block through
a bump array on M9. Its rows are 54 um apart, VDD and VSS bumps alternate
27 um apart along each row, and the pads are 16 um. The array is centred on
the bounding square and kept off the notch, which leaves 12 bumps a rail
inside the L. The sign-off IR analysis takes its sources at the crossings of
each rail's M8 and M9 straps under its pads, 9 a bump
(``scripts/power_sources.py``). The limit is 3% static drop on each rail,
counted against the typical supply of 0.7 V (21 mV), with 2.0 mW for each
accumulator SRAM and 0.5 mW for the table SRAM at full rate. The top level's
grid, bumps and package add their drop to ours, so the block keeps to 1.5%
(10.5 mV) and leaves 1.5% to the top level. ``make ir-check`` holds every
rail of a sign-off run to that share. Sign-off reads 1.27% (8.91 mV) on VDD
and 1.08% (7.54 mV) on VSS at 63.8 mW (run fourth-signoff), so the block uses
1.27 of its 1.5 points and the top level has 1.5 points (10.5 mV). The top level
must confirm the bump array, or the analysis must be run again on the real
one.

What the top level provides
---------------------------

- The decoder's input buffer in the notch, facing the LLR pins, with the LLR
  bus inside 355 ps each way against core_clk. llr_valid never depends on
  llr_ready, so the decoder may wait for llr_valid before raising llr_ready.
- core_clk from the controller PLL and ch_clk from the backend PLL at the
  pins above, pclk from the APB fabric, and scan_clk from the test
  controller.
- An APB master with pready and pslverr, inside 2.0 ns each way against pclk.
  Every transfer has at least one wait state, and a core register access
  takes 8 to 9 pclk cycles, or up to 24 while the mapper holds the table
  memory, counted from the setup cycle to the cycle in which apb_pready is
  high, both included.
- The three resets, each held for at least 40 ns.
- test_mode as a static strap and the test controller sequence above.
- Supply bumps on the block's M9 mesh as assumed above (rows 54 um apart,
  VDD and VSS 27 um apart along a row, 16 um pads, 12 a rail), with the top
  level's own static drop up to the bumps within 1.5% of 0.7 V (10.5 mV) on
  each rail, or a new IR run on the real array.

Release 1.1
-----------

Release 1.1 adds one function: a write to DROP_COUNT clears it (*Summer-LLR
interface*, section APB). It was made as an ECO on the routed release-1.0
database, so the block's outline, pins, pin order, clock trees and every
placed 1.0 cell are unchanged, and the sign-off run of 1.1 holds them so
([frozen] in signoff/summer_llr_eco1.toml). The LEF and the pin table
rebuilt from the 1.1 layout equal the committed ones, so the top level keeps
its 1.0 abstract, pin order and SDC. The timing models, the netlist, the
SPEF and the GDS are those of 1.1, and must replace the 1.0 ones. Read back
and compared with block timing as for 1.0, the 1.1 models agree with the
block within 0.4 ps on the in\_, llr\_ and apb\_ ports, and the block's own
port arrivals moved by at most 0.6 ps from 1.0 on those ports and 2.2 ps on
the scan ports (runs/eco1-models.rst against runs/fourth-signoff-models.rst).
core_clk insertion is 311.6 ps late-derated at SS in 1.1, against 311.1 ps,
so a top level balanced to 1.0 keeps its margin within half a picosecond.

The change replaced the next-state logic of the 16 DROP_COUNT registers: 62
cells of the old logic were removed, and 95 new cells were placed in the gaps
beside them and routed. That changes the base layers (diffusion, poly and
contacts), so 1.1 needs a full mask set and cannot be a metal-only fix. The
block has no spare cells. A metal-only fix after mask release would need
spare gates placed with the 1.0 layout, with their inputs tied, near the
logic that is likely to change: here about 60 gates of the AO, OA, OR and
inverter kinds that the new cone uses, within a few micrometres of the slot
tracker's counter, since the cone's cells ended up at most 2.3 um from the
point between the registers that they join. Spare flip-flops would also be
needed for any change that adds state. The figures and the method are in the
run record runs/eco1.rst.

Release 1.2
-----------

Release 1.2 has exactly the function of 1.1, laid out afresh by a variant of
the flow (flow/r12 and the settings there, make r12-flow). Its outline, ports,
pins and pin order are those of 1.0, and its sign-off run holds them so
([frozen] in signoff/summer_llr_r12.toml, from the 1.0 final DEF). The LEF
and the pin table rebuilt from the 1.2 layout equal the committed ones, so the
top level keeps its abstract, pin order and SDC. The timing models, the
netlist, the SPEF and the GDS are those of 1.2 and replace those of 1.0 or 1.1.

The clock trees are new. At SS the late-derated core_clk insertion is 310.0
ps (1.0: 311.1 ps) and skew 41.0 ps on core_clk and 5.0 ps on ch_clk (run
r12-signoff). The mean clock arrival at the registers in func, which the
port budgets count from, moved by at most 12.1 ps from 1.0: 251.1 / 194.5 /
163.6 ps on core_clk, 218.9 / 170.7 / 144.1 ps on ch_clk and 117.5 / 88.7 /
72.9 ps on pclk at SS / TT / FF. A top level that balanced the decoder's clock
to 1.0 must balance it again to these figures, or take them as the new
models give them. Read back and compared with block timing as for 1.0, the 1.2
models agree with the block within 0.3 ps on the in\_, llr\_ and apb\_ ports
(runs/r12-signoff-models.rst).

The hand-off SDC of 1.2 differs from 1.0's in one place. Its shift.sdc
checks no hold into the D pin of a scan flop clocked through either OCC
(section Constraints), since no shift edge takes those inputs. The other
files, the port budgets, uncertainty, derates, drive, load and every minimum
input delay of 0 are those of 1.0. The exception lies inside the block, so no
arc of the timing models changes with it: in shift the functional ports are
false paths, scan_in reaches only scan inputs and scan_en only scan enables,
the scan-leg gates and the OCC synchronizers. The models and boundary files
change only with the new layout. The boundary files now name, for each mode,
a register that the clock reaches in that mode. In capture the scan_clk
register is a pclk-domain flop (u_apb_regs.pwdata_q[10] on the layout of
commit 7e90797), where the 1.2 file of run r12-first-signoff named a lane
register that scan_clk reaches only in shift.

The layout carries 28 clusters of spare cells (364 cells, 1.0% of the
placed cells) for fixes after mask release, listed with
their places in *Summer-LLR spare cells* (doc/spares.rst, generated by
``make r12-spare-list`` from the final DEF). They stand in clusters of one
tie cell and twelve cells: two-input NAND and NOR, AOI21, OAI21, AOI22,
OAI22, two inverters, a buffer, an AO22 and two DFFHQN flip-flops. The kit
has no mux cell, so a 2:1 mux is the AO22 with one of the cluster's
inverters on the select. The clusters sit on a grid over the standard-cell
area and, more densely, at the centres of the control logic (core_regs,
slot_tracker, bank_scheduler, mapper_ctrl, apb_bridge and the ingress). All
inputs are tied to the cluster's TIELO cell and all outputs are open. The
gates are dont_touch, so no repair took them. The flip-flops are clocked from
the core clock's root net, ahead of every clock gate, and their D is tied low.

A metal-only fix uses them as follows. The fix is written as an ECO stage on
the routed database, in the way of flow/eco1.tcl: the spare's input pins are
disconnected from the tie net and connected to the nets that the fix needs,
its output is connected to the loads, and only the touched nets are rerouted
(incremental global route, the touched nets' wires destroyed, detailed
route). No cell is added, removed or moved, so the base layers stay as they
are and only metal and via masks change. The sign-off run of such a fix holds
placement and clock trees with [frozen], which counts any added or moved cell.
A spare flip-flop that the fix uses keeps the ungated core clock; a fix that
needs another clock must rewire its clock pin to a leaf of that tree, which
is also metal only but adds to that leaf's load.

The spare flip-flops are on no scan chain. They are plain DFFHQN cells with a
tied input, so a chain through them would test nothing of the function, and
it would fix the chains' lengths and order to cells that a later fix may take
out of the chain again, which a metal-only fix cannot restitch without moving
the chain's other links. A spare flip-flop that a fix takes into use is
therefore not scanned, and the test coverage report of that release must
count it as an unscanned flop.

Release 1.3
-----------

Release 1.3 changes one rule of the register interface: a drop in the core
cycle of an ERROR.drop clear loads ERROR_TAG with its own tag (*Summer-LLR
interface*, sections APB, Where requests meet and Changes between releases).
Firmware that reads ERROR_TAG and then clears ERROR.drop now finds the new
drop's tag when the bit stays set. Nothing else changes at the ports or in the
register map.

The fix is made in metal only on the released 1.2 layout (make r13-flow,
flow/eco13.tcl, runs/r13-eco.rst). Two spare gates of cluster 15,
spare_15_3 (OAI21) and spare_15_6 (inverter), take the clear into the tag
registers' load condition. No cell is added, removed, moved or resized, the
fill is that of 1.2, and seven nets are routed again. The sign-off run holds
ports, placement, base layers, clock trees, pins, pin order and outline
against the 1.2 final DEF ([frozen] in signoff/summer_llr_r13.toml).

The masks of these twelve layers differ between the 1.2 and 1.3 GDS, and are
the ones to order (``make r13-gds-layers``, runs/gds-layers-1.3.rst):

=========  ==========================================
Layers     GDS layer/datatype
=========  ==========================================
M2 to M7   20/0, 30/0, 40/0, 50/0, 60/0, 70/0
V1 to V6   21/0, 25/0, 35/0, 45/0, 55/0, 65/0
=========  ==========================================

M1 has 28 shapes changed, the bottom enclosures of V1 vias on the spares'
pins, but its mask is that of 1.2. Every layer below M1 (well, fin, gate,
active, the select and Vt layers, LIG, LISD and V0), M8, M9 and the pin and
label layers are those of 1.2.

The LEF and the pin table rebuilt from the 1.3 layout equal the committed
ones, so the top level keeps its abstract, pin order and SDC, which are those
of 1.2 (r12/sdc). The clock trees are those of 1.2, and so are the boundary
files. The netlist, the SPEF, the timing models and the GDS are those of 1.3
and replace those of 1.2. The models moved from 1.2's by at most 0.07 ps,
since only seven short nets changed. Read back and compared with block timing,
they agree with the block within 0.3 ps on the in\_, llr\_ and apb\_ ports,
as 1.2's do (make r13-views, run r13-first-signoff's extraction).

The two spares are marked in *Summer-LLR spare cells* (doc/spares.rst, make
r13-spare-list). Cluster 15 keeps ten free cells, and 334 spare gates and
flip-flops remain for a later fix. Neither used spare is a flop, so the scan
chains and the test coverage are those of 1.2.

Release 1.4, the 1.25 GHz grade
-------------------------------

Release 1.4 is the faster part: core_clk at 800 ps, with exactly the 1.3
function and register map. Release 1.4.1 is the same part laid out again with
two bank clock buffers moved onto ground straps, and the figures below are
its own. Its outline, ports, pins and pin order are those
of 1.0 to 1.3, so the top level places either grade in the same spot; the LEF
and the pin table rebuilt from the 1.4 layout equal the committed ones, and
its sign-off configuration holds ports, pins, pin order and outline against
the 1.3 final DEF ([frozen] in signoff/summer_llr_1250.toml). The layout is
new (make r14-flow): cells, clock trees, netlist, SPEF, timing models and GDS
are the grade's own, and the 1.125 GHz views are not to be mixed with them.

What differs from the 1.125 GHz views:

- **SDC** (``r14/sdc``). core_clk has a period of 800 ps and a setup
  uncertainty of 24 ps (3%). Every bound of one core period is 800 ps: the
  crossings between core_clk and ch_clk, pclk and scan_clk, the reset inputs
  in func, and the OCC control bits; the scan_in and scan_en bounds of the
  tester budget plus one core period are 5,800 ps. ch_clk, pclk, scan_clk,
  every port budget (in\_ 560 ps, llr\_ 355 ps, apb\_ 2.0 ns, scan 5 ns),
  hold uncertainty, derates, drive and load are those of 1.2, and so is the
  shift-mode hold exception behind the OCCs, proved by the same OCC
  simulation, now with an 800 ps PLL clock (make r14-occ-sim). At 800 ps the
  llr\_ budget leaves 421 ps inside the block where 1.125 GHz left 507.
- **Timing models and boundary files** come from the 1.4.1 layout, one per
  mode and corner (make r14-views), and are read with the 1.4 SDC.
- **Clock arrival.** The trees are new; at SS on sign-off's extraction
  core_clk's late-derated insertion is 325.4 ps and its skew 58.3 ps (make
  r14-clock-check on run release141; 1.2: 310.0 and 41.0 ps on the flow's
  wires), within the 350 and 80 ps targets. A top level balanced to 1.2's
  arrival must balance again to the 1.4.1 figures.
- **Input ports.** The buffers of 191 in\_ and apb\_ inputs are HB4 delay
  cells (HB4xp67, RVT) instead of fast buffers, so that they give the hold
  delay that port-net chains gave in 1.2. Their input pin capacitance is
  that of the HB4 cell, which the models carry.
- **Power.** The banks and the table memory are counted at 2.23 and 0.56
  mW, their full-rate figures scaled to 1.25 GHz (the grade's limits). The
  ingress still takes a beat per ch_clk cycle, so the banks are accessed as
  often per second as at 1.125 GHz, while the power of the clock network and
  of the registers on ungated clocks rises with the clock.
  Sign-off measured 63.0 mW on the workload at TT (run release141). The
  block's static drop is then 1.41% on VDD and 1.15% on VSS, within the
  1.5% that the block keeps for itself, so the top level keeps its 1.5%.
  Release 1.4 as released (commit 1acd132) dropped 1.56% on VSS, and a top
  level that takes that layout has 1.44% of the 3% limit left on VSS. Release
  1.4.1 is the layout to take (*Summer-LLR plan*, section Static drop).
- **Bench.** The 1.4 bench is the 1.3 bench with two changes of stimulus:
  each step of the clear-against-drop sweep starts at the next of the five
  ch_clk phases that pclk offers, and the scan run lowers scan_en before its
  capture raises test_mode (runs/r14-record.rst). Run unchanged at 800 ps, the 1.3 bench
  misses its own sweep check in two runs at the default seed, because pclk is
  exactly five core cycles (runs/r14-bench.rst). A top level that reuses the
  bench at this clock should take the 1.4 bench.

The spare cells stand in the same 28 clusters of the same thirteen cells
(364, 1.0% of the cells), at the places that the 1.4 placement gave them,
listed in doc/spares-1.4.rst (make r14-spare-list). None is in use.

Release 1.5, the wide-bank derivative
-------------------------------------

Release 1.5 is the block for a controller whose memory library offers the
accumulator as 256x256 SRAMs. It has exactly the 1.3 function and register
map, the clocks, modes and port budgets of the 1.125 GHz part, and the
outline, ports, pins and pin order of 1.0 to 1.3, so the top level places it
in the same spot. The LEF and the pin table rebuilt from the 1.5 layout equal
the committed ones, and its sign-off configuration holds ports, pins, pin
order and outline against the 1.3 final DEF ([frozen] in
signoff/summer_llr_wide.toml). The layout is new (make wide-flow): cells,
clock trees, netlist, SPEF, timing models and GDS are the derivative's own.

What differs from the 1.125 GHz views:

- **Macros.** Four fakeram7_256x256 banks (33.25 by 84 um, pins on M4 along
  one 84 um edge) hold the accumulator, two in each leg of the L with their
  pin edges facing a 21.6 um channel, and the fakeram_256x64 table memory
  stays where it was (*Summer-LLR plan*, section Release 1.5). The block has
  five SRAMs instead of nine. The top level needs the wide macro's LEF,
  Liberty and GDS from its memory library, and reads no 256x128 view.
- **SDC** (``wide/sdc``). The files are those of 1.2, except that the
  typical-only derate of 10% early and late sits on the wide bank.
- **Timing models and boundary files** come from the 1.5 layout, one per mode
  and corner (make wide-views), and are read with the 1.5 SDC. On sign-off's
  extraction they agree with block timing within 0.4 ps but for the scan
  bounds that no model carries (runs/wide-models.rst).
- **Clock arrival.** The trees are new. At SS on sign-off's extraction
  core_clk's late-derated insertion is 301.7 ps and its skew 51.2 ps, and
  ch_clk's skew 8.3 ps (make wide-clock-check on run release15; 1.2 had
  310.0 and 41.0 ps on the flow's wires). A top level balanced to 1.2's
  arrival balances again to these figures.
- **Power.** Sign-off counts each wide bank at 4.0 mW and the table memory
  at 0.5 mW at full rate (the derivative's limits), 16.5 mW in all as in
  1.2, and measured 46.6 mW on the workload at TT against 1.2's 57.8 mW (run
  wide-record), since the five macros' Liberty power is lower than the nine's
  (runs/breakdown-1.5.rst). Both SRAM views are typical-only, so the figure
  is an estimate.
- **IR.** With the same bump array, sign-off's static drop is 0.81% on VDD
  and 1.22% on VSS (run release15), within the 1.5% that the block keeps for
  itself (make wide-ir-check), so the top level keeps its 1.5%.

The spare cells stand in the same 28 clusters of the same thirteen cells
(364), at the places that the 1.5 placement gave them. None is in use.

Open items
----------

- The timing models cannot carry the exceptions listed under Timing models;
  the top level keeps them in its own SDC.
- The bump array and the 1.5% of the IR limit left to the top level are our
  assumptions (section Power).
- Whether a top-level placer honours the LEF's OVERLAP shape rather than the
  bounding square has not been tried, and the kit's technology LEF defines the
  OVERLAP layer only in comments.
- The SRAM views are typical-only, so every timing and power figure that
  passes through them is an estimate.
- Checks that sign-off did not apply: antenna (the kit has no antenna rules),
  frozen (release 1.0, which has no start layout; releases 1.1 to 1.3 apply it),
  levels (no hardened block). ASAP7 has no LVS deck, so LVS
  traces metal and vias to the cells' pins without extracting devices.
- Three control mutants (lost resets 103, 107 and 109) survive, since no test
  within the 40 ns minimum reset can tell them apart.
- The capture boundary files of 1.0 and 1.1 name a lane register
  (gen_lane[6].u_lane.command_sense_q[29]) as the one that stands for
  scan_clk's mean arrival, though scan_clk reaches it only in shift. Their
  views read all modes in one session, as the 1.2 flow did before run
  r12-second. A top level that uses that register as -reference_pin in
  capture counts the APB budgets from time 0 there. It should take a
  pclk-domain register instead, as the 1.2 file names. The files are left as
  released.
- Release 1.2 carries 988 hold cells against its limit of 1,000 (run
  r12-signoff). The in\_ ports' chains (292 cells) come from the input
  registers' leaf, about 20 ps after the rest of ch_clk, and moving those
  registers up the tree is untried (runs/r12-second.rst).
- Neither the OCC simulation nor the scan shift simulation applies the resets
  after test mode, and a synchronizer that resolves a cycle late is argued,
  not simulated (section Test and OCC programming).
