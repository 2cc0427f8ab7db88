Summer-LLR plan
===============

Summer-LLR combines the soft reads of a codeword and maps them to LLRs for the
LDPC decoder. When a hard read fails ECC, firmware rereads the page at shifted
thresholds, up to 15 reads in all, and the flash backend sends each read to us
as 128-bit beats. We keep a saturating 4-bit count, for each cell, of the reads
that sensed it as 1. Once all reads of a codeword are in, we stream it out as
4-bit LLRs through a table chosen per die and block group. The controller has
two of these blocks, one for each eight-channel backend.

The block is implemented flat in ASAP7 with core_clk at 1.125 GHz. It contains
nine SRAMs (eight 256x128 accumulator banks and one 256x64 table memory) and
about 48,000 standard cells, which is an estimate until the first synthesis.
What is seen at the ports and registers is specified in *Summer-LLR interface*
(the interface specification below), and this plan does not repeat its tables.

Data flow
---------

A beat enters on ch_clk into an input register at the pins and crosses into
core_clk through an 8-entry flop FIFO. In the core it is checked against the
state of its slot, turned into a bank group and word address, and handed to the
bank scheduler, which issues it to the four banks of its group. Each bank lane
adds the sense bits of the beat into the counts it reads back. The slot tracker
sees each beat at the check. When a slot is complete, the mapper reads it back
one column at a time, looks each count up in the table of the slot and sends
64 LLRs a cycle to the decoder.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Clock
     - Contents
   * - ingress_fifo
     - ch_clk, core_clk
     - Input register, 8-entry FIFO with storage written on ch_clk, Gray
       pointers through two-flop synchronizers, in_ready register
   * - aligner
     - core_clk
     - Tag check, arrival count look-up and update, bank group and address,
       split of the 128 sense bits into the two legs' halves
   * - bank_scheduler
     - core_clk
     - Two-beat issue window, group reservation table, arbitration between
       updates and mapper column reads
   * - slot_tracker
     - core_clk
     - Slot states, arrival counts, rank beat counts, pending writes,
       completion queue, abort
   * - bank_lane (x8)
     - core_clk
     - Command register, 32 saturating 4-bit increments, one
       fakeram_256x128 behind its wrapper, lane clock gate
   * - mapper_ctrl
     - core_clk
     - Complete-slot queue, table fetch, column read sequence, output
       credits, llr_slot and llr_last
   * - mapper_half (x2)
     - core_clk
     - Gather register, table register copies, LANES/2 lanes of 16:1 select,
       output FIFO, skid register, output register
   * - llr_table
     - core_clk
     - The fakeram_256x64 table memory behind its wrapper, shared by the
       mapper and APB
   * - core_regs
     - core_clk
     - Core-domain registers of the interface specification
   * - apb_regs, apb_bridge
     - pclk, core_clk
     - APB slave, IRQ_ENABLE, table staging register, interrupt, and the
       request and acknowledge handshake into the core
   * - occ (x2), occ_ctrl
     - scan_clk and core_clk or ch_clk
     - On-chip clock controllers and their four scan-loaded control bits
   * - clock_gate, clock_mux, sync_cell, reset_sync, hold_low_reg
     -
     - Wrappers around the ICG cell, the pclk test mux, synchronizers, reset
       synchronizers and the three port registers that a reset forces low

The check drops a beat rather than stalling it, so one bad beat cannot block
the other dies. The drop causes and their order are given in the interface
specification, section Ingress.

Accumulator banks
-----------------

A slot holds 16,384 cells with a 4-bit count each. A 128-bit SRAM word holds
32 cells, so a beat covers four words and a codeword is 128 beat columns of
four words. Four slots of 512 words fill exactly eight banks of 256 words.

Beat column c (the byte column divided by 16) of slot s keeps word w (0 to 3)
in bank ``{c[0], w[1], w[0]}`` at address ``{s, c[6:1]}``. Within a word, cell
k (0 to 31) keeps its count in bits ``[4k+3:4k]``. The four banks with the same
c[0] form bank group c[0], so consecutive columns alternate between groups.
Banks with w[0] = 0 (banks 0, 2, 4 and 6) form the west leg, and banks with
w[0] = 1 form the south leg.

As an example, take a beat of slot 2, rank 1, byte column 0x230 (560). Its low
four bits are 0, so it is aligned, and its beat column is c = 35 (binary
0100011). Since c[0] = 1 it goes to group 1, which is banks 4 to 7, and every
bank of the group is addressed at ``{2'b10, 6'b010001}`` = 0x91. The beat
carries cells 4,480 to 4,607 of the codeword.

.. list-table::
   :header-rows: 1

   * - Word w
     - Sense bits
     - Cells
     - Bank
     - Leg
     - Output
   * - 0
     - in_data[31:0]
     - 4,480 to 4,511
     - 4
     - west
     - beat 70, lanes 0 to 31
   * - 1
     - in_data[63:32]
     - 4,512 to 4,543
     - 5
     - south
     - beat 70, lanes 32 to 63
   * - 2
     - in_data[95:64]
     - 4,544 to 4,575
     - 6
     - west
     - beat 71, lanes 0 to 31
   * - 3
     - in_data[127:96]
     - 4,576 to 4,607
     - 7
     - south
     - beat 71, lanes 32 to 63

Sense bit in_data[37], for instance, is cell 4,517, which is cell 5 of word 1.
Its count sits in bits [23:20] of bank 5 at address 0x91, and its LLR leaves on
beat 70, lane 37. The rank plays no part in the address. If the column's
arrival count is already 1 (say rank 0 came first), the beat is a
read-modify-write and the count of each sensed cell rises by one. If rank 1 is
the first read of column 35 to arrive, it writes its sense bits as counts of 0
and 1 without reading, and rank 0 adds to them later. Either way the counts end
the same.

The banks are single-port fakeram_256x128 macros. Their read data comes from
the macro's output register, and a write also reads the old word. The
simulation models in the kit of both macros OR each write into the old word,
which would turn a count of 1 plus one into 3 and keep stale bits after a first
read. Simulation therefore uses our own models of the two macros, which
overwrite. The macros' Liberty and LEF views are abstract and typical-only, so
every timing and power figure that rests on them is an estimate.

Update pipeline
---------------

A beat takes five core cycles from the FIFO pop to its bank write when nothing
contends for its group. The table counts rising core_clk edges from the edge
that pops the beat.

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Edge
     - Work in the cycle before the edge
     - Register loaded
   * - 0
     - FIFO read
     - Aligner input register
   * - 1
     - Tag check, arrival count read and update, group and address, split
       into the legs' halves
     - Issue window entry
   * - 2
     - Scheduler picks a beat against the group reservations
     - Issue register in the center
   * - 3
     - Command crosses to the leg
     - Command registers of the four lanes of the group
   * - 4
     - SRAM read (a first read writes here, and is done)
     - Read-data register in the macro
   * - 5
     - Increment of 32 counts, SRAM write of the same word
     - Bank word

The requirement is that an update reaches the banks within 8 core cycles of
leaving the FIFO, so that the mapper can read it. Five cycles leaves three for
waiting behind other traffic on the group.

The accumulation loop is one cycle long and has no bypass. The read data leaves
the macro's output register after edge 4, goes through the 32 saturating
increments and the first-read select in the lane, and enters the same bank's
write data at edge 5. The command register of the lane holds the address and
sense bits from edge 3 to edge 5, so the write lands on the word that was read.
The next access to the group can use the bank at edge 6 at the earliest and
reads the result. Two beats to one column, back to back, therefore need no
forwarding.

The check at edge 1 reads and updates the arrival count of the column in the
same cycle, so beats are checked strictly in the order they were accepted, and
the second of two beats to one column always sees the count left by the first.

Bank scheduler
--------------

Every bank operation reserves a whole group. A read-modify-write holds its
group for two consecutive bank cycles, a first read for one and a mapper column
read for one. The scheduler keeps a small reservation table of the cycles in
which each group is busy and decides from it alone. Because the command is
registered in the center and again in each leg, nothing needs to come back from
the lanes.

The issue window holds two checked beats. Each cycle the scheduler issues at
most one of them, the older one that can go. A younger beat can pass an older
one only when they are in different groups, so beats of one column never
change order. Updates go first, but a waiting mapper column read wins its group
after it has waited four cycles. A column read and a beat to the other group
can issue in the same cycle.

The group load at full rate follows from the ingress rate. With three reads a
codeword, 384 beats arrive at one a ch_clk cycle in 480 ns, which is 540 core
cycles. Each group takes half the columns of each read:

.. list-table::
   :header-rows: 1

   * - Work on one group for one codeword
     - Operations
     - Cycles each
     - Busy cycles
   * - First read of each column
     - 64
     - 1
     - 64
   * - Second and third read
     - 128
     - 2
     - 256
   * - Mapper column reads
     - 64
     - 1
     - 64
   * - Total, of 540
     -
     -
     - 384

A group is therefore busy 384 of 540 cycles (71%). The beats come at
0.711 a core cycle against one issue a cycle, and the ingress FIFO absorbs the
short waits behind a column read.

Slot tracker
------------

The slot states and their codes are those of the interface specification,
section Slots. An arm over APB takes an idle slot to filling and clears its
column arrival counts, rank beat counts and full-column count. The tracker
holds, for each slot:

- a 4-bit arrival count for each of its 128 columns (2,048 bits for the four
  slots),
- an 8-bit beat count for each of ranks 0 to 14, which gives RANK_MASK,
- the number of columns whose arrival count has reached the read count,
- the number of beats checked and not yet written.

A slot is complete when all 128 columns have reached the read count and no
write of the slot is pending. The pending count is what keeps the mapper from
reading a column before its last update has been written. Complete slots wait
in a four-entry queue and are mapped in the order they completed.

An arm with read count 0, or of a slot that is not idle, is refused and changes
nothing. Without the refusal a slot armed with read count 0 would be complete
at once and would stream stale counts to the decoder. An abort takes a filling
slot to idle. Beats of that slot still in the issue window are discarded. Beats
already issued finish their bank write, which does no harm because each column
of a re-armed slot starts with a first read that overwrites the word.

Tags carry no codeword identity, so the block cannot tell a late beat of an
aborted codeword from a beat of the next codeword in the same slot. Old beats
left in the backend or in the FIFO would be counted into a re-armed slot and
could even complete it with wrong counts. After an abort, or a ch or core
reset, firmware must therefore stop the backend traffic for the slot and wait
for SLOT_STATE.ingress_empty before it re-arms the slot (the interface
specification, section Slots). The flag is the AND of two parts. The ch_clk
part, a register synchronized into core_clk, is 1 when the input register is
empty and the read pointer seen in ch_clk has caught up with the write pointer.
The core part is 1 when no beat waits between the FIFO and the check. The
ch_clk part rises only after the core has popped every beat, so the flag never
reads 1 while an unchecked beat is in the block. It lags by a few cycles of
each clock, which is why firmware reads it only after the backend has stopped.

Mapper
------

The mapper takes the oldest complete slot, fetches its table word from the
table memory, and loads it into the table registers of both mapper halves. The
table register is duplicated, one copy for each 8 lanes (four copies in each
half), so that no table bit drives more than eight 16:1 selects. The next
slot's table is fetched only after the last beat of the previous slot has
passed the selects, so a codeword never mixes two tables.

The mapper then reads the slot one column at a time, all four banks of the
group in one cycle. Each half gathers the two words of its leg (256 bits) and
maps one word a cycle, so a column read gives two output beats and a codeword
is 128 column reads and 256 beats. Lanes 0 to 31 come from the west leg and
lanes 32 to 63 from the south leg, so the gather never turns the corner. After
the last column read of a slot, the slot returns to idle and its DONE bit is
set, while its last beats may still be in the output path.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Step of one column read at LANES = 64, decoder ready
   * - 0
     - Column read issued, two credits taken in each half
   * - 1
     - Command in the command registers of the lanes
   * - 2
     - Four banks read, words in the macros' read-data registers
   * - 3
     - The gather register of each half takes its two words
   * - 4
     - First word through the 16:1 selects into the output FIFO
   * - 5
     - Second word into the FIFO, first beat in the output register
   * - 6
     - First beat taken, registered copy of the transfer
   * - 7
     - Second beat taken, first credit back in the issue decision
   * - 8
     - Both credits back, the next read that needs them issues

The output of each half feeds its pins through three stages: the output FIFO, a
one-beat skid register and the output register. The llr_ready pin drives the
load enable of the output register directly (and the valid bit of the skid
register). The FIFO is popped from registered state alone, while the skid
register is empty, so llr_ready never reaches a FIFO pointer. A beat popped in
a cycle in which the output register does not load waits in the skid register,
and the output register takes the skid register first. No beat is lost or
repeated, and the registered copy of llr_ready only returns credits.

The output register loads when llr_ready is high or llr_valid is low, and
llr_valid comes from a register that never depends on llr_ready. A decoder
that waits for llr_valid before it raises llr_ready is therefore served. If the
output register loaded only on llr_ready, an empty output would never fill for
such a decoder, and the bus would hang. Once offered, a beat stays unchanged
until it is taken (the interface specification, section LLR output).

The output FIFO is sized from the credit loop. The credits of a column read
taken at edge 0 are all back for the issue at edge 8, so the loop is 8 cycles.
To send one beat a cycle, each half needs credits for the 8 beats issued in
that loop, so each output FIFO holds at least 8 beats. With 6 credits the
mapper could issue only 6 beats in every 8 cycles, and a codeword would take
about 341 cycles instead of 256. We use 8 entries at LANES = 64. In general the
last credit of a read is back 6 + B cycles after its issue, where B is the
number of beats a read makes in each half, and the FIFO needs 6 + B entries.
Credits count FIFO entries only, and a column read is issued only against two
free entries. The skid and output registers hold beats that have already left
the FIFO, so the FIFO cannot overflow.

Table memory and APB
--------------------

Table t is word t of the fakeram_256x64 table memory and holds the LLRs for
counts 0 to 15 in bits ``[4k+3:4k]``. The mapper fetch and APB share the single
port of the macro. When both want it in one cycle, the mapper goes first and
the APB access waits, then completes whole.

The APB slave answers the pclk-domain registers itself and passes each other
mapped access across the bridge. The bridge uses a four-phase handshake of
request and acknowledge levels. A reset can only return a level to 0, which can
end a handshake but never start one. An arm or abort caught by a pclk reset
therefore takes full effect or none.

A table is rewritten with two 32-bit APB writes. A TABLE_LO write only loads
the staging register in the pclk domain. A TABLE_HI write sends its own data
and the staging register across the bridge together, and the core writes all
64 bits of table t in one memory write. A mapper fetch therefore sees the whole
old table or the whole new one, never one half of each. The order of a table
access against a fetch is given in the interface specification, section Where
requests meet.

Throughput
----------

Three figures set the rate of the block. All three are measured by the
testbench, which prints them as FIGURE lines.

.. list-table::
   :header-rows: 1
   :widths: 24 38 22 16

   * - Figure
     - Derivation
     - Run
     - Limit
   * - Peak update rate
     - Conflict-free read-modify-write beats alternate between groups, so
       one issues every cycle, about 1,000 core cycles per 1,000 beats
     - peak, peak_cycles_per_kbeat
     - at most 1,200
   * - Mapping
     - 128 column reads alternate between groups, two beats each, one beat a
       cycle with 8 credits
     - mapping, map_cycles
     - at most 256
   * - Sustained ingress
     - 800 MHz over 1.125 GHz is 0.711 beats a core cycle, below the
       0.833 of one beat per 1.2 cycles, and a group is busy 384 of 540
       cycles
     - workload, ingress_stall_cycles and ingress_permille
     - 0, and at least 1,000

The workload run sends three dies, each filling its own slot with ranks 0, 1
and 2 in column order, interleaved in bursts of four beats at a beat every
ch_clk cycle. Firmware re-arms each slot when its done bit is set, and the
decoder is always ready. A codeword is then mapped in 256 of the 540 cycles in
which the next one arrives.

Clocks and modes
----------------

The SDC names each clock after its port and creates no generated clocks. Setup
uncertainty is 3% of each period and hold uncertainty is 8 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port and path
     - Period
     - Setup uncertainty
     - Reaches
   * - core_clk
     - core_clk, through OCC A
     - 888.889 ps
     - 26.7 ps
     - Aligner to mapper, banks, table memory
   * - ch_clk
     - ch_clk, through OCC B
     - 1.25 ns
     - 37.5 ps
     - Input register and the write side of the FIFO
   * - pclk
     - pclk, through the pclk test mux
     - 4 ns
     - 120 ps
     - APB slave, IRQ_ENABLE, staging register, the pclk side of the bridge
   * - scan_clk
     - scan_clk
     - 10 ns
     - 300 ps
     - Every flop in shift, the pclk domain in capture, chain 15 always

core_clk, ch_clk and pclk are asynchronous to each other. Every signal between
them crosses through sync_cell synchronizers or the Gray pointers of the FIFO,
and the SDC declares the clock groups asynchronous.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the flops
   * - func
     - 0
     - ignored
     - core_clk, ch_clk, pclk
   * - shift
     - 1
     - 1
     - scan_clk everywhere
   * - capture
     - 1
     - 0
     - One or two core_clk and ch_clk pulses from the OCCs, one scan_clk
       pulse for the pclk domain

test_mode is static and is set by case analysis in the SDC of each mode. It
selects the OCCs' test path and scan_clk at the pclk test mux, bypasses the
reset synchronizers, and holds off the asynchronous clear of the three forced
port registers. scan_en selects shift at the flops, opens the lane clock gates
and the OCCs' scan_clk leg, and starts the OCC pulse counters when it falls.
The scan enable that reaches the flops is scan_en AND test_mode, so scan_en is
ignored in mission mode. The lane gates take scan_en as their test enable. The
lane registers keep their own load enables, so a gate held open changes nothing
but power.

Each OCC is a glitch-free switch between its PLL clock and a test path. The
switch is selected by test_mode alone and is cleared asynchronously onto the
PLL clock while test_mode is low, so mission mode never waits for scan_clk
edges. In test mode the scan_clk leg passes through an ICG enabled by scan_en,
and the PLL leg through an ICG whose enable comes from a pulse counter
synchronized to the PLL clock. After scan_en falls, the counter lets one or two
PLL pulses through, as the control bits of the OCC say, and then closes the
gate. The tester holds scan_clk low around each scan_en edge, so neither gate
can clip a pulse. The tester sequence is in the interface specification,
section Test. OCC A sits at the core_clk pin and OCC B at the ch_clk pin.

The pclk test mux (u_pclk_mux) gives scan_clk to the pclk domain while
test_mode is high, so that domain shifts and captures on scan_clk.

The OCC simulation runs each OCC from shift to capture and back to shift with
one and two pulses, and with a pclk-domain capture pulse. It must show exactly
the programmed pulses at the PLL period and no pulse narrower than half a
period.

Resets
------

Each domain has its own active-low reset port. Internal logic uses a copy of
the reset that is synchronized in both assertion and release by a three-flop
reset_sync, and each register behind it has a synchronous reset (ASAP7 has no
scan flop with an asynchronous reset). Only in_ready, llr_valid and apb_pready
are forced low asynchronously, by hold_low_reg, so that no transfer completes
on the edge after a reset falls.

An asynchronous assertion inside the domain would reach different flops on
different edges. A table write in flight could then see its address register
cleared while its write enable still stood, and land at a wrong address. With
the synchronized assertion, every flop of a domain enters reset on one edge and
the reset net is timed like data, so a write completes whole or not at all.
The tables survive all resets for this reason.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Registers reset
     - Seen elsewhere
   * - core_rst_n
     - The whole core domain, the read side of the FIFO, the core side of the
       bridge, and the FIFO write side through a copy synchronized into ch_clk
     - in_ready and llr_valid forced low at once. The pclk side holds a copy
       synchronized into pclk and ends core accesses with apb_pslverr
   * - ch_rst_n
     - Input register and the FIFO write side, and the FIFO read side
       through a copy synchronized into core_clk
     - in_ready forced low at once
   * - pclk_rst_n
     - The pclk domain, and the core side of the bridge through a copy
       synchronized into core_clk
     - apb_pready forced low at once

What each reset alone does at the ports is given in the interface
specification, section Resets. Inside, a core reset drops all beats in the
FIFO and the pipeline and returns all slots to idle, while the bank contents
stay as they were (all slots are idle, and the first read of each column will
overwrite them). A ch reset drops the FIFO, and slots that lose beats stay
filling until firmware aborts them. A pclk reset abandons a bridge transfer.
in_ready stays low after a reset until the reset-done flag of the core side has
crossed into ch_clk, and each side of the FIFO is reset from both reset ports,
so neither side waits for the other to leave reset.

Each reset must be held low for at least 40 ns. A reset has to be captured by
the slowest clock it reaches through a synchronizer, which takes up to three
edges of that clock, and it must then stay asserted while the pointers and
handshake levels that were in flight drain through the two-flop synchronizers
of the receiving side, which takes up to three more of its edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Slowest clock reached
     - Capture plus drain
     - Minimum
   * - core_rst_n
     - pclk (bridge), 4 ns
     - 3 x 4 + 3 x 4 = 24 ns
     - 40 ns
   * - ch_rst_n
     - ch_clk, 1.25 ns
     - 3 x 1.25 + 3 x 1.25 = 7.5 ns
     - 40 ns
   * - pclk_rst_n
     - pclk, 4 ns
     - 3 x 4 + 3 x 4 = 24 ns
     - 40 ns

One figure serves all three resets, with 16 ns (four pclk cycles) to spare.
40 ns is 45 core_clk, 32 ch_clk and 10 pclk cycles. The resets run tests each
reset at that length, alone and together, in mid-traffic and at each phase of a
transfer between clocks.

Test
----

The block has full scan. Every chain stays inside one domain, so that it is
clocked by the capture pulses of that domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in capture
     - Contents
     - Flops each (estimate)
   * - 0 to 11
     - core_clk
     - Core domain
     - about 650
   * - 12 and 13
     - ch_clk
     - Input register, FIFO storage and write side
     - about 680
   * - 14
     - scan_clk (pclk domain)
     - APB slave and pclk-domain registers
     - about 200
   * - 15
     - scan_clk
     - The four OCC control bits (occ_ctrl)
     - 4

Chain 15 stands in the RTL, with its bit order given in the interface
specification, section Test. Chains 0 to 14 are stitched by the flow after the
first global placement, in order of location, and their scan_out bits are tied
low in the RTL. Synthesis maps flops to plain DFF cells, and they are swapped
to SDFH scan flops after the floorplan. Every bank lane has its own clock gate
with scan_en as its test enable. The reset synchronizers are bypassed in test
mode, so the tester drives the domains' resets directly.

The kit has no scan flop with an asynchronous clear, so each of the three
hold_low_reg flops takes a scan mux on its data input to join its chain. Its
clear is held off in test mode. The OCCs' pulse counters and the flops that
synchronize scan_en to the PLL clocks make the capture pulses, and they are
left off the chains.

Floorplan
---------

The die outline is an L, the bounding square minus its northeast quarter, where
the decoder's input buffer sits. The die area itself is rectilinear, so the
hand-off LEF shows the notch and the LLR pins lie on the notch's inner edges.

The outline is derived from a utilization of 52%, counted over macros and
standard cells together:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Area (um2)
   * - Accumulator banks
     - 8 x 16.72 x 84 um
     - 11,236
   * - Table memory
     - 16.72 x 42 um (the kit's fakeram_256x64 LEF)
     - 702
   * - Standard cells (estimate)
     - about 9,300 scan flops at 0.36 um2 and 38,700 other cells at about
       0.09 um2
     - 6,800
   * - Core area needed
     - 18,738 / 0.52
     - 36,035

The L's core is three quarters of a square of about 219 um. With a 2.16 um
margin on all sides and the side rounded up to four rows so that the notch
corner lands on the row and site grid, the bounding square of the die is about
225.7 um and each quarter about 113 um. The flop figure counts the arrival
counts (2,048), the two output FIFOs (about 2,100), the ingress FIFO and input
register (about 1,300), the gather registers and table copies (about 1,000) and
the pipeline and lanes. The standard-cell area is an estimate until the first
synthesis. The cell count and area of the first synthesis, with the run that
made them, will replace it here, and the floorplan script sets the outline from
that netlist.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - Northwest quarter (west leg)
     - Banks 0, 2, 4 and 6. The west mapper half in the band north of the
       banks, and its LLR registers along the notch's west edge
   * - Southeast quarter (south leg)
     - Banks 1, 3, 5 and 7. The south mapper half and its LLR registers in
       the band along the notch's south edge
   * - Southwest quarter (corner)
     - Input register and ingress FIFO on the west edge. Aligner, scheduler,
       slot tracker and mapper control in the middle. Table memory at the
       inner corner. APB, OCCs and the pclk test mux near the south edge

The macros' pins all lie on one long edge (west in R0), with the read data on
the lower 37 um, write data above it, and address, control and clock at the
top. The four banks of each leg stand upright in two mirrored pairs, with pins
facing a 12.96 um channel that holds the two lanes of the pair. The banks take
R180 (pins east) and MX (pins west), so their clock pins are at the south end,
facing the clock root, and their read data at the north end. A pair with its
channel is 46.4 um wide, and two pairs with a 4.32 um gap and halos take about
99 um of the leg's 108.5 um core width, which leaves about 9 um along the notch
edge for the west leg's LLR registers. The 84 um banks leave a band of about
24 um for each mapper half. The south leg's banks sit on the south core edge, with
the read data next to the band under the notch. The west leg's banks sit at the
south of their quarter, next to the corner, with the read data next to the band
at the north edge. Each channel has room for hold buffers (about five for each
input). Only the update half-beats (64 sense bits, address and control for each
leg) and the mapper commands turn the corner. The table memory faces the inner
corner, where it is equally far from both mapper halves.

.. list-table::
   :header-rows: 1
   :widths: 26 14 36 24

   * - Interface
     - Edge
     - Ports
     - Pins and pitch
   * - Ingress
     - West, corner quarter
     - in_*, ch_clk, ch_rst_n
     - 149 over about 108 um, 0.7 um
   * - LLR data, west lanes
     - Notch, west edge
     - llr_data lanes 0 to LANES/2-1
     - 128 at LANES = 64, over about 110 um, 0.85 um
   * - LLR data, south lanes
     - Notch, south edge
     - llr_data lanes LANES/2 to LANES-1
     - 128 at LANES = 64, over about 110 um, 0.85 um
   * - LLR control
     - Notch, inner corner
     - llr_valid, llr_ready, llr_slot, llr_last
     - 5
   * - APB, test, clocks and resets
     - South
     - apb_*, test_mode, scan_en, scan_in, scan_out, core_clk, pclk,
       scan_clk, core_rst_n, pclk_rst_n
     - 121 over about 225 um, 1.8 um

The core_clk pin sits on the south edge about a quarter of the width from the
west corner, with OCC A next to it. The clock spine is scripted on M6 and M7
with a non-default rule, running north up the west leg and east along the
south leg, and leaf buffers and the lane gates hang off it. ch_clk enters on
the west edge next to OCC B and the input register. Every port is registered
next to its pin with no logic between, and no data path crosses the block
without a flop. Signals route on M1 to M7.

The power grid is fed from the straps of the top level at an assumed pitch. The
static IR drop limit is 3% on each rail, computed with 2.0 mW for each bank and
0.5 mW for the table memory at full rate.

Budgets
-------

Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Budget
     - Derivation
     - Figure
   * - Bank loop
     - 888.9 - 26.7 - 1.1 x 218 - 1.1 x 50 (the SRAM's clock to output and
       setup, each 10% up for the typical-only view)
     - about 565 ps for the increment and wires (estimate)
   * - LLR outputs and llr_ready
     - 888.9 - 355 - 26.7
     - 507 ps from the output register's clock, or to its load enable
   * - Ingress
     - 1,250 - 560 - 37.5
     - 652 ps to the input register, or from the in_ready register
   * - APB
     - 4,000 - 2,000 - 120
     - 1,880 ps
   * - Scan ports
     - 10,000 - 5,000 - 300
     - 4,700 ps
   * - Port register clock arrival
     - 5% of the period from the mean arrival
     - 44 ps at core_clk, 62 ps at ch_clk
   * - Insertion, func and capture
     - 60 OCC + 150 spine + 100 leaves and lane gates + 40 spare
     - 350 ps
   * - Skew within core_clk and ch_clk
     -
     - 80 ps
   * - Update latency
     - Pipeline above, no contention
     - 5 of 8 cycles
   * - Output FIFO
     - Credit loop of 6 + B cycles at one beat a cycle
     - 8 beats per half (10 at LANES = 32)
   * - Ingress FIFO
     - Synchronizer round trip at one beat a ch_clk cycle
     - 6 to 7 of 8 entries

The llr_ready budget of 507 ps must reach the load enables of about 260 flops
spread along the two 110 um notch edges, so the buffer tree for llr_ready is
built from the inner corner along both edges. The insertion budget runs from
the south-edge pin to sinks up to about 270 um away. The spine and OCC may use
SLVT cells. The clock insertion and skew script measures both at each corner
in func and capture.

The ingress FIFO has to cover the round trip of its pointers. A write pointer
reaches the core in two to three core cycles (1.8 to 2.7 ns), the pop adds one
(0.9 ns), and the read pointer returns in two to three ch_clk cycles (2.5 to
3.75 ns). That is 5.2 to 7.3 ns, or four to six ch_clk cycles, and with the
registered in_ready deciding a cycle ahead the write side sees 6 to 7 entries
in use at full rate. Eight entries keep in_ready high with one or two to spare.
That margin is small, and the workload run is what shows that the short waits
behind column reads do not eat it.

Other targets of the specification: setup at SS, 0.63 V, 100 C with 5% OCV in
all three modes, hold at SS and FF, SLVT at most 25% of cells, and 52%
starting utilization.

Sizing with LANES
-----------------

LANES is the main sizing parameter. We plan 64 and accept 32 to 64, which in
practice means 32 or 64, because a half maps its 32-cell word in one beat or in
two. The mapper halves, their output FIFOs and registers, the table copies and
the LLR pins scale with it, and so does throughput. At LANES = 32 each half
sends 16 cells of its word a beat, lower half first, so a column read gives
four beats and a codeword takes 512 beats. The beat order is given in the
interface specification, section LLR output. With four beats a read the credit
loop grows to 10 cycles, so the output FIFO holds 10 entries of half the
width. At three reads
a codeword, 512 of the 540 cycles are then needed to map a codeword, which
keeps up only while the decoder is always ready.

Figures still to come
---------------------

Every area, cell and timing figure above is derived or estimated, and none has
a run behind it yet. The first synthesis will give the cell count and
standard-cell area, and the first placement the die side, utilization and
timing. Each will be entered here with the name of its run, replacing the
estimate it supersedes.
