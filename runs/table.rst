Runs
====

One row for each run that decided something. Slack is at the slow corner in
func; before the clock tree it is with ideal clocks and placement parasitics.
The record of each run is the file of its name in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first-synthesis
     - a9140fc
     - synthesis
     - (estimate met)
     - 0
     -
     -
     -
     - 36,343
     - 17,237
   * - first-placement
     - 274a0ed
     - detailed placement
     - +59.6
     - 0
     - -5.7 (ideal clocks)
     -
     -
     - 38,397
     - 18,599 with taps and macros
   * - clock-tree
     - 4f02033 and the flow stages
     - clock tree
     - (tree only)
     -
     -
     -
     -
     -
     -
   * - spine-trial
     - 4f02033 and a scratch script
     - clock tree
     - (tree only)
     -
     -
     -
     -
     -
     -
   * - first-route
     - 4f02033 and the flow stages
     - ECO, sign-off slack, electrical, clocks
     - +67.7
     - 0
     - +11.6 (func FF)
     - 18 edges, all with free tracks
     - 779 router markers at pins
     - 41,988
     - 6,885 cells, 11,938 macros
   * - port-buffers
     - 4f02033 and the flow stages
     - ECO, sign-off slack, electrical, clocks
     - +84.7
     - 0
     - +9.9 (shift FF)
     - 16 edges, all with free tracks
     - 779 router markers at pins, sign-off routing 0
     - 42,348
     - 6,888 cells, 11,938 macros
   * - first-signoff
     - 262e8fc
     - whole sign-off run
     - +84.7
     - 0
     - +9.9 (shift FF)
     - 16 edges, all with free tracks
     - 0 (sign-off routing and drc)
     - 42,348
     - 6,888 cells, 11,938 macros
   * - ir-grid
     - 085d3fd and the M8/M9 mesh
     - ECO, sign-off power, ir, routing and grid (drc unfinished)
     - +84.6
     - 0
     - +12.3
     - 25 edges, all with free tracks
     - 779 router markers at pins, sign-off routing 0
     - 42,009
     -
   * - second-signoff
     - aa62137
     - whole sign-off run
     - +97.2
     - 0
     - +11.3
     - 25 edges, all with free tracks
     - 0 (sign-off routing and drc)
     -
     - 6,867 cells, 11,938 macros
   * - third-signoff
     - bbea719
     - whole sign-off run
     - +44.1
     - 0
     - +11.4
     - 25 edges, all with free tracks
     - 0 (sign-off routing and drc)
     - 42,040
     - 6,862 cells, 11,938 macros
   * - pins-on-track
     - db1c38b
     - ECO, sign-off slack and electrical
     - +116.7
     - 0
     - +12.4
     - all edges with free tracks
     - 0 router markers
     - 42,040
     - 6,845 cells, 11,938 macros
   * - scan-reorder
     - 8fa4772 (against 3458780)
     - ECO, sign-off slack
     - +77.7
     - 0
     - +12.6
     - all edges with free tracks
     - 0 router markers
     - 41,473
     - 6,821 cells, 11,938 macros
   * - ir-share
     - f070aa5 on the layout of bbea719
     - sign-off ir on the final and a thinned mesh
     -
     -
     -
     -
     -
     -
     -
   * - fourth-signoff
     - 770a3a1
     - whole sign-off run from a clean checkout, SIGNOFF PASS
     - +77.7
     - 0
     - +12.6
     - 14 edges, all with free tracks
     - 0 router markers, 0 (sign-off routing and drc)
     - 41,473
     - 6,821 cells, 11,938 macros
   * - release-1.0
     - 770a3a1
     - sign-off release bars on the fourth-signoff build, SIGNOFF PASS
     - +77.7
     - 0
     - +12.6
     - 14 edges, all with free tracks
     - 0 router markers, 0 (sign-off routing and drc)
     - 41,473
     - 6,821 cells, 11,938 macros
   * - eco1 (first sign-off)
     - ced0351
     - release-1.1 ECO to GDS and its sign-off run, SIGNOFF FAIL (electrical port_buffers, goals nets_rerouted 2,120, record not yet written)
     - +72.5
     - 0
     - +12.6
     - incremental global route only
     - 0 router markers, 0 (sign-off routing and drc)
     - 41,506
     - 6,823 cells, 11,938 macros
   * - eco1
     - 4ed4a61
     - make signoff from a clean checkout: 1.0 and the 1.1 ECO, SIGNOFF PASS on both
     - +59.5
     - 0
     - +12.6
     - incremental global route only
     - 0 router markers, 0 (sign-off routing and drc)
     - 41,506
     - 6,823 cells, 11,938 macros
   * - release-1.1
     - 79f5e5c
     - sign-off release bars on the 1.1 configuration, on the eco1 build, SIGNOFF PASS
     - +59.5
     - 0
     - +12.6
     - incremental global route only
     - 0 router markers, 0 (sign-off routing and drc)
     - 41,506
     - 6,823 cells, 11,938 macros
   * - r12-measure
     - 4ed4a61 (run eco1's layout and power table)
     - breakdown of the 1.1 layout: power by group and kind, area by kind, Vt mix, hold cells by class
     -
     -
     -
     -
     -
     - 41,506
     - 6,823 cells, 11,938 macros
   * - r12-trials
     - flow variant of 73a04e4 and its trial settings
     - release 1.2 from the 1.1 RTL through every stage, about a dozen trials of hold, SRAM clock and scan order
     - +89.1 to +107.3 (flow, extracted)
     - 0
     - +12.2 to +12.8 (flow)
     - no overflow
     - 0 router markers (flow)
     - 36,400 to 37,000
     - 6,190 to 6,240 cells
   * - r12-first-signoff
     - 73a04e4
     - release 1.2 to GDS and its sign-off run, SIGNOFF PASS with every goal; 1,542 hold cells against 1,000
     - +102.1
     - 0
     - +12.3
     - no overflow
     - 0 router markers, 0 (sign-off routing and drc)
     - 36,439
     - 6,204 cells, 11,938 macros
   * - r12-second
     - 7e90797 and trial settings
     - release 1.2 through every stage, with its own constraints, and trials of an SRAM launch clock and tracker gates; 988 hold cells kept
     - +95.5 (flow, extracted); +102.9 at sign-off (--only slack)
     - 0
     - +8.5 (flow); +12.3 at sign-off
     - no overflow
     - 0 router markers (flow)
     - 35,885 (kept layout)
     - 6,161 cells
   * - r12-signoff
     - 7e90797
     - clean-checkout make signoff of 1.0, 1.1 and 1.2, SIGNOFF PASS for all three, every own step passing
     - +102.9 (1.2)
     - 0
     - +12.3 (1.2)
     - no overflow
     - 0 router markers, 0 (sign-off routing and drc)
     - 35,885
     - 6,161 cells, 11,938 macros
   * - r13-first-signoff
     - 75c6f2c
     - release 1.3, the metal-only ECO on the 1.2 layout, and its sign-off run with the 1.2 bench; every check but record passes, [frozen] placement and base layers with 0 changes, 7 nets rerouted
     - +102.9
     - 0
     - +12.3
     - incremental, 7 nets
     - 0 router markers, 0 (sign-off routing and drc)
     - 35,885 (the 1.2 cells)
     - 6,161 cells, 11,938 macros
   * - r13-signoff
     - 63144e6
     - the clean-checkout make signoff of releases 1.0 to 1.3: four SIGNOFF PASS, 63 steps passed, 0 failed, 16,600 s; the four final DEFs byte for byte those of the working build
     - +77.7, +59.5, +102.9, +102.9
     - 0
     - +12.6, +12.6, +12.3, +12.3
     - no overflow
     - 0 router markers, 0 (sign-off routing and drc)
     - 35,750, 36,386, 31,594, 31,571 synthesized
     - 6,821, 6,823, 6,161, 6,161 cells, 11,938 macros
   * - r14-measure
     - a4882e7
     - release 1.4 (1.3 function at 800 ps) through the 1.2 flow unchanged, to the routed layout: setup met in every class, 1,086 hold cells
     - +74.2 (flow, routed)
     - 0
     - +12.1 (flow)
     - no overflow
     - 0 router markers
     - 36,432
     - 6,182 cells, 11,938 macros
   * - r14-try3
     - 5a4aa35
     - release 1.4 with the grade's hold-repair settings: 845 hold cells; the layout of release 1.4
     - +76.1 (flow, routed)
     - 0
     - +12.2 (flow)
     - no overflow
     - 0 router markers
     - 36,192
     - 6,171 cells, 11,938 macros
   * - r14-first-signoff
     - 5a4aa35
     - sign-off run of the 1.4 layout, not ended when recorded: every ended check passed, slack among them, but the bench item of a needless pending row (removed)
     - +83.5
     - 0
     - +11.6
     - no overflow
     - 0 router markers
     - 36,192
     - 6,171 cells, 11,938 macros
   * - r14-record
     - 74422b0
     - sign-off run of the 1.4 layout with --record: 29 passed, gatesim failed on the scan run's capture (a bench stimulus fault, patched); 63.0 mW, peak 30.9 GB at -j 8
     - +83.5
     - 0
     - +11.6
     - no overflow
     - 0 router markers, DRC passed
     - 36,192
     - 6,171 cells, 11,938 macros
   * - wide-measure
     - b731d2a
     - release 1.5 (four 256x256 banks) through the 1.2 flow with the derivative's settings, unchanged, to the final layout: every own check passes, 670 hold cells; sign-off's timing group passed (signoff run --only timing)
     - +88.9 (sign-off timing), +82.4 (flow)
     - 0
     - +12.0 (sign-off timing), +12.3 (flow)
     - no overflow
     - 0 router markers; DRC not run
     - 35,568
     - 6,108 cells, 11,874 macros
   * - release14
     - 1acd132
     - signoff run --release on the 1.4 layout with both 1.4 bench patches: SIGNOFF PASS, 31 passed, nothing open, figures equal to run r14-record's; the own IR check fails (VSS 1.56% over the block's 1.5%)
     - +83.5
     - 0
     - +11.6
     - no overflow
     - 0 router markers, DRC passed
     - 36,192
     - 6,171 cells, 11,938 macros
   * - wide-record
     - f7e2123
     - signoff run --only of the figure groups with --record on the 1.5 layout: 8 checks passed, 17 figures written to runs/signoff.csv
     - +88.9
     - 0
     - +12.0
     - no overflow
     - 0 router markers
     - 35,568
     - 6,108 cells, 11,874 macros
   * - release15
     - 38e6ddc
     - signoff run --release on the 1.5 layout: SIGNOFF PASS, 31 passed, nothing open, figures equal to run wide-record's; IR 0.81% VDD, 1.22% VSS; 46.6 mW
     - +88.9
     - 0
     - +12.0
     - no overflow
     - 0 router markers, DRC passed
     - 35,568
     - 6,108 cells, 11,874 macros
   * - r14-ir-trials
     - 1cee9ec
     - two 1.4 layouts with bank clock buffers moved onto VSS straps inside their rows, each through signoff run --only ir: all eight moved gave 1.14/1.15% (VDD/VSS), 955 hold cells; the two without a strap on one side gave 1.41/1.15%, 885 hold cells, and were taken
     - +79.5 (flow)
     - 0
     - +12.7 (flow)
     - no overflow
     - 0 router markers
     - 36,233
     - 6,171 cells, 11,938 macros
   * - release141
     - 1cee9ec
     - signoff run --release on the 1.4.1 layout: SIGNOFF PASS, 31 passed, nothing open, figures within 2% of run r14-record's; IR 1.41% VDD, 1.15% VSS, so make r14-ir-check passes
     - +86.2
     - 0
     - +12.3
     - no overflow
     - 0 router markers, DRC passed
     - 36,233
     - 6,171 cells, 11,938 macros
