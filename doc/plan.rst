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
about 36,000 standard cells. The first estimate was 48,000 cells, and the first
synthesis of the full RTL came to 36,343. LANES was already at 64, its largest
accepted value, so the planned size was corrected to the netlist and no logic
was added to reach the estimate (section Size). What is seen at the ports and
registers is specified in *Summer-LLR interface* (the interface specification
below), and this plan does not repeat its tables.

Data flow
---------

A beat enters on ch_clk into an input register at the pins and crosses into
core_clk through an 8-entry flop FIFO. In the core it is checked against the
state of its slot, turned into a bank group and word address, and handed to the
bank scheduler, which issues it to the four banks of its group. Each bank lane
adds the sense bits of the beat into the counts it reads back. The slot tracker
keeps the counts that the check reads. When a slot is complete, the mapper
reads it back one column at a time, looks each count up in the table of the
slot and sends 64 LLRs a cycle to the decoder.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Clock
     - Contents
   * - ingress_fifo
     - ch_clk, core_clk
     - Input register, 8-entry FIFO with storage written on ch_clk, Gray
       pointers through two-flop synchronizers, in_ready register, and the
       reset synchronizers that carry each reset to the other side
   * - aligner
     - core_clk
     - Lookup stage (column arrival count and rank beat count, with a bypass
       of the two beats ahead), check stage (tag against the live slot state,
       drop cause), update register for the tracker
   * - bank_scheduler
     - core_clk
     - Two-beat issue window, group reservations, arbitration between updates
       and mapper column reads, issue register, write retirement
   * - slot_tracker
     - core_clk
     - Slot states, arrival counts, rank beat counts, pending writes,
       completion queue, abort, DONE and the error record
   * - bank_lane (x8)
     - core_clk
     - Command register, 32 saturating 4-bit increments, one
       fakeram_256x128 behind its wrapper, lane clock gate
   * - mapper_ctrl
     - core_clk
     - Slot sequence, table fetch, column read requests, output credits, and
       a 3-bit copy of the output path for llr_valid, llr_slot and llr_last
   * - mapper_half (x2)
     - core_clk
     - Gather register, table register copies, LANES/2 lanes of 16:1
       select, and its own output path
   * - llr_output (x3)
     - core_clk
     - Output FIFO, skid register and output register of one part of the LLR
       bus (one in each mapper half, one in mapper_ctrl)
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

A read-modify-write lands in its bank six core cycles after the FIFO pop when
nothing contends for its group, and a first read one cycle earlier. The table
counts core cycles from the cycle P in which the beat leaves the FIFO. Before
that, the beat was taken at the pins on a ch_clk edge, written into the FIFO
storage on the next one, and seen by the core once its write pointer had passed
the two synchronizer flops.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - P
     - The FIFO head is read from the storage into the lookup register
   * - P+1
     - Lookup of the column's arrival count (512:1) and the rank's beat
       count, with the bypass described below
   * - P+2
     - Check against the live slot state and read count, causes in priority
       order. The window loads on every check and keeps only a passed beat.
       The new counts, or the drop, go to the update register
   * - P+3
     - The tracker writes the counts. The scheduler issues the oldest beat
       whose group is free into the issue register
   * - P+4
     - The command reaches the command registers of the group's four lanes
       in the leg
   * - P+5
     - Bank access: a first read writes its sense bits as counts and is done,
       a read-modify-write reads the word
   * - P+6
     - Read-modify-write: the increment of 32 counts from rd_out, and the
       write of the same word

The requirement is that an update reaches the banks within 8 core cycles of
leaving the FIFO, so that the mapper can read it. Six cycles leaves two for
waiting behind other traffic on the group.

The accumulation loop is one cycle long and has no bypass. The read data leaves
the macro's output register at the start of P+6, goes through the 32 saturating
increments in the lane, and enters the same bank's write data at the end of
P+6. The lane keeps the address and sense bits of the read for the write, so
the write lands on the word that was read. A read-modify-write holds its group
for the cycle after its issue, so the next operation on the group reaches the
bank one cycle after the write and reads the result. Two beats to one column,
back to back, therefore need no forwarding.

The tracker writes a beat's counts at P+3, two cycles after the next beat has
looked its own up. The lookup therefore takes the newer count from the check
stage or from the update register when either holds the same column or rank of
the same slot, and an arm of the slot in the lookup cycle zeroes both counts.
Beats are thus checked strictly in the order they were accepted, and the second
of two beats to one column always sees the count left by the first.

Bank scheduler
--------------

Every bank operation reserves a whole group. A read-modify-write holds its
group for two consecutive bank cycles, a first read for one and a mapper column
read for one. The scheduler keeps the reservations in its own registers and
decides from them alone. Because the command is registered in the center and
again in each leg, nothing needs to come back from the lanes.

The issue window holds two checked beats. Each cycle the scheduler issues at
most one of them, the older one that can go. A younger beat can pass an older
one only when they are in different groups, so beats of one column never
change order. When the window is full, the check stage waits, and the FIFO
holds the beats behind it.

Updates go first. A mapper column read that has been refused for three cycles
(MAP_WAIT) takes priority over beats to its group. It is then granted in its
fourth cycle, or in its fifth if a read-modify-write issued in the third still
holds the group, so a mapper read waits at most four cycles. A column read and
a beat to the other group can issue in the same cycle.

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
  slots), which is not reset, since each arm clears it,
- an 8-bit beat count for each of ranks 0 to 14, which gives RANK_MASK,
- the number of columns whose arrival count has reached the read count,
- the number of beats accepted and not yet written (pending).

A slot is complete when all 128 columns have reached the read count and no
write of the slot is pending. The pending count is what keeps the mapper from
reading a column before its last update has been written. The scheduler counts
a beat as written three cycles after its issue. Complete slots wait in a
four-entry queue and are mapped in the order they completed.

An arm with read count 0, or of a slot that is not idle, is refused and changes
nothing. Without the refusal a slot armed with read count 0 would be complete
at once and would stream stale counts to the decoder. An abort takes a filling
slot to idle, and the check drops every later beat of the slot with cause 2.
Beats of the slot that had already passed the check still go to the banks and
finish their writes within about six cycles, without an error record. That does
no harm: a re-arm takes a whole APB transfer, so it comes later, and each
column of the re-armed slot starts with a first read that overwrites the word.
The pending count is kept across the arm for the same reason, so that these
writes still retire.

Tags carry no codeword identity, so the block cannot tell a late beat of an
aborted codeword from a beat of the next codeword in the same slot. Old beats
left in the backend or in the FIFO would be counted into a re-armed slot and
could even complete it with wrong counts. After an abort, or a ch or core
reset, firmware must therefore stop all of the backend's traffic and wait for
SLOT_STATE.ingress_empty before it re-arms the slot, since the flag covers the
beats of every slot (the interface specification, section Slots).

The flag is a core_clk register. It is 1 when the FIFO is empty as the core
sees it through the synchronized write pointer, the aligner's lookup, check and
update registers are empty, and no slot has a pending write. It cannot see a
beat in the ch_clk input register or a write pointer still in its synchronizer.
A beat taken at the pins is written into the storage one ch_clk cycle later
(1.25 ns), its pointer reaches the core within three core_clk edges (2.7 ns),
and the flag register follows one cycle later (0.9 ns), so the flag may miss a
beat accepted up to one ch_clk cycle and four core_clk cycles before it is
sampled. That is why firmware reads it only after the backend has stopped.

Mapper
------

The mapper takes the oldest complete slot, fetches its table word from the
table memory, and loads it into the table registers of both mapper halves. The
table register is duplicated, one copy for each 8 lanes (four copies in each
half), so that no table bit drives more than eight 16:1 selects. The next
slot's table is loaded only after the last beat of the previous slot has
passed the selects, so a codeword never mixes two tables.

The mapper then reads the slot one column at a time, all four banks of the
group in one cycle. Each half gathers the two words of its leg (256 bits) and
maps one word a cycle, so a column read gives two output beats and a codeword
is 128 column reads and 256 beats. The mapper asks for a column read at most
every other cycle (every fourth at LANES = 32), and only with room for its
beats. Lanes 0 to 31 come from the west leg and lanes 32 to 63 from the south
leg, so the gather never turns the corner. The slot returns to idle and its
DONE bit is set on the second edge after the grant of its last column read,
while its last beats are still in the output path.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step of one column read at LANES = 64, decoder ready
   * - t
     - Column read granted for the whole group. It may share the cycle with a
       beat to the other group
   * - t+1
     - Issue register, column strobe to the halves
   * - t+2
     - Lane command registers, bank read
   * - t+3
     - The gather register of each half takes its two words
   * - t+4
     - Word 0 through the 16:1 selects into the output FIFO
   * - t+5
     - Word 1 into the FIFO, beat 0 into the skid register
   * - t+6
     - Beat 0 into the output register
   * - t+7
     - Beat 0 on the pins and taken at the end of the cycle
   * - t+9
     - Beat 0's credit is usable again, through the registered llr_ready

Each part of the bus has its own output path (llr_output): an output FIFO, a
one-beat skid register and the output register. There are three copies, one
for the data of each half and one in mapper_ctrl for llr_valid, llr_slot and
llr_last. They see the same pushes and the same llr_ready, so they move in
step. The output register loads from the skid register when llr_ready is high
or it holds no beat, and the skid register refills from the FIFO head whenever
it empties. Each register that llr_ready affects (output, skid, FIFO read
pointer and count) takes one of two next values computed from registers alone,
and llr_ready only chooses between them. Its path is a buffer tree and one
gate. No beat is lost or repeated, and the registered copy of llr_ready only
returns credits.

llr_valid comes from a register that never depends on llr_ready. A decoder
that waits for llr_valid before it raises llr_ready is therefore served. If the
output register loaded only on llr_ready, an empty output would never fill for
such a decoder, and the bus would hang. Once offered, a beat stays unchanged
until it is taken (the interface specification, section LLR output).

The output path is sized from the credit loop. A column read granted in cycle t
takes its credits at the end of t, and with the decoder ready the first of them
is usable again at t+9. A grant in cycle t+9 therefore finds the beats of the 8
cycles t+1 to t+8 still outstanding, and needs room for B more, where B is the
number of beats a read makes in each half (2 at LANES = 64, 4 at 32). The
mapper starts with 8 + B credits, which count the FIFO, the skid register and
the output register together, so the FIFO holds 8 + B - 2 entries: 8 at
LANES = 64 and 10 at 32. With fewer credits the mapper would stall in every
loop, and a codeword would take more than 256 cycles. Since a column read is
issued only against B free credits, the FIFO cannot overflow.

Table memory and APB
--------------------

Table t is word t of the fakeram_256x64 table memory and holds the LLRs for
counts 0 to 15 in bits ``[4k+3:4k]``. The mapper fetch and APB share the single
port of the macro. When both want it in one cycle, the mapper goes first and
the APB access waits, then completes whole.

The APB slave answers the pclk-domain registers itself and passes each other
mapped access across the bridge. The bridge uses a four-phase handshake of
request and acknowledge levels. A reset can only return a level to 0, which can
end a handshake but never start one. A write caught by a pclk reset therefore
takes full effect or none.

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
testbench, which prints them as FIGURE lines. The measured column comes from
``make bench`` at commit 6eb1b34, where every run passes in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 18 36 18 14 14

   * - Figure
     - Derivation
     - Run
     - Limit
     - Measured
   * - Peak update rate
     - Conflict-free read-modify-write beats alternate between groups, so
       one issues every cycle, about 1,000 core cycles per 1,000 beats
     - peak, peak_cycles_per_kbeat
     - at most 1,200
     - 1,000
   * - Mapping
     - 128 column reads alternate between groups, two beats each, one beat a
       cycle with 8 + 2 credits
     - mapping, map_cycles
     - at most 256
     - 256
   * - Sustained ingress
     - 800 MHz over 1.125 GHz is 0.711 beats a core cycle, below the
       0.833 of one beat per 1.2 cycles, and a group is busy 384 of 540
       cycles
     - workload, ingress_stall_cycles and ingress_permille
     - 0, and at least 1,000
     - 0 and 1,000

The workload run sends three dies, each filling its own slot with ranks 0, 1
and 2 in column order, interleaved in bursts of four beats at a beat every
ch_clk cycle. Firmware re-arms each slot when its done bit is set, and the
decoder is always ready. With no other traffic a codeword is mapped in 256
cycles. Under full-rate updates the mapper waits behind them for up to four
cycles a column read, so a codeword can take longer than 256 cycles, which
still fits in the 540 cycles in which the next one arrives.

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
     - Aligner to mapper, banks, table memory, FIFO read side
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
them crosses through sync_cell synchronizers, the Gray pointers of the FIFO, or
words that a handshake holds still while they are sampled. The SDC declares no
clock groups. Each crossing is bounded to one period of the faster clock with a
maximum delay that ignores clock latency, and hold is not checked between
asynchronous clocks. Every exception and its reason are listed in *Summer-LLR
integration notes*, section Constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the flops
   * - func
     - 0
     - 0, held low by the top level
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
port registers. The scan flops shift on scan_en AND test_mode, one AND gate
that the flow adds in front of the scan enable tree. scan_en itself is the
test enable of the lane clock gates, so it must be held low in mission mode.
It also opens the OCCs' scan_clk leg (only while test_mode is high) and arms
the OCC pulse counters, which start when it falls. The lane registers keep
their own load enables, so a lane gate held open in mission mode loses no
count, but the power and IR figures, the func constraints and the timing
models all take scan_en as low.

Each OCC is a glitch-free switch between its PLL clock and a test path. Its
output is one kit AO21 cell: the scan leg AND test_mode, OR the PLL leg. The
scan leg is an ICG on scan_clk enabled by scan_en AND test_mode. The PLL leg is
an ICG on the PLL clock enabled by the inverse of pulse_off, a hold_low_reg
that test_mode clears. While test_mode is low, the PLL leg is therefore held
open at once, without waiting for any clock, and AND-ing the scan leg with
test_mode keeps a scan_clk stopped high from holding the output. test_mode
reaches the PLL domain through two hold_low_reg stages and scan_en through a
sync_cell. In test mode a small counter (capture_done, second_pending) opens
the PLL gate after the synchronized scan_en falls, for one or two PLL pulses as
the control bits of the OCC say, and then closes it. The first pulse comes on
the fourth or fifth PLL edge after scan_en falls: two synchronizer edges, one
for pulse_off and one for the ICG's latch. The tester holds scan_clk low around
each scan_en edge, so neither gate can clip a pulse. The tester sequence is in
the interface specification, section Test. OCC A sits next to the core_clk pin
on the south edge. OCC B is placed beside it, and the ch_clk pin is at the
south end of the west edge.

The pclk test mux (u_pclk_mux) gives scan_clk to the pclk domain while
test_mode is high, so that domain shifts and captures on scan_clk. It is a
static select made of kit cells (an inverter and an AO22), so test_mode must
only change while the clocks are quiet (the interface specification, section
Test).

The OCC simulation (``make occ-sim``) runs each OCC from shift to capture and
back to shift with one and two pulses, and with a pclk-domain capture pulse.
It must show exactly the programmed pulses at the PLL period and no pulse
narrower than half a period. At commit 262e8fc it passes with five captures,
and its narrowest phases are 444.4 ps on core_clk and 625.0 ps on ch_clk.

OCC A sits next to the core_clk pin, a quarter of the way along the south
edge, so that the insertion path starts without a long wire, and OCC B is
placed beside it. The clock trees are built by the tree builder from each
OCC's output and from the pclk mux. The root and trunk buffers are SLVT
BUFx12 and the leaf buffers LVT (BUFx4 to BUFx12), and the OCCs' PLL gates
are SLVT ICGx2 cells, since they sit on every insertion path. The root net
takes a non-default rule with double spacing. The tree builder prices clock
wires at M5's resistance instead of the platform's 51 ohm/um, because the
trees route on M4 to M7 (``set_wire_rc -clock -layer M5``), and it aims at
40 ps of skew. The SRAM clock pins are taken off the net while the tree is
built, since the builder would otherwise put them on a macro tree of their
own, clocked well ahead of the registers around them. Each SRAM clock pin then
hangs on a BUFx12 of its own, driven from the net that feeds its nearest
register leaf buffer, so that the 25 fF pin does not slow that leaf's edges.
A clock port that still drives several registers directly (the OCCs' own
flops) gets one buffer in front of them.

From release 1.2 the clock network has three more parts, and the trees are
built as above around them.

- Synthesis turns every register enable shared by 16 bits or more into an
  integrated clock gate (ICGx1), about 340 of them, in the mapper halves,
  the ingress FIFO, the scheduler, the aligner, the APB bridge and the core
  registers. The lane registers are left out by name, since they already sit
  behind their lane gate. Synthesis ties each inferred gate's SE low, and the flow joins it to
  the flops' scan enable (scan_en AND test_mode), so that every gated register
  shifts and scan_en reaches these gates only in test mode.
- Each bank SRAM's clock buffer hangs on its lane gate's output and sits beside
  the gate, as an SLVT BUFx24 that drives the long wire to the SRAM's clock pin
  itself. By the 1.0 rule the buffer hung level with a register leaf, at the
  SRAM's pin behind a long wire, and the SRAM came last of all sinks, 30 to 40
  ps after the lane registers that launch into it, against its 50 ps hold. Now
  it skips the two tree levels below the gate. Every clock gate, the lane gates
  and the inferred ones, takes SLVT (ICGx1), since each sits on the insertion
  path of its registers.
- The spare flip-flops (section Area and power budget) hang on the core clock's
  root net, ahead of every gate, and the tree builder takes them in as sinks.

The table SRAM keeps the 1.0 rule. The insertion and skew budgets are
unchanged, and the SRAM clock pins count in both as before. The tree builder
balances the gated branches against the rest of the tree, so the gate's delay
comes out of the insertion's spare, and with SLVT gates it fits: on the 1.2
layout (run r12-signoff) the latest core_clk sink is a lane register,
288.0 ps after the core_clk pin at SS on the mean and 310.0 ps late-derated,
skew is 41.0 ps on core_clk and 5.0 ps on ch_clk, and the earliest core_clk
sink is bank 4's SRAM. With RVT gates a trial layout reached 353.1 ps (run
r12-trials). The figures below are those of 1.0.

The first plan had a scripted spine on M6 and M7 from OCC A along both legs.
The spine trial built it (run spine-trial): one driver over about 300 um of
trunk gave 462 ps of insertion and 296 ps of skew, while the stock tree met
both budgets (run clock-tree). We therefore kept the stock tree, and the
spine is not part of the design.

On the final layout (run fourth-signoff) with sign-off's parasitics, the
latest core_clk sink is bank 7's SRAM clock pin, 290.8 ps after the core_clk
pin at SS on the mean of early and late arrival, and 311.1 ps with the 5% late
derate. Capture reads the same within 0.2 ps. Held to the late-derated figure,
the tree keeps 38.9 ps of the 350 ps budget. That is the spare of the budget
below, and it stays unspent in the block: it covers the top level's own
variation on the clock path that it shares with the decoder, and a clock
buffer that an ECO might add to a leaf (about 20 ps at SS). Skew is 36.6 ps on
core_clk and 2.2 ps on ch_clk at SS, whose latest sink is 236.1 ps
late-derated.

Resets
------

Each domain has its own active-low reset port. Internal logic uses a copy of
the reset that reset_sync synchronizes in both assertion and release. It passes
the raw reset through two synchronizer flops and an output flop, none with an
asynchronous clear, so the domain enters and leaves reset on the third edge
after the port moves. In test mode a kit AO22 with an inverter passes the raw
reset instead. It is built from kit cells so that synthesis cannot add a term
through which the raw reset would reach the domain in mission mode. Each
register behind it has a synchronous reset (ASAP7 has no scan flop with an
asynchronous reset). Only in_ready, llr_valid and apb_pready are forced low
asynchronously, by hold_low_reg, so that no transfer completes on the edge
after a reset falls. Their clear is the raw reset OR test_mode.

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
     - The whole core domain, both sides of the FIFO (the write side through
       a copy synchronized into ch_clk, u_ingress.u_core_rst_to_ch) and the
       core side of the bridge
     - in_ready and llr_valid forced low at once. The pclk side sees the
       core's synchronized reset through a sync_cell and ends core accesses
       with apb_pslverr
   * - ch_rst_n
     - Input register, both sides of the FIFO (the read side through a copy
       synchronized into core_clk, u_ingress.u_ch_rst_to_core)
     - in_ready forced low at once
   * - pclk_rst_n
     - The pclk domain, and the core side of the bridge through a copy
       synchronized into core_clk (u_apb_bridge.u_pclk_rst_copy)
     - apb_pready forced low at once. apb_irq falls on the fourth pclk edge,
       when its register sees the synchronized reset

What each reset alone does at the ports is given in the interface
specification, section Resets. Inside, a core reset drops all beats in the
FIFO and the pipeline and returns all slots to idle, while the bank contents,
the tables and the column arrival counts stay as they were (all slots are idle,
each arm clears the counts, and the first read of each column will overwrite
the bank word). The lane clock gates are open during a core reset, so the lane
registers see it. A ch reset drops the FIFO, and slots that lose beats stay
filling until firmware aborts them. A pclk reset abandons a bridge transfer.

Each side of the FIFO is reset from both reset ports, so neither side waits for
the other to leave reset. in_ready stays low until the reset-done flag of the
core side has crossed into ch_clk. After the later release, that takes three
edges of the reset synchronizer, one for the flag, two synchronizer edges in
ch_clk and the in_ready register, about 7 ch_clk cycles in all.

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
clocked by the capture pulses of that domain. Synthesis maps flops to plain DFF
cells, and the flow swaps each to the SDFH scan flop of its drive and threshold
after the floorplan, with SE on scan_en itself. Chains 0 to 14 are stitched
after the first global placement, along a serpentine over 10.8 um bands in each
domain, so that neighbours on a chain are neighbours on the die. Once the clock
trees are built, each domain's chains are stitched again in the same lengths,
clock leaf by clock leaf, with the leaves visited along a short path between
their centres (stage 7_reorder), so that neighbours on a chain share a leaf
buffer and the shift paths need few hold buffers. No chain ends
on a synchronizer's first stage. The end of each chain reaches its scan_out pin
through an AND2 with test_mode, as chain 15 does in the RTL, so the scan
outputs stay at 0 in mission mode. The lengths below come from the stitching
stage of ``make place`` at commit 262e8fc.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in capture
     - Contents
     - Flops each
   * - 0 to 11
     - core_clk
     - Core domain
     - 677 or 678
   * - 12 and 13
     - ch_clk
     - Input register, FIFO storage and write side
     - 665 and 666
   * - 14
     - scan_clk (pclk domain)
     - APB slave and pclk-domain registers
     - 246
   * - 15
     - scan_clk
     - The four OCC control bits (occ_ctrl)
     - 4

From release 1.2 the leaves behind the inferred clock gates differ in arrival
by up to a gate's delay, and a shift hop into a later leaf needs hold cells.
The reorder therefore times each leaf by the hold check at one of its flops'
scan inputs in shift mode at the fast corner, sorts the leaves into 8 ps steps
and visits the steps latest first, each step along the short path between its
leaf centres. No hop then goes to a leaf more than a step later, and the
longer hops cost nothing, since shift setup has the whole scan_clk period. The
spare flip-flops of release 1.2 are on no chain (*Summer-LLR integration
notes*, section Release 1.2).

Release 1.2 has its own constraints (r12/sdc), which are those of 1.0 but
for one exception in shift. The core_clk and ch_clk flops see scan_clk in
shift only through their OCC's scan leg, whose gate opens only while scan_en
and test_mode are high, and then every one of them takes its scan input. No
shift edge ever takes their D input, so 1.2's shift.sdc checks no hold into
the D pin of a scan flop clocked through either OCC. The pins are found from
the OCC outputs through the tree's buffers and clock gates, 9,457 of them on
the layout. Setup stays timed into those pins, and hold stays timed on the
scan inputs, on scan_en into the scan enables and the scan-leg gates, and on
every input of the pclk-domain flops, which take their D input at each
scan_clk edge while scan_en is low. The OCC simulation asserts the premise:
from scan_en falling until it rises again, no scan_clk edge reaches either
OCC's output. Without the exception about 300 hold cells padded short paths
between domains that share scan_clk in shift (run r12-second).

Chain 15 stands in the RTL, with its bit order given in the interface
specification, section Test. Its four flops shift while test_mode and scan_en
are both high. Every bank lane has its own clock gate with scan_en as its test
enable. The reset synchronizers are bypassed in test mode, so the tester
drives the domains' resets directly.

Seventeen flops stay off the chains and get no scan mux. The three port
registers of hold_low_reg (in_ready, llr_valid and apb_pready) and the three
hold_low_reg flops of each OCC are the kit's DFFASRHQN, and no ASAP7 scan flop
has an asynchronous clear. The port registers are clocked like their domain in
shift and capture, take their functional input and are seen only at their
pins. The OCCs' other four flops each (the scan_en synchronizer, capture_done
and second_pending) run on the raw PLL clock ahead of the switch and make the
capture pulses. The scan shift simulation (``make scan-sim``, commit d47da01)
flushes all 16 chains, 9,707 flops, and passes.

Size
----

The first synthesis of the full RTL (run first-synthesis, ``make synth`` at
commit a9140fc) gives 36,343 cells, 9,723 of them registers, and 17,237 um2
with the macros. The plan's estimate had been about 48,000 cells: some 9,300
flops, close to what was built, and 38,700 other cells, where the netlist has
about 26,600. LANES is already at 64, the largest value accepted, so the
planned size is corrected to about 36,000 cells plus the nine SRAMs, and
nothing was added to reach the estimate. The RTL of commit 6eb1b34, unchanged
since, synthesizes to 35,759 cells with 9,724 registers (``make synth``).

A synthesis of the same RTL with its hierarchy kept, made outside the flow for
this count only, gives the cells by module (35,658 in all):

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - mapper_half (x2) with their output paths
     - about 12,750
   * - slot_tracker
     - 9,152
   * - bank_lane (x8)
     - about 4,790
   * - ingress_fifo
     - 4,484
   * - bank_scheduler
     - 1,217
   * - aligner
     - 1,157
   * - core_regs
     - 461
   * - mapper_ctrl
     - about 360
   * - APB slave and bridge, OCCs, synchronizers, table wrapper
     - about 1,290

The slot tracker is large because of its 2,048 bits of arrival counts and
their 512:1 lookup, and the mapper halves because of their 16:1 selects, table
copies and output FIFOs. Placement adds taps and buffers, so the placed design
has 38,397 cells besides taps and endcaps (run first-placement), and the
routed design after hold repair, port buffers and the scan reorder 41,473
(run fourth-signoff).

Floorplan
---------

The die outline is an L, the bounding square minus its northeast quarter, where
the decoder's input buffer sits. The die area itself is rectilinear, so the
hand-off LEF shows the notch and the LLR pins lie on the notch's inner edges.

The outline is derived from the first synthesis at a utilization of 52%,
counted over macros and standard cells together. Each flop is counted at the
area of the scan flop that replaces it after the floorplan. The figures are
those that the floorplan stage prints (``make floorplan``, commit 262e8fc).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Area (um2)
   * - Accumulator banks
     - 8 x 16.72 x 84 um
     - 11,236
   * - Table memory
     - 16.72 x 42 um
     - 702
   * - Standard cells
     - The synthesized netlist, flops at the area of their SDFH twins
     - 6,266
   * - Core area needed
     - 18,204 / 0.52
     - 35,008

With die side D and a core margin m of 2.16 um, the core of the L is
(D - 2m)^2 - (D/2)^2. That asks for D = 221.5 um, and the side is rounded to
four rows (1.08 um) so that the notch corner lands on the row and site grid.
The bounding square is therefore 221.40 um (205 x 1.08 um), each quarter
110.7 um, and the L core 34,869 um2, which puts utilization at 52.2% at the
floorplan. With taps and endcaps, placement reports 53.3% (run
first-placement).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - Northwest quarter (west leg)
     - Banks 0, 2, 4 and 6 against the north edge. The west mapper half in
       the band between the banks and the corner quarter and in the column
       between the banks and the notch, with its output registers along the
       notch's west edge
   * - Southeast quarter (south leg)
     - Banks 1, 3, 5 and 7 against the south edge. The south mapper half in
       the 21 um strip between the banks and the notch's south edge
   * - Southwest quarter (corner)
     - Input register and ingress FIFO next to the ingress pins on the west
       edge. Aligner, scheduler, slot tracker and mapper control in the
       middle. Table memory near the inner corner. APB slave, bridge, OCCs
       and the pclk test mux near the south edge

The kit's macros have all their pins on the west edge in R0, with the read data
on the lower part, write data above it, and address, control and clock at the
top. Each leg stands as two pairs, R180 (pins east) then MX (pins west), so
both pin edges of a pair face a 10.8 um channel that holds the logic of its two
lanes and their hold buffers. Both orientations put the clock pin at the south
end, towards the core_clk pin, and the read data at the north end. Pairs are
2.16 um apart, and each macro has a 1.08 um halo. The channels carry no density
limit, because a cap on them pushed the lane logic away from the pins and cost
the bank loops their slack. The macros are placed by query from the L's
corners and stepped onto the row and M4 track grids. The lower left corners
below come from the macro stage of ``make floorplan`` at commit 262e8fc.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - Bank 0 (gen_lane[0])
     - R180
     - 3.24, 135.00
   * - Bank 2
     - MX
     - 30.78, 135.00
   * - Bank 4
     - R180
     - 49.68, 135.00
   * - Bank 6
     - MX
     - 77.22, 135.00
   * - Bank 1
     - R180
     - 127.49, 3.24
   * - Bank 3
     - MX
     - 155.03, 3.24
   * - Bank 5
     - R180
     - 173.93, 3.24
   * - Bank 7
     - MX
     - 201.47, 3.24
   * - Table memory (u_table)
     - MX
     - 83.16, 57.24

A leg's banks span 90.7 um, so the west leg leaves about 17 um between its
last bank and the notch edge, and the south leg's 84 um banks leave about 21 um
of core under the notch. Only the update half-beats (64 sense bits, address and
control for each leg) and the mapper commands turn the corner. The table
memory sits 8.64 um inside the core's inner corner, about equally far from both
mapper halves.

Pins are placed by flow/pins.tcl. The LLR pins are placed one by one along
the notch edges, lane 0 of each leg next to the inner corner, each centred on
a track of its layer and stopping 0.096 um short of the notch edge, because
the router treats the notch as a wide obstruction (run pins-on-track). The
other pins, core_clk included, are placed by the pin placer on tracks inside a
region of their edge, and it puts them close to their port registers. The
positions below are those of the routed layout of run fourth-signoff, and the
generated pin table (doc/pin_order.rst) lists every pin.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Ports
     - Edge, layer
     - Position
   * - in_*, ch_rst_n
     - West, M4
     - y 86 to 107 um, next to the ingress FIFO
   * - ch_clk
     - West, M4
     - y 4.2 um
   * - llr_data[127:0] (lanes 0 to 31)
     - Notch west edge (x 110.7 um), M4
     - y 117.1 to 216.8 um at about 0.79 um pitch, bit 0 nearest the corner
   * - llr_valid, llr_ready
     - Notch west edge, M4
     - y 112.7 and 114.7 um
   * - llr_data[255:128] (lanes 32 to 63)
     - Notch south edge (y 110.7 um), M5
     - x 117.1 to 216.8 um at about 0.79 um pitch, bit 128 nearest the corner
   * - llr_slot, llr_last
     - Notch south edge, M5
     - x 112.4 to 115.0 um
   * - apb_*, pclk, pclk_rst_n
     - South, M5
     - x 4.2 to 52.3 um
   * - core_clk
     - South, M5
     - x 55.79 um, a quarter of the side
   * - scan_*, test_mode, core_rst_n
     - South, M5
     - x 58.4 to 114.6 um
   * - VDD, VSS
     - M9
     - The M9 straps of the mesh

Every port is registered next to its pin with no logic between, apart from the
port buffer that every signal port gets after the clock tree, and no data path
crosses the block without a flop. Signals route on M2 to M7, clocks on M4 to
M7.

The power grid has rails on M1 and M2 along the rows, straps on M5 (0.12 um at a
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

Budgets
-------

Port budgets count from the mean clock arrival at the port registers. The
measured column names the run that made each figure. Figures that rest on the
SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 38 16 26

   * - Budget
     - Derivation
     - Figure
     - Measured
   * - Bank loop
     - 888.9 - 26.7 - 1.1 x 218 - 1.1 x 50 (the SRAM's clock to output and
       setup, each 10% up for the typical-only view)
     - about 565 ps for the increment and wires (estimate)
     - At least 195 ps of slack at placement (first-placement)
   * - LLR outputs and llr_ready
     - 888.9 - 355 - 26.7
     - 507 ps from the output register's clock, or to its load enable
     - Worst llr_ready path +111.3 ps at SS (fourth-signoff)
   * - Ingress
     - 1,250 - 560 - 37.5
     - 652 ps to the input register, or from the in_ready register
     - Ingress inputs +437.2 ps (fourth-signoff)
   * - APB
     - 4,000 - 2,000 - 120
     - 1,880 ps
     -
   * - Scan ports
     - 10,000 - 5,000 - 300
     - 4,700 ps
     -
   * - Port register clock arrival
     - 5% of the period from the mean arrival
     - 44 ps at core_clk, 62 ps at ch_clk
     - At most 5.7 ps (fourth-signoff, sign-off clocks)
   * - Insertion, func and capture
     - 60 OCC + 150 trunk + 100 leaves and lane gates + 40 spare
     - 350 ps
     - core_clk 311.1 ps, ch_clk 236.1 ps late-derated at SS
       (fourth-signoff)
   * - Skew within core_clk and ch_clk
     -
     - 80 ps
     - 36.6 ps and 2.2 ps at SS (fourth-signoff)
   * - Update latency
     - Pipeline above, no contention
     - 6 of 8 cycles
     - beat_update_cycles 6, or 5 for a first read, on every uncontended
       beat of every bench run (make bench)
   * - Output path
     - Credit loop of 9 cycles, 8 + B beats in FIFO, skid and output
       registers
     - FIFO 8 deep per half (10 at LANES = 32)
     - map_cycles 256 (mapping run)
   * - Ingress FIFO
     - Synchronizer round trip at one beat a ch_clk cycle
     - 6 to 7 of 8 entries
     - ingress_stall_cycles 0 (workload run)

llr_ready must reach more than 500 flops within its 507 ps: the output and skid
registers of both halves and the pointers of the three output paths, spread
along the two notch edges. Its pin sits at the inner corner between the two
edges, and the repair stages build its buffer tree. The insertion budget runs from the south-edge pin to sinks up to
about 270 um away, and the tree's root, trunk and the OCCs' PLL gates use SLVT
cells. The clock check (``make clock-check`` with sign-off's parasitics) measures
insertion and skew at each corner in func and capture. Setup, hold, port skew,
slew and capacitance pass sign-off in all three modes at SS, TT and FF on the
routed layout of run fourth-signoff, with the worst setup slack +77.7 ps (func
and capture at SS) and the worst hold slack +12.6 ps (every mode at FF).

The ingress FIFO has to cover the round trip of its pointers. A write pointer
reaches the core in two to three core cycles (1.8 to 2.7 ns), the pop adds one
(0.9 ns), and the read pointer returns in two to three ch_clk cycles (2.5 to
3.75 ns). That is 5.2 to 7.3 ns, or four to six ch_clk cycles. in_ready is
registered, so it counts the storage as the stale read pointer shows it, the
beat in the input register and the one that may be taken in the current cycle,
and stays high while these add up to 7 or fewer. At full rate the storage seen
holds 5 or 6 beats, so a core-side stall of more than about 1.5 core cycles
drops in_ready for a cycle or two. That margin is small, and the workload run
is what shows that the short waits behind column reads do not eat it.

Other targets of the specification: setup at SS, 0.63 V, 100 C with 5% OCV in
all three modes, hold at SS and FF, SLVT at most 25% of cells (1.2% on the
routed layout of run fourth-signoff), and 52% starting utilization.

Area and power budget
---------------------

Release 1.2 keeps the function of 1.1 and gives back what the 1.0 closure
spent. Its budget starts from the breakdown of the 1.1 layout (run
r12-measure, runs/breakdown-1.1.rst) and sets the goals of its sign-off
configuration: power at most 60.6 mW at TT on the workload (5% below 1.1),
cell area at most 6,823.4 um2 with the spare cells counted (1.1's area, taps
left out as sign-off counts them), setup slack at least 50 ps and hold slack at
least 10 ps at sign-off, and at most 1,000 hold cells (``make r12-hold-check``).

Of 1.1's 63.8 mW, 41.3 mW is the SRAMs', 16.5 of it the fixed figure that the
limits give them, and the rest mostly their clock pins, which run whenever the
lanes are busy. Leakage of the standard cells is 0.02 mW at TT, so Vt choice
saves nothing here. What the layout can recover is the clock-pin power of
registers that hold their value (12.6 mW of internal power in the flops) and
the switching of the clock leaves (3.7 mW). Clock gates from synthesis take
both, on every enable of 16 bits or more outside the lanes.

.. list-table::
   :header-rows: 1

   * - Budget
     - 1.1 (run eco1)
     - 1.2 goal
     - 1.2 (run r12-signoff)
   * - Power at TT on the workload
     - 63.8 mW
     - at most 60.6 mW
     - 57.8 mW
   * - of it clock network, registers, combinational
     - 5.50, 13.14, 3.90 mW
     -
     - 5.13, 8.30, 3.14 mW
   * - of it SRAMs (fixed share 16.5 mW)
     - 41.26 mW
     -
     - 41.27 mW
   * - Cell area, taps left out
     - 6,823.4 um2
     - at most 6,823.4 um2
     - 6,160.8 um2
   * - of it logic, registers, clock cells
     - 2,735.0, 3,559.6, 80.6 um2
     -
     - 2,065.2, 3,546.1, 230.2 um2
   * - of it hold cells, repair buffers, spares
     - 200.8, 247.4, 0 um2
     -
     - 76.8, 195.6, 46.9 um2
   * - Hold cells
     - 2,418
     - at most 1,000
     - 988
   * - Setup and hold slack at sign-off
     - +59.5 and +12.6 ps
     - at least +50 and +10 ps
     - +102.9 and +12.3 ps

The groups are those of scripts/breakdown.py, whose clock network holds every
cell between a clock port and a register or SRAM clock pin, the inferred gates
too. The registers' internal power fell from 12.55 to 7.87 mW, and the mapper
halves from 2.47 to 0.85 mW each, since 1,536 of their register bits each
now sit behind gates. The slot tracker (3.58 mW) got no gate and is the
largest register group left. Its column counts are 512 words of 4 bits, each
with its own decoded enable, below the 16-bit minimum, and its other enabled
registers clear on the core reset through the synchronizer's test bypass,
which synthesis never offers for gating. The minimum applies to the whole
design. At 4 bits synthesis gated the column counts but made 1,409 gates in
all, and the layout then needed 1,406 hold cells, so the tracker stays ungated
(run r12-second). The clock network gained the gates (2.27 mW of internal power)
and lost more in leaf switching. Logic shrank by 670 um2, since each gate
takes the place of its registers' enable multiplexers, and the gates and
their leaves add 150 um2 of clock cells. The first 1.2 layout had 1,542 hold
cells (run r12-first-signoff). With 1.2's own constraints and each mode's
port references taken from that mode alone (section Test and run
r12-second), 988 remain: 460 at SRAM inputs, 292 in the in\_ ports' chains,
117 on shift hops, 70 in the apb\_ ports' chains and 49 elsewhere. What was
tried against each is in runs/r12-trials.rst and runs/r12-second.rst.

Release 1.3, a metal-only fix
-----------------------------

Release 1.3 changes one rule: a drop in the core cycle of an ERROR.drop clear
loads ERROR_TAG with its own tag (*Summer-LLR interface*, section Where
requests meet). Firmware reads ERROR_TAG before it clears the bit, so the tag
that 1.2 kept in that cycle named a drop already handled. The RTL change is
one term of the tag's load condition, ``drop && (!error[0] || error_clear[0])``
(eco/rtl13.patch).

The 1.2 masks are taken as released, so the fix is made in metal only, on the
routed 1.2 database. In the 1.2 netlist the tag's twenty bits each take an
OAI22 of a load net and a hold net, which come from one AO21 (``(drop &
!error) | reset``) and one OR3 (``reset | !drop | error``). The clear already
exists as two nets in error[0]'s next-state logic: the active-low decode of a
write to ERROR and the inverted write data bit 0. One OAI21 of those two and
error[0] gives ``!error | clear`` for the AO21, and an inverter gives its
complement for the OR3. Both gates come from the nearest spare cluster
(cluster 15, at the register block's centre, 3.2 um from the gates it
serves), so the fix adds no
cell, moves none and leaves the fill as it is. Seven nets change pins and are
routed again: the two new ones, the two clear nets and the two error[0] nets
that gain or lose a load, and the cluster's tie net. The new path runs from
the address registers through the decode into the tag registers inside one
core_clk cycle with over 250 ps to spare, so no repair is needed.

Release 1.3 keeps the goals of 1.2 (power at most 60.6 mW, cell area at most
6,823.4 um2, setup slack at least 50 ps and hold slack at least 10 ps) and its
limit of 1,000 hold cells. Its sign-off configuration holds the 1.2 layout
with [frozen] (ports, placement, base layers, clock trees, pins, pin order and
outline), allows no added, removed, moved or resized cell, and allows exactly
the seven rerouted nets.

Release 1.4, the 1.25 GHz grade
-------------------------------

The controller's faster part runs core_clk at 1.25 GHz (800 ps). Release 1.4
is that grade: exactly the 1.3 function, with the ports, pins, pin order and L
outline of 1.0 to 1.3, so that the top level can place either grade. ch_clk,
pclk and scan_clk keep their periods, the port budgets and the clock-tree
targets keep their absolute values, and the bench's throughput targets stay
in core cycles. The limits are those of the grade (1.25 GHz limits), and the
sign-off configuration is summer_llr_1250. The 1.125 GHz releases stay as
released and keep rebuilding byte for byte.

The layout is made afresh by the 1.2 variant of the flow with the grade's
constraints (``r14/sdc``, 1.2's files with core_clk at 800 ps, its setup
uncertainty at 24 ps and each bound of one core period at 800 ps) and its own
settings (``flow/r14/settings.tcl``, which takes those of 1.2 and changes the
hold repair, section Hold cells below). The make rules of 1.2 run for it by
variables (``r14/r14.mk``).

The 800 ps budget
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 42 14 24

   * - Budget
     - Derivation at 800 ps
     - Figure
     - 1.125 GHz figure
   * - Bank loop
     - 800 - 24 - 1.1 x 218 - 1.1 x 50: the SRAM's clock to output and its
       write setup, each 10% up for the typical-only view, leave the rest for
       the read data through the increment and back to the write data,
       wires included
     - 481 ps (estimate)
     - 565 ps
   * - LLR select and outputs, llr_ready
     - 800 - 355 - 24 from the output register's clock, or to its load
       enable; the select from the table copies into the output registers is
       a register-to-register path of 800 - 24 less the flops' own 90 ps
     - 421 ps at the port; about 690 ps inside
     - 507 ps
   * - Crossbar round the corner
     - The scheduler's issue registers to each lane's gate and write
       registers, across the inner corner to the far leg (about 250 um):
       800 - 24 less the flops' 90 ps, with wire at 1 ps per 5 um or so
     - about 690 ps, of which up to 50 ps wire
     - about 770 ps
   * - OCC
     - The PLL pulse gate's enable from its pulse register and the pulse
       counters run on the PLL clock itself: one PLL period less uncertainty;
       the scan-side control bits are bounded to one core period
     - 776 ps; bounds of 800 ps
     - 862 ps; 888.9 ps
   * - Insertion, func and capture
     - 60 OCC + 150 trunk + 100 leaves and lane gates + 40 spare, as before:
       the decoder's tree sets it, not the period
     - 350 ps
     - 350 ps
   * - Skew within core_clk and ch_clk
     - as before
     - 80 ps
     - 80 ps
   * - Port register clock arrival
     - 5% of the period from the mean arrival
     - 40 ps at core_clk, 62 ps at ch_clk
     - 44 and 62 ps
   * - Ingress FIFO
     - Write pointer into the core in two to three core cycles (1.6 to 2.4
       ns), the pop one more (0.8 ns), the read pointer back in two to three
       ch_clk cycles (2.5 to 3.75 ns): 4.9 to 6.95 ns, four to six ch_clk
       cycles
     - 8 entries, as before
     - 5.2 to 7.3 ns

The bank loop loses 84 ps and is the one class that has to be laid out for:
the read data leave the SRAM at its left edge on M4, pass the increment in the
lane's column beside it and return to the same edge. A faster ingress is not
part of the grade: beats still come at one per ch_clk cycle, so at 1.25 GHz
the core has 1.56 core cycles for each beat where it had 1.41, and the
throughput targets, in core cycles, are met with more room.

What the first layout showed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r14-measure put the 1.3 RTL through the 1.2 flow with only the
constraints changed. Setup met in every class after placement (+78.7 ps
with ideal clocks) and after the tree (+29.1 ps, the lanes' registers into
their bank SRAMs). At global route the bank loop failed by up to 52.5 ps on
18 endpoints, and the repair there mended it; the routed layout met setup
with +74.2 ps by the flow's estimate. No class needed an RTL or floorplan
change, so none was made and the review table gains no row for 1.4. The one
target missed was the hold-cell count: 1,086 against 1,000. On the layout
with the changes below, sign-off's slack check passed with setup +83.5 ps at
SS (llr_ready into the mapper's skid registers, inside the 421 ps that the
llr\_ budget leaves) and hold +11.6 ps at FF (run r14-record). The same
run put power at 63.0 mW on the workload at TT, under the grade's 64.2 mW,
and cell area at 6,171 um2 (runs/breakdown-1.4.rst). Against 1.2, the clock
network takes 0.93 mW more and the registers 0.55 mW more, both with the
clock, and the SRAMs 3.71 mW more: 1.90 mW from their full-rate figures
scaled to 1.25 GHz and 1.64 mW of internal power at the faster clock.

Hold cells
~~~~~~~~~~

Three changes of the hold repair, each from what the first layout showed
(runs/r14-measure.rst and runs/r14-trials.rst):

- The repair on global routes runs at a hold margin just under 0
  (-0.1 ps), so that it mends real misses only; at 0 it also padded 219
  endpoints that met hold narrowly with 170 cells. The routed stage repairs to
  the full 10 ps on extracted wires, as in 1.2.
- Hold repair takes HB2 to HB4 and not HB1. In the first layout 650 of the
  hold cells were HB1 (12 ps at FF), and 59 endpoints took two of them.
- The in\_ and apb\_ input ports' buffers are HB4 delay cells where they drive
  at most two pins and the port keeps 150 ps of setup slack at SS. Each such
  port needed one or two hold cells behind its buffer; the buffer now gives
  that delay itself, and the port-net chain adds only what is left.

Static drop (release 1.4.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is 1.2's, and the first 1.4 layout dropped 1.56% on VSS, over the
1.5% that the block keeps for itself (run r14-record). The drop was local:
2 to 4 mV over most of the die, and 10.9 mV at lane 6's clock gate and bank
clock buffer. The pair stood at the west end of a row beside lane 4's bank,
and the nearest VSS strap on M5 lay over that bank's halo, outside the row,
so the buffer's current ran 4.7 um along the M1 and M2 rails (about 70 and
46 ohm/um) to the next strap. Release 1.4.1 therefore moves each bank clock
buffer whose row has no VSS strap inside it on one side onto the nearest
strap inside the row, after the 1.2 rule puts it beside its gate. That
moves two of the eight buffers, costs 40 hold cells (885) and brings VSS to
1.15% (runs/r14-ir-trials.rst, runs/release-1.4.1.rst). Moving every buffer
onto a strap would cost 110 hold cells, since it pulls buffers away from
their gates.

Release 1.5, the wide-bank derivative
-------------------------------------

A second controller uses a memory library whose accumulator macro is 256
words of 256 bits, and release 1.5 is the block for it. It keeps exactly the
1.3 function, the 1.125 GHz part's clocks, modes, port budgets and throughput,
and the ports, pins, pin order and 221.4 um L outline of 1.0, so that a top
level takes it in the same place. The accumulator is held in four 256x256
banks, so with the table memory the block has five SRAMs in place of nine.
Nothing changes at the ports or in the registers. Its limits are the derivative's locked sign-off limits, which are those of
the 1.125 GHz part but for the macros' power (4.0 mW for each wide bank and
0.5 mW for the table memory at full rate), and the sign-off configuration is summer_llr_wide. Nothing of 1.5 has
been built yet. Every 1.5 figure below is derived from the kit's views, the
1.3 RTL and the 1.2 breakdown (run r12-signoff), and is an estimate until the
first layout.

In the kit the macro is fakeram7_256x256, 33.25 by 84 um. In R0 its 523 signal
pins (256 rd_out, 256 wd_in, 8 address, we_in, ce_in and clk) lie on M4 along
the west edge at a 0.144 um pitch, with rd_out in the lowest 36.7 um, wd_in
from 39.7 to 76.5 um, the address at 80 um and the other three at the top. It
obstructs M1 to M4 over its whole area, its supply pins are M4 bars
across its width, and it has no write mask. Its Liberty view gives the same
figures as the 256x128 bank's: 218 ps from clock to output, 50 ps of setup and
of hold, 25 fF on the clock pin and 5 fF on the others, 1.345 pJ a clock edge
and 128.9 uW of leakage. Both views are abstract and typical-only. The kit's
simulation model ORs each write into the old word, like its other models, so
simulation uses our own overwrite model of this macro too.

Storage
~~~~~~~

A 256-bit word holds 64 cells, so a beat's 128 cells fill two words and a slot
fills 256 words. Four slots of 256 words fill exactly four banks of 256 words.
Group and address follow from the beat column c as in 1.0, with group c[0] and
address ``{s, c[6:1]}``. Each group has one bank in each leg. Bank b is
``{c[0], h}``, where h is 0 in the west leg and 1 in the south leg, so banks 0
and 2 are west and banks 1 and 3 south.

Cell i of a beat (0 to 127) goes to leg ``h = i[5]`` and to position
``k = {i[6], i[4:0]}`` of that leg's word, in bits ``[4k+3:4k]``. The output
order forces the leg. Cell i leaves on beat 2c + i[6] in lane i[5:0], so bit 5
of the cell index is what separates lanes 0 to 31 (west half) from lanes 32 to
63 (south half), and each mapper half then reads only the banks of its own leg.
Position k puts the cells of the first output beat in bits [127:0] and those of
the second in bits [255:128], so a half maps the low half of its word first and
shifts the word by 128 bits for the second beat, as it does in 1.0. A wide bank
thus holds what the two banks of a 1.0 pair held, each 1.0 word in the same
bits of one half: bank 0 keeps 1.0's banks 0 and 2, bank 1 keeps 1 and 3, bank
2 keeps 4 and 6, and bank 3 keeps 5 and 7. A word still holds the cells of one
column of one slot and nothing else.

The beat of slot 2, rank 1, byte column 0x230 (section Accumulator banks) has
beat column c = 35. Since c[0] = 1 it goes to group 1, which is bank 2 (west)
and bank 3 (south), both at address ``{2'b10, 6'b010001}`` = 0x91. It carries
cells 4,480 to 4,607 of the codeword.

.. list-table::
   :header-rows: 1

   * - Sense bits
     - Cells
     - Bank
     - Bits
     - Output
   * - in_data[31:0]
     - 4,480 to 4,511
     - 2
     - [127:0]
     - beat 70, lanes 0 to 31
   * - in_data[63:32]
     - 4,512 to 4,543
     - 3
     - [127:0]
     - beat 70, lanes 32 to 63
   * - in_data[95:64]
     - 4,544 to 4,575
     - 2
     - [255:128]
     - beat 71, lanes 0 to 31
   * - in_data[127:96]
     - 4,576 to 4,607
     - 3
     - [255:128]
     - beat 71, lanes 32 to 63

Sense bit in_data[37] is cell 4,517 (i = 37, binary 0100101). It sits in bank 3
at k = 5, bits [23:20] of address 0x91, and its LLR leaves on beat 70, lane 37.
Sense bit in_data[101] (binary 1100101) is cell 4,581, in bank 3 at k = 37,
bits [151:148], and leaves on beat 71, lane 37. The first beat of column 35 to
arrive writes the 128 counts of both words without reading, and later ranks add
to them. At LANES = 32 a half maps bits [63:0], [127:64], [191:128] and
[255:192] in turn, which are its cells of beats 4c to 4c + 3 in the order of
the interface specification.

Schedule
~~~~~~~~

The bank scheduler is unchanged. Every operation still reserves a whole group
of 512 bits, now two banks, and a beat takes one word in each, so each wide
bank sees exactly the operation stream that each 1.0 bank of its group saw. A
group is still busy 384 of 540 cycles at full rate with three reads a codeword
(section Bank scheduler). Conflict-free beats alternate between groups and
issue one a cycle (1,000 core cycles per 1,000 beats, limit 1,200), and
column reads alternate between groups every other cycle with two beats each,
which is 64 LLRs a cycle and a codeword in 256 cycles.

Two things change. A leg's share of a beat, which 1.0 split over the two banks
of a pair, lands in one bank, so the two banks that face each other across a
channel are of different groups and serve alternate columns. A column read gets
each half's 64 cells from one bank instead of two. Neither puts two accesses on
one bank in a cycle. A read-modify-write issued in cycle t reads at t+2, writes
at t+3 and holds its group at t+1, so the group's next access comes at t+4. A
first read or a column read issued at t takes its banks at t+2 only, so the
next access comes at t+3, and a beat and a column read never issue to one group
in one cycle. This is the argument of 1.0 with two banks a group in place of
four.

The table runs the column reads C0 and C1 of a complete slot against
read-modify-write beats at one a cycle, B1 (issued in cycle 0) and the other
odd beats in group 0, even beats in group 1. A bank entry is the access whose
address both banks of the group take at the end of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 24

   * - Cycle
     - Issued
     - Banks 0 and 1 (group 0)
     - Banks 2 and 3 (group 1)
   * - 1
     - B2. C0 refused, group 0 held by B1
     -
     -
   * - 2
     - B3. C0 refused, B3 takes group 0
     - read B1
     -
   * - 3
     - B4. C0 refused, group 0 held by B3, priority from the next cycle
     - write B1
     - read B2
   * - 4
     - C0. B5 waits behind the priority, B6 behind B4's hold
     - read B3
     - write B2
   * - 5
     - B5
     - write B3
     - read B4
   * - 6
     - B6. C1 refused, B6 takes group 1
     - read C0
     - write B4
   * - 7
     - B7. C1 refused, group 1 held by B6
     - read B5, the halves take C0
     -
   * - 8
     - B8. C1 refused, B8 takes group 1
     - write B5
     - read B6
   * - 9
     - B9. C1 refused, group 1 held by B8, priority on
     - read B7
     - write B6
   * - 10
     - C1. B10 waits behind the priority, B11 behind B9's hold
     - write B7
     - read B8
   * - 11
     - B10
     - read B9
     - write B8
   * - 12
     - B11
     - write B9
     - read C1

C0 is granted in the fourth cycle of its request and C1 in the fifth, the
bounds of section Bank scheduler. In cycle 7 the halves take C0's words from
the macros' output registers on the edge at which B5's read replaces them, so
C0 arrives whole. If every column read waited as long as C1 does here, columns
would be six cycles apart and a codeword would take 768 cycles, within the
interface's bound of 1,024. They do not wait that long on average: updates run
one a cycle only while the FIFO drains a backlog, about 28 cycles at the
ingress rate of 0.711 beats a cycle, and the mapper then gets a group every
other cycle. The 1.3 workload run, which is the same stream per group, keeps
up with full-rate ingress at three reads a codeword (ingress_stall_cycles 0,
ingress_permille 1,000), and the 1.5 workload run must show the same.

One order of beats costs more, in 1.0 as in 1.5. Two dies streaming two slots
in column step (A35, B35, A36, B36) put two beats on one group in turn, which
takes 1.5 core cycles a beat (three dies, 1.67) against 1.406 at full ingress,
so the FIFO fills in about 180 core cycles and in_ready falls. The interface
leaves stalls from bank conflicts out of its promise of a beat each ch_clk
cycle, and the wide banks neither add nor remove the case.

A first read holds no group. Had B3 been one, it would have written in cycle 4,
and C0 would have been granted in cycle 3. No first read reaches a slot that is
being mapped out, since the check drops beats to a complete or mapping slot
(cause 2). The slot returns to idle on the second edge after the grant of its
last column read, one edge before the banks read that column, and a first read
of the re-armed slot is checked no earlier than two edges after the last
grant and writes no earlier than the fourth, after the banks have read the
last column. The counts cannot pass 15 for any traffic at the ports (at most
15 reads, and a full column drops the next beat with cause 5), so the
saturation at 15 remains the guard that the interface specification gives.
Because no port traffic reaches it, a lane test of its own presents a count of
15 with every sense bit set and expects 15 back. The goals of 1.5 can therefore all be
met as written. The wide banks bring no conflict that 1.0 did not have, and
neither the function nor the ports need to change.

Units at their size
~~~~~~~~~~~~~~~~~~~

The 1.5 RTL is the 1.3 RTL with a patch for the bank shape, applied to a copy
like the 1.1 and 1.3 patches, with the second controller's memory library,
which the wide-bank limits name, as its reason. The aligner, scheduler, slot
tracker, mapper control, output paths, table memory, APB, OCCs and resets are
unchanged. Because the patch changes the banks, this section goes through the
design review like the plan before the patch is written.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Unit
     - 1.3
     - 1.5
   * - bank_lane
     - Eight lanes, GROUP = b/4, sense bits ``in_data[32(b%4) +: 32]``.
       Command and write registers (four flags, two 8-bit addresses, two
       copies of 32 sense bits), 32 saturating 4-bit increments, 128-bit write
       select, sram_256x128, lane clock gate. 84 registers a lane, 672 in all
     - Four lanes, GROUP = b/2, sense bits ``{in_data[64+32h +: 32],
       in_data[32h +: 32]}`` with h = b%2. Command and write registers (four
       flags, two 8-bit addresses, two copies of 64 sense bits), 64 saturating
       4-bit increments, 256-bit write select, sram_256x256, lane clock gate.
       148 registers a lane, 592 in all
   * - sram_256x256
     -
     - Wrapper of fakeram7_256x256 with the ports of sram_256x128 at 256 bits
   * - mapper_half (x2)
     - Gathers the two 128-bit words of its leg from two banks, LANES/2 lanes
     - Gathers one 256-bit word from bank h or 2 + h. Shift, table copies,
       selects and output path unchanged, LANES/2 = 32 lanes

The accumulation loop stays one cycle, from the macro's output register through
the lane's 64 increments to the same bank's write data. Its budget is that of
1.0, 888.9 - 26.7 - 1.1 x 218 - 1.1 x 50, about 565 ps for the increments and
wires (estimate), since the wide view's figures equal the narrow one's.
rd_out[i] and wd_in[i] are 39.7 um apart (39.2 um on the narrow macro). The
write select's control drives 256 loads instead of 128, one buffer stage more.
The 1.0 loops kept at least 195 ps of slack at placement (run
first-placement).

The 1.3 bench runs on 1.5 with one change, in its bank probe (banks of a group
written together at ``{s, c[6:1]}`` within the update latency), which takes
four banks, two a group. No cycle of the pipeline or scheduler changes, so
every bench figure should equal that of 1.3. The SRAM wrapper test covers
sram_256x256 with our own model.

Floorplan
~~~~~~~~~

Each leg holds one pair: the group 0 bank in R180 (pins east), a 21.6 um pin
channel and the group 1 bank in MX (pins west). As in 1.0 both orientations put
the clock pin at the south end and the read data at the north end, and both pin
edges face the channel that holds the two lanes. The macro stage places them by
query from the L's corners with the 1.0 rules, which give these lower left
corners (the stage prints the ones it takes): bank 0 (gen_lane[0]) in R180 at
(3.24, 135.00) and bank 2 in MX at (58.10, 135.00) in the west leg, and bank 1
in R180 at (130.09, 3.24) and bank 3 in MX at (184.95, 3.24) in the south leg.
The table memory stays in MX at (83.16, 57.24).

A leg spans 2 x 33.25 + 21.6 = 88.1 um, against 90.7 um in 1.0. The west leg
ends at x = 91.35 um, 19.4 um from the notch edge (17 um in 1.0), and the south
leg starts 19.4 um east of the inner corner. The heights are those of 1.0, so
the band under the west leg and the 21 um strip over the south leg are
unchanged. Each macro keeps its 1.08 um halo. The channel keeps 19.44 um of
rows between halos, the legs' halos stay at least 28 um from the table
memory's, and no two halos meet. The macros take 11,874.2 um2 at their LEF size
(11,938.1 in 1.2), so utilization at the floorplan is about 51.9% in the
unchanged outline (52.2% in 1.0). The Liberty view gives the wide bank 41.1
um2 less than its LEF outline, which would read 51.4%. The floorplan check
counts the LEF outlines, as it does for 1.0. The power grid is unchanged, and the macro grid ties each wide
bank's M4 bars to the six or seven M5 strap pairs that cross it.

The channel width comes from the pins. A wide macro has 523 signal pins on its
84 um edge, 6.9 per um in the data fields, where the 256x128 had 267 at half
that density. M4 has 20.8 tracks per um, so in the data fields every third
track ends on a pin, and of the 1,750 tracks along the edge 1,227 stay free for
the lanes' own wiring. The facing pins of the two banks lie on the same tracks,
because both orientations mirror the macro in y, and each pin leaves on its own
track towards the middle of the channel. The macros end M1 to M4 at their
edges, so a net leaves the channel by its ends, or sideways over a bank on M6,
since M5 and M7 run north to south. The
busiest cut across the channel lies between the read and write fields, where
every bit's loop of both banks crosses once.

That cut carries 512 loop nets, 640 if the sense bits cross it too. The
vertical layers give 27.8 tracks per um on M3, 20.8 on M5 and 15.6 on M7, so a
21.6 um channel has 600, 450 and 337 tracks, or about 1,300 with the straps on
M5 and M7 taken out, and the cut is at most 49% full. The 10.8 um channel of
1.0 carried 256 loop nets, 320 with the sense bits, against about 650 tracks,
the same share, and its channels routed with no marker (run first-route). Twice
the 1.0 width therefore keeps the 1.0 load per track, and the rows hold the two
lanes at about the 1.0 density.

The crossbar that turns the corner keeps its 1.0 content, 85 nets a leg: the
update half-beat (64 sense bits, the 8-bit address, group, first and valid)
and the mapper command (valid, group and 8-bit address). The south leg's 85
nets enter its channel at the north end beside the 256 gather nets, 341 of
about 700 vertical tracks (49%), or over bank 1 on M6 across its write field
(573 tracks). In 1.0 these reached
two channels about 27 um apart, and now they reach one, which lies about 22 um
nearer the corner quarter than 1.0's outer channel. The path from the issue
registers keeps the 1.0 budget of about 770 ps with up to 50 ps of wire.

Each mapper half gathers 256 bits a column read. The two banks it chooses
between face each other across its channel with rd_out[i] of both at one
height, so the group select of each bit can sit between its two pins and 256
nets leave the channel for each half, where 512 came to a 1.0 half from two
channels. The west half takes its nets east over bank 2 on M6 across the
36.7 um read field (573 tracks, about 490 clear of the straps, 52% used) into
the column by the notch where its output registers stand. The south half takes
them out of the channel's north end into the strip under the notch on M5 and M7
(about 700 tracks, 36% used).

The spare clusters keep out of the lane channels. A keep-out round each pair
with its channel (halo plus 2 um) leaves exactly the 15 grid points of 1.2,
and with the 13 clusters at the control logic that gives 1.2's 28 clusters and
364 cells. Kept out macro by macro, the 7 by 7 grid would put six more clusters
into the channels, on the tracks of the loops. The floorplan check takes four
banks, the even ones in the northwest quarter.

Clock
~~~~~

The clocks, modes, OCCs and tree rules are those of 1.2, and core_clk has five
SRAM clock sinks instead of nine. Each bank's clock buffer (SLVT BUFx24) hangs
on its lane gate's output beside the gate, and the table memory keeps the 1.0
rule. The two clock pins of a channel sit within 0.3 um of the macros' south
edges, 21.6 um apart, so both lane gates and their buffers stand at the
channel's south end. A lane gate now clocks 148 registers and its bank where
1.2's clocked 84, so the four lane gates take ICGx2 in SLVT in place of ICGx1
to drive the larger leaf level at 1.2's slew. The farthest lane registers stand
about 22 um nearer the core_clk pin than in 1.0. The targets stand: insertion
within 350 ps in func and capture and skew within 80 ps, measured by the clock
check on the final layout. The 1.2 layout reached 310.0 ps late-derated and
41.0 ps (run r12-signoff), and the 40 ps spare covers one more leaf level
(about 20 ps at SS) should the tree builder add one below a lane gate.

Budgets
~~~~~~~

The timing budgets of section Budgets hold unchanged, since the clocks, the
SRAM view's figures, the pipeline and the ports are those of 1.3. The layout is
made by the 1.2 variant of the flow with 1.2's constraints, whose 10% derate of
the typical-only views now names fakeram7_256x256, and with the three
hold-repair changes of 1.4 (section Hold cells), which took the 1.4 count from
1,086 to 845. The goals are those of 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Budget
     - 1.2 (run r12-signoff)
     - 1.5 estimate
     - 1.5 goal
   * - Power at TT on the workload
     - 57.8 mW
     - about 47 mW
     - at most 57.8 mW
   * - of it clock network, registers, combinational
     - 5.13, 8.30, 3.14 mW
     - about 5.0, 8.2, 3.1 mW
     -
   * - of it SRAM internal, switching, leakage, fixed
     - 22.62, 0.99, 1.16, 16.50 mW
     - about 12.8, 1.0, 0.64, 16.50 mW
     -
   * - Cell area, taps left out, spares counted
     - 6,160.8 um2
     - about 6,120 um2
     - at most 6,823.4 um2
   * - of it logic, registers, clock cells
     - 2,065.2, 3,546.1, 230.2 um2
     - about 2,057, 3,516.9, 227.5 um2
     -
   * - of it hold cells, repair buffers, spares
     - 76.8, 195.6, 46.9 um2
     - about 76, 196, 46.9 um2
     -
   * - Hold cells
     - 988
     - about 970 with 1.2's repair, fewer with 1.4's
     - at most 1,000
   * - Setup and hold slack at sign-off
     - +102.9 and +12.3 ps
     -
     - at least +50 and +10 ps (hold at FF)
   * - Spare cells
     - 364 in 28 clusters
     - 364 in 28 clusters
     - as in 1.2

The registers lose 80 flops (29.2 um2 at the SDFH area) and about 0.13 mW,
80/672 of the lane registers' 1.13 mW. Half the lanes' address and control
logic goes (about 8 um2), and so do four lane gates and four BUFx24 with their
wires. The SRAM inputs, where nearly half the hold cells stand (460 of 988 in 1.2), fall
from 1,178 to 1,138 pins, since the 1,088 data pins stay.

The SRAM figures rest on the kit's views. The table memory runs on the ungated
core clock, which is 3.0 mW of clock-pin power, and each 1.2 bank took about
2.45 mW, the clock-pin energy of a lane gate open in about four cycles of five.
A wide bank is clocked in the same cycles and its view charges the same energy
an edge, so the four banks take about 9.8 mW where the eight took 19.6 mW. That
10 mW comes from the view, not from the macro. If a real 256x256 macro took
twice the clock energy and leakage of the 256x128, as the limits' fixed 4.0 mW
assumes for its accesses, the SRAMs would take 1.2's 41.3 mW and the block
about 57.6 mW, 0.2 mW inside the goal. The goal holds either way, and the plan
does not spend the saving.

Static IR drop stays within the block's 1.5% share. The fixed power per um2
over a wide bank equals that over a narrow one (4.0 mW on 2,793 um2, 2.0 mW on
1,404 um2), the bumps and grid are unchanged, and the total is at most 1.2's,
which read 1.34% on VDD and 1.38% on VSS (run r12-signoff). The flow's drop
estimate takes 4.0 mW for each wide bank.

Sizing with LANES
-----------------

LANES is the main sizing parameter. We plan 64 and accept 32 to 64, which in
practice means 32 or 64, because a half maps its 32-cell word in one beat or in
two. The mapper halves, their output paths, the table copies and the LLR pins
scale with it, and so does throughput. At LANES = 32 each half sends 16 cells
of its word a beat, lower half first, so a column read gives four beats and a
codeword takes 512 beats. The beat order is given in the interface
specification, section LLR output. The credit loop stays at 9 cycles, and the
mapper needs room for four beats a grant, so the mapper holds 12 credits and
each output FIFO 10 entries of half the width. At three reads a codeword,
LANES = 32 needs 512 cycles a codeword without contention and about 650 under
full-rate updates, more than the 540 in which the next codeword arrives, so it
sustains about 85% of full-rate ingress. The sustained figures of section
Throughput are those of LANES = 64. The bench builds LANES = 64 only, so it
measures neither LANES = 32 figure.

RTL freeze
----------

The RTL is frozen at commit 6eb1b34. Synthesis at the slow corner (``make
synth``) gives 35,759 cells and 17,254 um2, of which 11,938 um2 are the nine
SRAMs and 2,836 um2 the 9,724 registers. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
Changes since then are patches in eco/ on a copy of the frozen RTL. The 1.1
patch clears DROP_COUNT by a write, and the 1.3 patch loads ERROR_TAG from a
drop that meets an ERROR.drop clear. The reason for the 1.3 patch is the
failing test +test=error_tag_clear, which the 1.2 RTL fails (make
r13-bench-fails-on-12).
