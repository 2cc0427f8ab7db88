Run wide-measure: release 1.5 from synthesis to the final layout
================================================================

Release 1.5 holds the accumulator in four 256x256 banks. Its RTL (the locked
sources with the 1.1 to 1.3 patches and the wide patch) went through synthesis
and the 1.2 variant of the flow as far as detailed placement, in build/wide.
The flow ran with the derivative's constraints (``wide/sdc``, 1.2's with the
typical-only derate on fakeram7_256x256) and its settings
(``flow/wide/settings.tcl``). These take the settings of 1.2 with the wide bank
view, the 21.6 um pin channel, ICGx2 SLVT lane gates, spare keep-outs by bank
pair, 4.0 mW a bank for the IR estimate and the three hold-repair changes of
1.4. Macros are placed by ``flow/wide/macros.tcl``. The commands were
``make wide-synth wide-place wide-ci-flow wide-picture``, ``make
wide-path-classes WIDE_PATH_STAGE=6_placed``, ``make wide-floorplan-check
WIDE_LAYOUT=build/wide/6_placed.def`` and ``make wide-equiv
R12_EQUIV_DESIGN=build/wide/6_placed.odb``, on commit 8ad4207 with the 1.5
flow files added. Synthesis took 11 s and the six placement stages 28 s.

The same placement was then taken through the tree, its repair, global and
detailed routing, fill and the ECO stage by ``make wide-cts``, ``make
wide-route`` and ``make wide-flow``, on commit b731d2a, with no setting changed
on the way. The own checks of the final layout, by the check targets that
``wide/wide.mk`` gains with this record, and two sign-off runs followed
(sections Own checks on the final layout and Sign-off runs).

The 1.2 figures below come from 1.2's own placed stage in the working build
(build/r12/6_placed, made by ``make r12-flow``), read by the same scripts, and
from the breakdown of run r12-signoff (``runs/breakdown-1.2.rst``).

Macros
------

The macro stage put every SRAM where the plan has it (section Release 1.5,
Floorplan):

=============================  ===========  ================  ================
Macro                          Orientation  Plan (um)         Placed (um)
=============================  ===========  ================  ================
bank 0 (gen_lane[0]), west     R180         (3.24, 135.00)    (3.240, 135.000)
bank 2 (gen_lane[2]), west     MX           (58.10, 135.00)   (58.104, 135.000)
bank 1 (gen_lane[1]), south    R180         (130.09, 3.24)    (130.086, 3.240)
bank 3 (gen_lane[3]), south    MX           (184.95, 3.24)    (184.950, 3.240)
table memory                   MX           (83.16, 57.24)    (83.160, 57.240)
=============================  ===========  ================  ================

The spare stage kept out each pair with its channel and the table memory, and
placed 28 clusters, 15 on the grid and 13 at the control logic, with 364
cells, as in 1.2. The swap stage put the four lane gates on ICGx2_ASAP7_75t_SL
and the 340 inferred gates on the SLVT ICGx1.

Timing at placement
-------------------

Setup in func at SS, ideal clocks, wires estimated from placement, worst path
of each class among the 400 worst endpoints of each group (the full table is
``runs/wide-paths-placed.rst``). A dash means that no path of the class was
among them.

======================================  ========  ========  ============================
Class                                   1.2 (ps)  1.5 (ps)  1.5 worst path
======================================  ========  ========  ============================
Slot tracker and mapper control         +133.1    +58.9     mapper state into the credit
                                                            count, 13 cells, no wire
Ingress FIFO, aligner and in\_ ports    +89.1     +96.9     aligner accept into a rank
                                                            count, 15 cells, 1% wire
Mapper halves, LLR select, LLR port     +142.4    +122.9    llr_ready into the output
                                                            read pointer, 10 cells
Scheduler and lanes (the crossbar)      --        +159.2    mapper state into a queue
                                                            entry, 12 cells, 1% wire
Bank SRAM paths                         +202.5    +170.5    write_valid_q of lane 1 into
                                                            its bank's write data
Bounded crossings                       +442.5    +516.8    FIFO word into the aligner
======================================  ========  ========  ============================

Capture matches func. In shift mode the worst path has +665.3 ps, a bounded
crossing into the OCC (1.2: +622.2 ps). The worst path of the block is +58.9
ps, against +89.1 ps at 1.2's placement. Synthesis by its own estimate met the
clock with 1 ps to spare (5 ps in 1.2), and its report put llr_ready into the
south half's output read pointer at -108.1 ps (1.2: -66.5 ps into the same
half's output count), on its own port budget. At placement the llr_ready paths
have +122.9 ps.

The worst path is the credit count of the mapper control, whose RTL the wide
patch leaves alone (``build/wide/reports/placed.rpt``):

::

  Fanout    Cap  Delay   Time   Description
       2    2.3   88.5   88.5 ^ u_mapper_ctrl.state_q[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
       5    3.0   37.8  126.3 v rebuffer519/Y (INVx1_ASAP7_75t_R)
       1    0.7   68.3  194.6 v _36785_/Y (OR5x1_ASAP7_75t_R)
  ...
       3    4.3   92.1  523.9 v _41296_/Y (AO331x2_ASAP7_75t_R)
       1    1.5   51.5  575.4 ^ _48092_/CON (FAx1_ASAP7_75t_R)
       1    1.6   54.6  630.0 v _48095_/CON (FAx1_ASAP7_75t_R)
       1    1.2   52.8  682.8 ^ _48097_/CON (FAx1_ASAP7_75t_R)
       1    0.8   48.5  731.2 ^ _48100_/Y (XOR2x2_ASAP7_75t_R)
       1    0.8   30.8  762.0 ^ _48101_/Y (AND2x2_ASAP7_75t_R)
                        58.9   slack (MET)

Every cell on it is RVT. In 1.2 synthesis built the same cone, from
credits_q[3] through the same adder chain, with LVT and SLVT cells (OR5x1_SL,
OR3x1_L, AO331x2_L) and kept +133.1 ps. Synthesis chose differently here, and
the floorplan has nothing to do with it. The repair after the clock tree
resizes such paths. No RTL or floorplan change is called for. Whether the path
still holds the +50 ps goal needs the tree and the routed stages.

The accumulation loop keeps its room. A query of our own on 6_placed (not
committed) gave the worst path from a bank's rd_out through the increments to
its wd_in as +345.8 ps (bank 1), +368.6 ps (bank 3), +387.9 ps (bank 0) and
+390.0 ps (bank 2). The 1.0 loops kept at least 195 ps at placement. The write
select's control, write_valid_q into all 256 wd_in, has +170.5 ps through five
inverters and buffers, 32 ps less than in 1.2, which is the one extra buffer
stage that the plan expects for 256 loads. The address has +198.5 ps and we_in
+226.7 ps.

Hold at placement, with ideal clocks and before any hold repair, is -4.9 ps at
worst (1.2: -4.7 ps). The tree and its repair decide hold, so this says
little.

Area, cells and utilization
---------------------------

==============================  ==============  ==============  ==============
Figure                          1.2 placed      1.5 placed      1.2 final
                                                                (r12-signoff)
==============================  ==============  ==============  ==============
Cells synthesized (registers)   31,603 (9,724)  31,800 (9,644)
Cells placed, taps left out     33,702          33,819          35,885
Taps                            5,598           4,427           5,598
Logic (um2)                     2,060.8         2,071.4         2,065.2
Registers (um2)                 3,545.6         3,516.3         3,546.1
Repair buffers (um2)            148.8           139.0           195.6
Clock cells (um2)               92.7            91.7            230.2
Hold cells (um2)                0               0               76.8
Spares (um2)                    46.9            46.9            46.9
Cell area, taps left out (um2)  5,894.9         5,865.4         6,160.8
SRAMs at LEF outline (um2)      11,938.1        11,874.2        11,938.1
Utilization, floorplan check    51.1%           50.9%
SLVT share                      1.3%            1.3%            4.0%
==============================  ==============  ==============  ==============

The registers lose 80 flops and 29.3 um2, as the plan has it (29.2 um2). Logic
grows by 10.6 um2 where the plan expected about 8 um2 less. The floorplan
stage estimates 50.3% (1.2: 50.5%), and the floorplan check reads 50.9% at the
LEF outlines, inside 52% +/- 3. The plan's 51.9% came from the cell area of 1.0's
synthesis. The placement report counts taps as well and gives 51.2% (51.6%).
With five macros the rows are cut into fewer pieces, each with its end caps,
so 1,171 fewer taps and end caps are placed.

Congestion and picture
----------------------

The global placer's routing estimate at its last iteration, which is the only
congestion figure that the flow makes before routing:

=========================  =======  =======
Figure                     1.2      1.5
=========================  =======  =======
Top 1% of the target       1.057    1.066
Top 5%, horizontal         0.810    0.796
Top 5%, vertical           0.926    0.950
Estimated wire (um)        279,735  246,954
Final overflow             0.0987   0.0996
Final HPWL (um)            255,776  226,313
=========================  =======  =======

Total wire falls by 12%. The vertical top 5% rises by 0.024. The estimate does
not say where that is, so the M6 escapes over banks 1 and 2 (review row R28)
wait for the first global route.

The picture is build/wide/placed.png (``make wide-picture``). In the west leg
the lane cells fill the channel beside the write fields, and the north 37 um of
the channel, beside the read fields, stays empty, as in 1.2's west channels.
In the south leg the channel fills beside the read fields and the upper write
field. The strip between the south pair and the notch holds the south mapper
half, and the column between bank 2 and the notch holds the west half.

Checks
------

======================================  ==========================================
Check                                   Result
======================================  ==========================================
Flow checks at global placement         PASS: constraints, endpoints, five macros,
(``flow/wide/checks.tcl``)              supplies
Floorplan check, four banks             PASS, 50.9%, 531 ports, M2 to M7, 15
                                        chains of 4 to 671 flops
Equivalence with the 1.5 RTL            PASS, 6_placed, 33,824 cells, 9,700
                                        flops, 26 s
IR estimate at placement (4.0 mW a      0.63% VDD, 0.63% VSS (1.2: 0.58%, 0.69%)
bank)
======================================  ==========================================

The floorplan check was also run on this DEF with its 1.0 bank count, and it
failed with "found banks [0, 1, 2, 3] ... expected banks 0 to 7".

Clock tree
----------

The tree stage ran as in 1.2: the SRAM clock pins off the tree while it is
built, each bank's BUFx24 moved to its lane gate's output, the table memory
hung beside its nearest register leaf, and then the scan reorder and the
repair in every mode at both corners (``make wide-cts``). The tree builder's
own figures at SS, on wires estimated from placement:

==================================  ==================  ==================
Figure                              1.2                 1.5
==================================  ==================  ==================
core_clk sinks, tree buffers        8,190, 492          8,110, 464
core_clk latency at the registers   273.8 to 287.3 ps   275.8 to 293.3 ps
ch_clk latency at the registers     245.1 to 249.8 ps   240.6 to 249.0 ps
core_clk wire                       14,243 um           13,147 um
==================================  ==================  ==================

With the bank clocks the report of the stage reads 237.9 to 315.3 ps for
core_clk (1.2: 237.4 to 323.5 ps), earliest at bank 2's clock pin. The four
wide banks' buffers sit beside their lane gates at the channels' south ends, as
the plan has them.

Timing by stage
---------------

Setup at SS in every mode, hold at both corners, as each stage reports it:

==========================================  ===================  ===================
Stage                                       1.2 (build/r12)      1.5
==========================================  ===================  ===================
Tree, before its repair (estimated wires)   +64.1 / -59.0 ps     +26.7 / -50.4 ps
After the tree's repair (estimated wires)   +30.9 / +10.1 ps     +24.1 / +10.0 ps
Global route, before its repair             +17.5 / -16.6 ps     +29.8 / -3.9 ps
Global route, after its repair              +94.4 / +10.3 ps     +75.7 / +8.5 ps
Routed, extracted (ECO stage, before)       +95.5 / +8.5 ps      +82.4 / -2.5 ps
Final, after the ECO stage                  +95.5 / +12.7 ps     +82.4 / +12.3 ps
==========================================  ===================  ===================

The classes after the tree's repair, from ``PATH_COUNT=2000 make
wide-path-classes WIDE_PATH_STAGE=8_post_cts`` (2,000 worst endpoints a group,
so that every class shows; ``runs/wide-paths-post-cts.rst``), func at SS:

======================================  ========  =============================
Class                                   1.5 (ps)  Worst path
======================================  ========  =============================
Mapper halves, LLR select, LLR port     +24.2     llr_ready into the south
                                                  half's skid data, 9 cells
Table SRAM paths                        +162.7    mapper state into the table
                                                  memory
Bank SRAM paths                         +168.7    lane 3's write_valid_q into
                                                  its bank
Ingress FIFO, aligner and in\_ ports    +184.5    read count into a rank
                                                  count, 17 cells
Slot tracker and mapper control         +184.5    busy into a queue write
Scheduler and lanes (the crossbar)      +191.7    reset into lane 3's gate
Bounded crossings                       +251.4    scan_in into the OCC control
======================================  ========  =============================

The 400 worst core_clk endpoints are all llr_ready paths, 218 of them under
50 ps. The input budget of 355 ps counts from the mean clock arrival once the
tree stands, and the port's HB4 hold cell (flow/r12/port_hold.tcl, as in 1.2)
adds 140 ps ahead of a fanout of six. The credit count of the mapper control,
the worst path at placement (+58.9 ps), is no longer among the worst once the
repair has resized 4,946 cells, and its class keeps 184.5 ps. Capture matches
func, and shift has more than 490 ps.

At global route we timed the stage's database again on its own global routes,
with the stage's layers and adjustments (a query of our own, not committed; it
gave the stage's overflow and slack to the digit). The order is that of the
tree: llr_ready paths +29.9 ps (165 of the 400 worst under 50 ps), the
accumulation loop's control (lane 3's write_valid_q into its bank) +117.3 ps,
the table memory +155.4 ps, the tracker and the aligner +178 ps and the
crossbar +193.1 ps. Every core_clk path that does not start at llr_ready had at
least 63.2 ps. The repair on the global routes resized 422 cells (106 up, 260
to a faster Vt) and added 4 buffers and 1 hold cell, which brought the
llr_ready paths to +75.7 ps. The accumulation loop, which failed at 1.4's
global route, keeps over 100 ps here at 888.9 ps.

Global route and M6 over the banks
----------------------------------

The first global route ended with no overflow after three extra passes (1.2:
10 tracks over on 10 gcell edges after six), and its first routes overflowed
on 4,620 gcell edges (1.2: 8,776):

=====  =============  =============
Layer  1.2 usage      1.5 usage
=====  =============  =============
M2     8.1%           8.1%
M3     16.5%          14.6%
M4     17.3%          18.3%
M5     10.0%          8.0%
M6     17.2%          13.3%
M7     10.8%          8.8%
All    13.3%          11.8%
=====  =============  =============

The tightest spot is at (181.3, 47.9) um, in the south channel beside bank 3's
pins, at 101% of what detailed routing can fill. The router's reports give no
figure by region, so for review row R28 we counted M6 over banks 1 and 2 from
the guides of the same global route (the query above), and from the routed
wires of 10_route.def, across a vertical cut through each bank's middle. The
fields are those of the plan: the read data in the north 36.7 um, the write
data from 39.7 to 76.5 um below the top edge.

=============================  ==========  ================  ================
Field                          M6 tracks   Nets, global      Nets, routed
                                           route
=============================  ==========  ================  ================
Bank 1, read field             573         93 (16%)          88 (15%)
Bank 1, write field            575         12 (2%)           13 (2%)
Bank 2, read field             573         0                 0
Bank 2, write field            575         20 (3%)           19 (3%)
=============================  ==========  ================  ================

No gcell over either bank holds more than 6 M6 nets against its 9 tracks. The
west half does not take its gather over bank 2: synthesis put the 256 gather
registers of the west half in the west channel and just south of it (x 46
to 64 um, y 131 to 177 um), beside the write fields, and the words leave the
channel at its south end. Over bank 1 the nets are mostly synthesis's unnamed
nets and a few clock nets, which we did not trace further. So M6 over the
banks is far from full, and the plan's estimate of 52% over bank 2's read
field did not come to pass.

Routing, fill and the ECO stage
-------------------------------

The detailed route ended with 0 violations, the finish stage with 0 antenna
violations and 0 router markers after fill, and the ECO stage with 0 router
markers. The ECO stage found 3 endpoints under 0 ps of hold on extracted wires
and put in 243 hold cells to reach its 10 ps margin. Stage times on this
machine, beside a sign-off run of 1.4: tree 93 s, reorder 73 s, repair 140 s,
route 122 s, finish 66 s, ECO 111 s and GDS 129 s, with a peak of 7.8 GB in
the repair.

Hold cells
----------

``make wide-hold-check`` counts 670 hold cells against the limit of 1,000
(1.2: 988, 1.4: 845). By stage, the tree's repair put in 421 (1.2: 465), the
repair on global routes 1 (58), the ECO stage 243 (120) and the port-net
chains 5 (345). The 191 port buffers of the in\_ and apb\_ inputs are HB4 delay
cells, as in 1.4, and count as port buffers. Counted as hold cells they would
make 861. Of the 670, 352 are logic into an SRAM and 26 registers into an
SRAM, 119 are on shift hops and 63 on in_data.

Area and cells
--------------

Breakdown of the final layout by scripts/breakdown.py (``make
wide-hold-check``), against 1.2's of run r12-signoff:

==============================  ==============  ==============
Figure                          1.2 final       1.5 final
==============================  ==============  ==============
Logic (um2)                     2,065.2         2,072.1
Registers (um2)                 3,546.1         3,524.4
Repair buffers (um2)            195.6           195.1
Clock cells (um2)               230.2           220.4
Hold cells (um2)                76.8            49.2
Spares (um2)                    46.9            46.9
Cell area, taps left out (um2)  6,160.8         6,108.1
Cells placed, taps left out     35,885          35,568
SLVT share                      4.0%            2.6%
Utilization, floorplan check                    51.6%
==============================  ==============  ==============

The spare list reads 28 clusters of 364 cells, as in 1.2.

Own checks on the final layout
------------------------------

============================  ========================================================
Check                         Result
============================  ========================================================
Clock check                   PASS: core_clk 309.0 ps late-derated at SS (287.9 ps
                              mean), skew 53.5 ps; ch_clk 252.2 ps, skew 9.1 ps;
                              capture the same (``make wide-clock-check``)
Hold cells                    PASS, 670 (limit 1,000) (``make wide-hold-check``)
Equivalence with the 1.5 RTL  PASS, final.odb, 35,573 cells, 9,700 flops, 30 s (``make
                              wide-equiv``)
Scan shift simulation         PASS, 16 chains, 9,627 flops, longest 671, 3,173 bits
                              checked (``make wide-scan-sim``)
OCC simulation                PASS, 6 captures, narrowest phases 444.4 ps (core) and
                              625.0 ps (ch) (``make wide-occ-sim``)
Four-state check              PASS, 0 unknown of 7,380 samples (``make wide-xcheck``)
Vt share                      PASS, SLVT 918 of 35,568 cells, 2.6% (``make
                              wide-vt-check``)
Floorplan check               PASS, 51.6%, 531 ports, M2 to M7, 15 chains of 4 to 671
                              flops (``make wide-floorplan-check``)
Abstract and pin table        PASS lef-check; both equal the committed
                              views/summer_llr.lef and doc/pin_order.rst byte for byte
                              (``make wide-views-abstract``)
IR estimate, 4.0 mW a bank    0.45% VDD, 0.77% VSS, fed over every M9 strap (``make
                              wide-final-report``)
GDS                           written, 90 MB, by ``make wide-flow``; no DRC run
============================  ========================================================

The clock check reads each SRAM's views by ``CLOCK_CHECK_MACROS``, which the
1.5 targets set to the wide bank and the table memory. Left at its default,
the narrow bank's views, it fails on this layout with CLOCK CHECK FAIL (6),
since the DEF names a macro that no LEF read. The same script with the default
gave a report byte for byte equal to 1.4's own on build/r14/final.def.

The flow's power estimate on the final layout (``make wide-final-report``) is
28.7 mW at SS with an input activity of 0.2, of which 8.8 mW is the macros'
Liberty power. Sign-off measures power at TT on the workload, so this figure
cannot be held against the goal of 57.8 mW.

Sign-off runs
-------------

Two sign-off runs were made with the derivative's configuration
(``signoff/summer_llr_wide.toml``), and no whole run. The early run on the
placed DEF, ``signoff run signoff/summer_llr_wide.toml --early
build/wide/early.def --out build/signoff/wide-early -j 4``, gave SIGNOFF
PARTIAL with lock, placement (taps), constrained, sdc and exceptions passing,
in 502 s. The timing run on the final layout, ``signoff run
signoff/summer_llr_wide.toml --only timing -j 4 --out
build/signoff/wide-timing``, gave SIGNOFF PARTIAL with all 8 of its checks
passing (parasitics, electrical, slack, corners, clocks, constrained,
exceptions, sdc) in 2,071 s, beside a sign-off run of 1.4:

===============================  ===============  ==================
Figure                           1.2              1.5
                                 (r12-signoff)    (wide-timing)
===============================  ===============  ==================
Setup, SS, func and capture      +102.9 ps        +88.9 ps
Setup, SS, shift                                  +526.0 ps
Hold, FF, every mode             +12.3 ps         +12.0 ps
Hold, SS                                          +29.6 ps
Clock slew at typical                             31.2 ps
Port skew                                         21.9 ps
===============================  ===============  ==================

The worst setup path is llr_ready into the south half's output read pointer,
as after the tree. The worst hold path, +12.0 ps at FF in every mode, is the
register block's address_q[8] into address_q[7]. Both goals of 1.5 on slack are met, +50 ps of
setup and +10 ps of hold. The flow's own figures on its extraction were
+82.4 ps and +12.3 ps. The slack check notes that every path through the SRAMs
rests on their typical-only views.

The clock check on sign-off's extraction (the same script with
``CLOCK_CHECK_SPEF=build/signoff/wide-timing/parasitics``) passes too: core_clk
301.7 ps late-derated at SS (281.0 ps mean) with 51.2 ps of skew, and ch_clk
248.6 ps with 8.3 ps.

Not run
-------

No whole sign-off run was made, so the function checks on the wide RTL,
power, IR on the bump array, DRC, LVS, [frozen] against 1.3, the rebuilt views
and the goals of power and cell area are not judged by sign-off yet. Power at
TT on the workload is therefore not measured, and the goal of 57.8 mW stands
open. The hand-off timing models are not built, since ``flow/views.tcl`` loads
the narrow bank's view at TT and FF and is read by the earlier releases' views.
Only the abstract, which is timed at SS, was built. CI was not run with the
1.5 steps. Figures through the SRAMs rest on typical-only abstract views and
are estimates.
