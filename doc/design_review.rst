Summer-LLR design review
========================

Before design work, the plan's review worked concrete cases through the plan
and found the faults R1 to R13, and a second reading of the plan found S1 to
S4. The review of the implementation changes (the stock clock tree in place of
the scripted spine, and the power mesh on M8 and M9 with its assumed bumps)
found R14 to R16, and the review of the release-1.1 change (DROP_COUNT cleared
by a write) found R17. The review of the release-1.2 clock structure, made from
the requirements and the plan alone, found R18 to R24, and the review of the
release-1.3 change (a drop that meets an ERROR.drop clear loads ERROR_TAG)
found R25. The review of the release-1.5 plan (four 256x256 banks), made from
the requirements, the interface and that plan section alone, found R26 to R31. Each row gives the failing case, its severity (S for wrong data, a missed
target or a blocked hand-off, M for a budget or closure risk), the fix that the
plan specifies for the design, the run that covers it, and that run's outcome
where it has been run. Bench runs are named as the testbench names them, and
sign-off checks by their group in the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 4 24 24 20 23

   * - #
     - Sev
     - Failing case
     - Fix
     - Covered by
     - Outcome
   * - R1
     - S
     - The mapper read half a group a cycle while updates held whole groups.
       With three dies interleaved at full rate it fell behind, so complete
       slots piled up, or ingress stalled when the mapper was forced in.
     - Every bank operation reserves a whole group. A column read takes all
       four banks in one cycle and gives two beats. A group is busy 384 of
       540 cycles.
     - workload run, mapping run
     - Passed (make bench, commit 6eb1b34): ingress_stall_cycles 0,
       ingress_permille 1,000, no dropped beat, map_cycles 256
   * - R2
     - S
     - llr_ready registered at its pin. For ready 1, 1, 0, 1, 1 the output
       advanced on the stale copy, losing one beat and sending the next
       twice. Waiting for the registered ready halved the rate.
     - llr_ready drives the output register's load enable directly, within
       507 ps. A skid register keeps it away from the FIFO pointers, and the
       registered copy only returns credits.
     - backpressure run, sign-off slack in func and capture, sign-off
       electrical
     - Both passed. The backpressure run passes at commit 6eb1b34. On the
       layout of run fourth-signoff the worst llr_ready path has +111.3 ps
       at SS, and electrical passes all 19 items
   * - R3
     - S
     - An output FIFO sized for the reads in flight held each entry for the
       whole 7 to 8 cycle credit loop, so a codeword took about 410 to 448
       cycles.
     - Each half's output FIFO covers the 8-cycle credit loop (8 beats), and
       a column read needs two free entries.
     - mapping run, backpressure run
     - Passed (make bench, commit 6eb1b34): map_cycles 256. The output
       FIFO is 8 deep with 10 credits, from a 9-cycle credit loop
   * - R4
     - S
     - ingress_stall_cycles alone reads 0 when the bench holds in_valid low
       for lack of an armed slot, or sends beats to an unarmed slot that are
       then dropped.
     - The workload traffic is fixed (three dies, bursts of four, re-arm on
       done). The run fails on any dropped beat and also reports
       ingress_permille over every ch_clk cycle of its window.
     - workload run, both figures as limits
     - Passed (make bench, commit 6eb1b34): 0 and 1,000
   * - R5
     - S
     - An OCC that switched over on scan_en needed edges of the clock it
       left. With scan_clk parked the PLL leg never opened, a pclk capture
       pulse leaked to core flops, shift lost edges on return, and mission
       mode could start stuck on scan_clk.
     - The switch is selected by test_mode alone and cleared asynchronously
       onto the PLL clock. In test mode one ICG gates scan_clk (scan_en) and
       one gates the PLL clock (synchronized pulse counter). Every SDC sets
       test_mode.
     - make occ-sim, sign-off slack in capture
     - Both passed. occ-sim at commit 30d70a9: 1, 2 and 0 pulses as
       programmed in six captures, the first on the fourth PLL edge,
       narrowest phases 444.4 ps and 625.0 ps. Capture setup +77.7 ps at
       SS (run fourth-signoff)
   * - R6
     - S
     - A ch reset dropped up to 9 beats, so a rank stopped short and the slot
       never completed, and a reread counted columns twice. A repeated beat
       did the same, and only a core reset got out of it.
     - A 4-bit arrival count for each slot and column. A beat to a full
       column is dropped and recorded. A slot completes when all 128 columns
       hold the read count. An abort returns a filling slot to idle.
     - errors run (lost beat, repeated beat, abort and re-arm, then a
       clean codeword)
     - Passed (make bench, commit 6eb1b34)
   * - R7
     - S
     - Each side of the ingress FIFO waited for the other to leave reset, so
       in_ready never rose after power-on or a core reset.
     - Each side is reset from both reset ports, each synchronized into its
       own clock. Only in_ready waits for the core side's reset-done flag.
     - resets run (power-on, each reset alone in mid-traffic, all
       together, first beat after each)
     - Passed (make bench, commit 6eb1b34)
   * - R8
     - S
     - An arm with read count 0 completed the slot at once and streamed stale
       counts to the decoder.
     - An arm with read count 0, or of a slot that is not idle, ends with
       apb_pslverr, sets ERROR.arm_refused and changes nothing.
     - errors run (both refused arms, then a normal arm)
     - Passed (make bench, commit 6eb1b34)
   * - R9
     - S
     - The kit's models of both macros OR each write into the old word. A
       count of 1 plus one reads back 3, a first read keeps old counts and a
       table rewrite keeps old bits.
     - Simulation uses our own overwrite models of both macros. Figures that
       rest on the abstract views are marked as estimates.
     - saturation run, workload run (first reads over old counts),
       apb_table run (rewrite that clears bits), SRAM wrapper test
       (tests/sram, CI step sram-wrapper)
     - All passed. Bench runs by make bench at commit 6eb1b34. The
       wrapper test passes at commit 262e8fc
   * - R10
     - S
     - core_rst_n falling 0.3 ns after a ch_clk edge left in_ready high until
       the next edge, so a beat was accepted in reset. llr_valid could do the
       same for up to 0.89 ns.
     - in_ready, llr_valid and apb_pready are forced low asynchronously as
       soon as their domain's reset is asserted.
     - resets run (reset edge swept across a ch_clk and a core_clk
       period, port checkers at each fall)
     - Passed (make bench, commit 6eb1b34)
   * - R11
     - S
     - A rectangular die with a blockage over the notch gave a square LEF, so
       the decoder's buffer could not sit in the notch and the LLR pins lay
       inside the block.
     - The die area is the L itself, with the LLR pins on the notch's inner
       edges. If a tool cannot take it, the item stays pending with its
       reason.
     - make floorplan-check (outline, pin sides), sign-off placement,
       routing and lvs, the hand-off LEF
     - Passed. The LEF's SIZE is the bounding square and an OVERLAP
       obstruction covers exactly the L, and ``make lef-check`` holds its
       shape and every pin to the routed layout (run fourth-signoff). The
       floorplan check holds every pin inside the L and on its track, and
       the router leaves no marker (run pins-on-track)
   * - R12
     - M
     - Insertion of 350 ps through OCC A had no budget. Sinks lie up to
       270 um from the south-edge pin, and a stock tree lands near 400 ps.
     - Budget of 60 ps OCC, 150 ps spine, 100 ps leaves and lane gates and
       40 ps spare. Scripted M6/M7 spine with a non-default rule, macro clock
       pins facing the root, SLVT allowed on the spine.
     - make clock-check (scripts/clock_check.tcl), every corner, func and
       capture
     - Passed with the stock tree instead of the spine, which a trial
       showed at 462 ps (run spine-trial). On the final layout with
       sign-off's parasitics core_clk reaches 311.1 ps late-derated and
       36.6 ps of skew at SS, ch_clk 236.1 ps (run fourth-signoff)
   * - R13
     - M
     - Counted from the clock port, the LLR budget keeps 140 ps after 350 ps
       of insertion. Counted from the mean arrival it keeps 507 ps, but a
       port register far from the mean loses the difference.
     - Port registers drive their pins with no logic between and sit within
       5% of the period of the mean arrival. At LANES = 32 each notch edge
       still gets LANES/2 lanes.
     - sign-off clocks (port skew), sign-off slack in func and capture
     - Both passed on the layout of run fourth-signoff: port registers
       at most 5.7 ps from the mean arrival against 44 ps, setup +77.7 ps
       at SS
   * - S1
     - S
     - A decoder that waits for llr_valid before raising llr_ready hangs if
       the output register loads only on llr_ready.
     - Fixed in the specification and design. The output register loads when
       llr_ready is high or llr_valid is low, and llr_valid never depends on
       llr_ready.
     - waitvalid run
     - Passed (make bench, commit 6eb1b34)
   * - S2
     - S
     - Tags carry no codeword identity. After an abort or a ch or core reset,
       old beats can be counted into a re-armed slot and complete it with
       wrong counts.
     - Fixed in the specification and design. Firmware stops all of the
       backend's traffic and waits for SLOT_STATE.ingress_empty before
       re-arming, since the flag covers the beats of every slot. The flag
       never reads 1 while an unchecked beat is inside.
     - errors run (abort, wait, re-arm), resets run (ch and core reset in
       mid-traffic, then the same)
     - Passed (make bench, commit 6eb1b34). The flag can miss a beat
       accepted up to one ch_clk cycle and four core_clk cycles before it is
       sampled, so it holds only
       once the backend has stopped, as firmware is told
   * - S3
     - S
     - An asynchronous reset assertion can reach different flops on different
       edges, and a table write in flight can land at a wrong address.
     - Fixed in the specification and design. Internal logic is reset
       synchronously by a copy synchronized in assertion and release, so a
       domain enters reset on one edge and the reset net is timed like data.
       Only the three transfer outputs are forced low asynchronously.
     - table_reset run, resets run (core reset in traffic, tables read
       back after each), sign-off slack in func
     - Passed. The table_reset run (also run at the end of resets, so
       sign-off's bench runs it) puts a core reset of the minimum 40 ns on
       each core_clk edge of a TABLE_LO write (42 offsets) and of a
       TABLE_HI write (69 offsets) and reads every table back whole
       (make bench, commit b1f54b4). A TABLE_HI write that the reset meets
       before its acknowledge crosses ends with apb_pslverr and leaves the
       old or the new word whole, which the interface specification now
       states. It fails on two broken copies of the RTL (a reset that clears
       the staging register, a table index reset one edge early)
   * - S4
     - S
     - A table rewrite takes two 32-bit APB writes, and a mapper fetch between
       them would map with half an old and half a new table.
     - Fixed in the specification and design. TABLE_LO only loads a staging
       register, and TABLE_HI writes all 64 bits in one memory write.
     - apb_table run (mapper fetch between TABLE_LO and TABLE_HI, table
       access swept over the fetch)
     - Passed (make bench, commit 6eb1b34)

   * - R14
     - M
     - The insertion, skew and mean port-register arrival in the plan, the
       integration notes and the README came from the layout of run
       port-buffers, which the M8/M9 mesh and the moved port buffers had
       replaced. The top level would balance the decoder's clock to a
       layout that no longer exists.
     - Every clock figure is measured again by the clock check on the final
       layout with sign-off's parasitics, in func and capture at SS, TT and
       FF, and names its run. The check now holds the late-derated
       insertion to 350 ps.
     - make clock-check in make signoff (run fourth-signoff)
     - Passed: core_clk 311.1 ps late-derated at SS, 38.9 ps inside the
       budget
   * - R15
     - M
     - The block promised the top level a share of the 3% IR limit that no
       check held, and the flow counted its drop against 0.63 V where
       sign-off counts against 0.7 V.
     - The block keeps 1.5% of 0.7 V (10.5 mV) and leaves 1.5% to the top
       level. make ir-check fails a sign-off run above the share, and every
       IR percentage counts against 0.7 V.
     - make ir-check in make signoff, make ir-weak (run ir-share)
     - Passed: 1.08% and 1.25% (run ir-share). A mesh thinned to 0.4 um
       fails the check at 1.54%
   * - R16
     - M
     - The assumed bumps were stated only as a pitch, which does not tell
       the top level where to put them or how many.
     - The array is stated physically: rows 54 um apart, VDD and VSS 27 um
       apart along a row, 16 um pads, 12 a rail inside the L.
       make ir-sources-check holds the sign-off sources to it.
     - make ir-sources-check in CI (run ir-share)
     - Passed

   * - R17
     - S
     - Release 1.1 clears DROP_COUNT by a write. A clear that simply wins
       over the increment loses a drop that lands in the clear's core cycle.
       A write that the bridge holds while the core is in reset could also
       reach the counter after the reset ends and wipe the drops counted
       since.
     - A clear loads the count with the drop of its own cycle (0 or 1), as
       "Where requests meet" specifies. The write is a core access, so it
       ends with apb_pslverr during a core reset and the core side of the
       bridge forgets it.
     - +test=drop_clear (make eco1-bench, and at the end of +test=errors in
       sign-off's bench): the clear stepped one core cycle at a time across
       single drops and trains of 16, writes during a core reset, and the
       reset's release stepped across a write (run eco1)
     - Passed. Only the white-box build checks the exact cycle; sign-off's
       ports-only bench passes a design that loses the same-cycle drop

   * - R18
     - S
     - Release 1.2 changes the clock structure, but the plan's measured
       insertion, skew and port-arrival figures were those of 1.0, whose
       latest sink was a bank SRAM that 1.2 moves.
     - The plan gives the 1.2 figures beside the 1.0 ones, from the clock
       check and sign-off's clocks check on the 1.2 layout.
     - make r12-clock-check and sign-off's clocks check (run
       r12-first-signoff)
     - Passed (run r12-first-signoff): clock check 314.6 ps late-derated and
       42.5 ps of skew at SS; the port registers' mean arrival moved by at
       most 9.3 ps; sign-off's clocks check 27 of 27
   * - R19
     - M
     - The inferred gates add a stage to the gated paths. If the tree is
       balanced through them, insertion grows; if not, skew does. With RVT
       gates the routed tree reached 353.1 ps late-derated at SS.
     - The tree builder balances gated branches against the rest. Every
       clock gate, the lane gates too, takes SLVT.
     - make r12-clock-check at SS, TT and FF in func and capture (run
       r12-trials, run r12-first-signoff)
     - Passed with SLVT gates: 314.6 ps late-derated. With RVT gates a trial
       reached 353.1 ps and failed (run r12-trials)
   * - R20
     - M
     - Spare flops hang on the core clock's root net. Left unbalanced they
       are early sinks that break skew; balanced, the tree builds branches
       to them across the die.
     - The tree builder takes them in as sinks, and the clock check counts
       them among the sinks. They are on no scan chain and outside the
       scan counts.
     - make r12-clock-check (8,192 sinks with the spares), make
       r12-scan-sim, make r12-floorplan-check (run r12-first-signoff)
     - Passed: 8,192 sinks with the spares, skew 42.5 ps; scan-sim flushes
       9,707 flops on 16 chains; the chain list agrees with the layout
   * - R21
     - M
     - Registers whose enable holds llr_ready or a port signal get an
       inferred gate, so the port path ends at the gate's enable pin, whose
       required time is earlier by the gate's subtree, and the port register
       is clocked a gate later than ungated ones.
     - Sign-off times the gates' enable pins and holds every port register
       within 5% of the period of its clock's mean arrival. A gated port
       register that broke either would be left out of gating by name.
     - Sign-off's slack, clocks and exceptions checks in func and capture
       at SS, TT and FF (run r12-first-signoff)
     - Passed: setup +102.1 ps worst, llr_ready into the south mapper's
       output register +104.6 ps; clocks and exceptions checks pass
   * - R22
     - M
     - The inferred gates' enable and test-enable pins must meet the gates'
       setup and hold, or a gate can clip or pass a pulse. Their test enable
       is the flops' scan enable, which must settle before the first capture
       pulse.
     - Sign-off times the gating checks of every gate. The test enable is
       the same net as the flops' SE, so it has their budget: scan_en falls
       at least four PLL edges before the first capture pulse (section
       Clocks and modes).
     - Sign-off's slack check in func and capture; make r12-equiv proves
       the gated netlist against the RTL with scan_en 0; make r12-scan-sim
       shifts every chain through the gates with SE high
     - Passed: sign-off's slack check 57 of 57, r12-equiv and r12-scan-sim
       pass. The test enable's fall before the first capture pulse is argued
       from the flops' SE budget, not simulated on the netlist
   * - R23
     - M
     - The bank SRAM clock has no window against the lane registers, and
       its views are typical-only, so hold at SS and FF rests on a
       typical figure.
     - The SRAM's buffer hangs on its lane gate's output, so the SRAM skips
       the two tree levels below the gate. Hold at the SRAM inputs is held
       to the 10 ps goal at FF by repair, and sign-off times it at SS, TT
       and FF with the 10% derate on the SRAM cells.
     - Sign-off's slack check at FF; make r12-hold-check counts the SRAM
       hold cells (run r12-first-signoff)
     - Passed at sign-off: hold +12.3 ps worst (FF). 469 hold cells still sat
       at SRAM inputs, part of the 1,542 that failed make r12-hold-check. In
       run r12-signoff 460 remain, part of the 988 that pass it, and a later
       launch clock for the registers did not pay (run r12-second)
   * - R24
     - M
     - The scan reorder sorts leaves by arrival in shift mode at FF only,
       and each step is a tour of the L, so chains cross the die.
     - Hold is signed off at SS and FF in shift. Chains are cut to the
       stitched lengths, and the rule that no chain ends on a synchronizer's
       first stage is applied after the reorder as before. The longer hops
       get their slew repair like any net.
     - Sign-off's slack and crossings checks in shift; make r12-scan-sim;
       make r12-floorplan-check (chain list against the layout)
     - Passed: shift hold and crossings at sign-off, r12-scan-sim, and the
       chain list against the layout

   * - R25
     - S
     - Release 1.3 loads ERROR_TAG with the tag of a drop that meets an
       ERROR.drop clear. If the tag's load took the clear from anything but
       the decode that clears ERROR.drop, a drop one cycle off the clear
       would load a tag that the bit no longer stands for, or the drop of
       the clear's own cycle would keep the old tag as in 1.2. A clear that
       the bridge held through a core reset could also reach the tag after
       the reset and load a stale drop's tag.
     - The tag's load condition takes the clear from the same decoded pulse
       that clears ERROR.drop (write to ERROR with data bit 0), so both see
       the same core cycle. The core reset comes first in the tag register,
       and a write during a core reset ends with apb_pslverr and never
       reaches the core (R17).
     - +test=error_tag_clear (make r13-bench, and at the end of
       +test=mapping in sign-off's bench): a second drop swept across the
       clear in steps shorter than a core cycle, and clears and drops
       around a core reset; make r13-bench-fails-on-12 runs the same test
       on the 1.2 RTL, where it must fail; sign-off's equiv and rtl checks
       and make r13-equiv prove the ECO's netlist against the 1.3 RTL
     - Passed: make r13-bench (32 runs in both simulators), make
       r13-bench-fails-on-12 (the 1.2 RTL fails on ERROR_TAG), and
       sign-off's bench, gatesim, equiv and rtl checks in the 1.3 release
       run. At the ports the release sweep also accepts the 1.2 outcome, so
       there only the same-cycle sweep and its replay after a reset tell the
       releases apart (runs/r13-eco.rst)

   * - R26
     - M
     - The 1.5 plan let every column read wait as long as in its schedule
       table. Columns would then be six cycles apart and a codeword would
       take 768 cycles, not the 540 in which the next one arrives.
     - The plan gives the worst case, 768 cycles, within the interface's
       1,024, and rests the mean on the workload run: updates run one a
       cycle only while the FIFO drains, so the mapper gets a group every
       other cycle.
     - workload and mapping runs of the 1.5 bench (ingress_stall_cycles 0,
       ingress_permille 1,000, map_cycles 256)
     - Passed: make wide-bench, 32 runs in both simulators, with those
       figures (run wide-bench, runs/wide-bench.rst)
   * - R27
     - M
     - Two or three dies streaming slots in column step (A35, B35, A36, B36)
       put beats on one group in turn, 1.5 or 1.67 core cycles a beat
       against 1.406 at full ingress, so the FIFO fills in about 180 cycles
       and in_ready falls. Inherited from 1.0, and not named in the plan.
     - The plan names the case. The interface leaves stalls from bank
       conflicts out of its one-beat-a-cycle promise, and the wide banks
       neither add nor remove it.
     - The column_step run of the 1.5 bench (make wide-column-step), two and
       then three dies in column step that count the ch_clk cycles with
       in_valid high and in_ready low, and fail if in_ready never falls with
       three. make wide-column-step-cases spreads the dies over both groups,
       where that check must fail
     - Passed in both simulators: column_step_2_dies_stall_cycles 47 and
       column_step_3_dies_stall_cycles 117, no dropped beat, and the spread
       dies fail the stall check (run wide-column-step,
       runs/wide-column-step.rst)
   * - R28
     - M
     - The plan let nets leave a lane channel over a bank on M5 to M7, but
       M5 and M7 run north to south, so only M6 crosses a bank sideways. It
       also left open how the south leg's 85 crossbar nets enter its
       channel.
     - The plan names M6 for sideways escapes and brings the crossbar in at
       the south channel's north end beside the gather, 341 of about 700
       vertical tracks (49%), or over bank 1 on M6.
     - The congestion report of the first global route of 1.5, with M6 use
       over banks 1 and 2
     - Passed: no overflow at global route, and from the route guides 93
       nets on M6 over bank 1's read field (16% of its tracks), 12 over its
       write field, none over bank 2's read field and 20 over its write
       field, since the west gather registers stand in the channel (run
       wide-measure, runs/wide-measure.rst)
   * - R29
     - S
     - No traffic at the ports can take a count past 15, so the saturation
       of the 256 increments is never exercised, and a mutant that wraps 15
       plus one to 0 survives every top-level run.
     - A bank-lane test of its own presents a count of 15 with every sense
       bit set and expects 15, beside 14 plus one, 0 plus one and first-read
       writes.
     - The bank-lane test (tests/lane), and its run on a lane with the
       saturation removed, which must fail
     - Passed: make wide-lane (64 cells) and make r13-lane (32 cells) in
       both simulators, and make wide-lane-cases fails the wrapping lane
       (run wide-bench, runs/wide-bench.rst). The top-level bench still
       cannot see it, so a saturation mutant survives there
   * - R30
     - M
     - The derivative's premise, the second controller's memory library and
       its 4.0 mW a wide bank, are in neither the requirements nor the
       interface, yet they carry the IR and power figures.
     - The plan cites the derivative's locked sign-off limits, which are the
       1.125 GHz part's but for the macros' power.
     - Sign-off's lock check, which fails while the limits file is missing
       or differs from the locked copy
     - Passed: lock check, 3 of 3 items, in run r14-record
   * - R31
     - M
     - The plan's 51.9% utilization counts the wide bank at its LEF outline.
       Its Liberty area is 41.1 um2 smaller, which would read 51.4%, and the
       plan named neither basis nor tolerance.
     - The plan states that the floorplan check counts the LEF outlines, as
       for 1.0.
     - The floorplan check on the first 1.5 floorplan
     - Passed: 50.9% at LEF outlines (1.2: 51.1%), run wide-measure

A row counts as covered once its runs have passed, and the run records hold
the figures. Later changes of the architecture get the same review before they
are built.
