Run wide-measure: release 1.5 through placement
===============================================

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
flow files added. Synthesis took 11 s and the six placement stages 28 s. No
clock tree was built and nothing was routed.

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

Not run
-------

The clock tree, its repair, routing, the ECO stage, GDS and sign-off were not
run, so the figures above stop at placement. The clock check and the
hand-off views are not set up for 1.5. ``scripts/clock_check.tcl`` and
``flow/views.tcl`` read the narrow bank's views, and both are inputs of the
earlier releases. ``make wide-flow`` therefore stops at GDS and the final
picture. The sign-off configuration of 1.5 is not written yet. Figures through
the SRAMs rest on typical-only abstract views and are estimates.
