Summer-LLR interface
====================

This is what is seen at the ports and in the registers of summer_llr. A
testbench written from this page alone must be able to predict every output
beat, every register value and every dropped beat. The architecture behind it
is in the plan.

Parameters
----------

=============  =======  ==============================================
Parameter      Default  Meaning
=============  =======  ==============================================
LANES          64       LLR lanes on the output bus (32 or 64)
SCAN_CHAINS    16       Scan chains, and the width of scan_in and scan_out
=============  =======  ==============================================

Ports
-----

All data ports are registered next to their pins. Inputs are sampled on the
rising edge of their clock and outputs change only after a rising edge, apart
from the three transfer outputs that a reset forces low (see Resets). The
figures and bounds of this page hold at the rated clock frequencies, where the
800 MHz ingress, not the scheduler, sets the rate.

=====================  ====  ===========  ========  ================================================
Port                   Dir   Width        Clock     Function
=====================  ====  ===========  ========  ================================================
core_clk               in    1                      Core clock, 1.125 GHz, from the controller PLL
ch_clk                 in    1                      Backend clock, 800 MHz, asynchronous to core_clk
pclk                   in    1                      APB clock, 250 MHz, asynchronous to both
scan_clk               in    1                      Test clock, 100 MHz
core_rst_n             in    1            async     Core domain reset, active low
ch_rst_n               in    1            async     Backend domain reset, active low
pclk_rst_n             in    1            async     APB domain reset, active low
test_mode              in    1            static    1 in scan shift and capture, 0 in mission mode
scan_en                in    1            scan_clk  Scan shift enable
scan_in                in    SCAN_CHAINS  scan_clk  Scan chain inputs
scan_out               out   SCAN_CHAINS  scan_clk  Scan chain outputs
in_valid               in    1            ch_clk    Ingress beat valid
in_ready               out   1            ch_clk    Ingress beat accepted when high with in_valid
in_data                in    128          ch_clk    Sense bits, bit i is cell i of the beat (1 = sensed 1)
in_slot                in    2            ch_clk    Codeword slot
in_rank                in    4            ch_clk    Read rank, 0 to 14
in_column              in    11           ch_clk    Byte column of the beat within the codeword
llr_valid              out   1            core_clk  LLR beat valid
llr_ready              in    1            core_clk  LLR beat taken when high with llr_valid
llr_data               out   4*LANES      core_clk  LLRs, lane l in bits [4l+3:4l]
llr_slot               out   2            core_clk  Slot of the beat
llr_last               out   1            core_clk  Last beat of the codeword
apb_psel               in    1            pclk      APB select
apb_penable            in    1            pclk      APB enable
apb_pwrite             in    1            pclk      APB write
apb_paddr              in    12           pclk      APB byte address
apb_pwdata             in    32           pclk      APB write data
apb_prdata             out   32           pclk      APB read data
apb_pready             out   1            pclk      APB ready
apb_pslverr            out   1            pclk      APB error, valid with apb_pready
apb_irq                out   1            pclk      Interrupt, active high level
=====================  ====  ===========  ========  ================================================

Ingress
-------

A beat is transferred on a rising ch_clk edge where in_valid and in_ready are
both high. in_valid may rise without waiting for in_ready, and in_ready may
fall in any cycle. Nothing else is assumed of the backend: beats of different
slots and ranks may be interleaved in any order.

A beat carries 128 cells. Its byte column must be a multiple of 16, and the
beat column is ``c = in_column[10:4]`` (0 to 127). Cell i of the beat is cell
``128*c + i`` of the codeword. The block holds four codeword slots of 16,384
cells, and each cell keeps a count of the beats that sensed it as 1,
saturating at 15.

Each accepted beat is checked once, in the core domain, in the order in which
it was accepted. A beat is dropped if any of the following holds. The first
that holds, in this order, is its cause code.

====  ==========================================================================
Code  Cause
====  ==========================================================================
1     in_column[3:0] is not 0
2     The slot is not filling (idle, complete or mapping)
3     in_rank is 15, or in_rank is at or above the slot's read count
4     The slot's rank in_rank already has 128 accepted beats
5     The slot's column c already holds the slot's read count
====  ==========================================================================

A dropped beat changes no count, sets ERROR.drop, increments DROP_COUNT and,
if ERROR.drop was clear or is being cleared in the same core cycle (release
1.3), loads ERROR_TAG. Any other beat is added into its
column: each cell's count rises by the beat's sense bit. The order in which
beats reach a column does not change the result, so ranks may arrive out of
order, interleaved with other slots, and back to back on one column.

A slot stays filling until the last write into its cells has been done. While
no other beat or column read holds or waits for a bank group, that is within
one ch_clk cycle and 12 core_clk cycles after its last beat was accepted. A
further beat of the slot in that time is dropped with cause 3 or 4, since every
rank below the read count then has 128 accepted beats, and after completion
with cause 2.

In sustained operation the block takes one beat every ch_clk cycle with
in_ready high, as long as the scheduler is not stalled by bank conflicts. The
8-entry ingress FIFO absorbs the synchronizer round trip.

Slots
-----

==========  ====  ======================================================
State       Code  Meaning
==========  ====  ======================================================
idle        0     Holds nothing. Beats to it are dropped (cause 2)
filling     1     Armed, takes beats
complete    2     All 128 columns hold the read count, queued for the mapper
mapping     3     Being read out by the mapper
==========  ====  ======================================================

An arm (register ARM) takes an idle slot to filling, with a read count of 1 to
15 and a table index of 0 to 255. It clears the slot's 128 column counts and 15
rank beat counts. A slot becomes complete when every column count equals the
read count and the last write into its cells has been done. Complete slots are
mapped one at a time, in the order in which they completed. The mapper is free
five core_clk cycles after the grant of the previous slot's last column read
(seven at LANES = 32). With room in the output path, it asks for the first
column read of the next complete slot three core_clk cycles after the later of
that slot's completion and its own freeing, and while no beat holds or waits
for that bank group the read is granted in that cycle. When the mapper has read
the slot's last column, the slot returns to idle and its DONE bit is set,
even though some of its LLR beats may still be waiting in the output path. Both
happen in the core cycle after the mapper's last column read of the slot is
granted, at least five core cycles before the beat with llr_last is offered. A
slot may therefore be re-armed while its last beats are still leaving the
block.

An abort (register ABORT) takes a filling slot to idle at once. Beats of that
slot that were checked before the abort and are still in the pipeline are
discarded without an error record. Beats checked after it are dropped with
cause 2.

The block cannot tell an old beat from a new one: tags carry no codeword
identity. After an abort, or after a ch_clk or core reset, firmware must stop
all of the backend's traffic and wait until SLOT_STATE.ingress_empty reads 1
before arming the slot again, since the flag covers the beats of every slot.
Beats that arrive after the re-arm are counted as the new codeword's.
ingress_empty is 1 when no accepted beat waits in the FIFO or the check or is
still on its way to a bank, as the core sees it. A
beat accepted at the pins up to one ch_clk cycle and four core_clk cycles
before the flag is sampled can still be missing from it.

LLR output
----------

A beat is transferred on a rising core_clk edge where llr_valid and llr_ready
are both high. llr_valid never depends on llr_ready: a beat is offered whether
or not the decoder is ready, and a decoder that waits for llr_valid before
raising llr_ready is served. Once offered, a beat and llr_valid stay unchanged
until it is taken. No beat is lost or repeated.

With LANES = 64, a codeword leaves as 256 beats. Beat j carries cells 64j to
64j+63, lane l carries cell 64j+l, and ``llr_data[4l+3:4l] = T[n]``, where n is
the cell's count and ``T[n]`` is bits ``[4n+3:4n]`` of the slot's table. The
table is read once, when the mapper starts the slot. llr_slot gives the slot
on every beat, and llr_last is high on beat 255 only.

With LANES = 32 a codeword leaves as 512 beats, four for each beat column c.
Beat ``4c + 2h + q`` (h and q each 0 or 1) carries on lane l < 16 cell
``128c + 64h + 16q + l`` and on lane l >= 16 cell ``128c + 64h + 32 + 16q +
(l - 16)``. llr_last is high on beat 511.

After a core reset llr_data is unknown until the first beat is offered, and
llr_slot and llr_last are 0. llr_data carries meaning only while llr_valid is
high.

With the decoder always ready and no beat of another slot contending for the
bank groups, the beats of one codeword leave in 256 consecutive core_clk
cycles (512 at LANES = 32). Under any ingress traffic, at either LANES, they
leave within 1,024 core_clk cycles, because a waiting column read takes its
bank group after at most four cycles plus the second cycle of a
read-modify-write already issued. Codewords
leave in the order in which they completed, never interleaved.

APB
---

The APB slave follows AMBA APB (version 2.0 with pready and pslverr). Every
transfer has at least one wait state, because the ports are registered.
Registers of the APB domain answer in the second cycle of the access phase
(later just after a pclk reset, see Resets). Registers in the core domain are
reached through the bridge and answer within 24 pclk cycles, from the setup
cycle to the cycle in which apb_pready is high, both included, later only while
the mapper holds the table memory (a mapper fetch takes one core cycle per
slot). A core access takes effect before its apb_pready rises. apb_pslverr is
valid with apb_pready and is high for the cases marked below. paddr[1:0] are
ignored.

===========  ==========  =====  ================================================================
Address      Name        Type   Fields
===========  ==========  =====  ================================================================
0x000        ARM         W      [1:0] slot, [11:8] read count, [23:16] table index
0x004        ABORT       W      [1:0] slot
0x008        SLOT_STATE  R      [2s+1:2s] state code of slot s, [8] ingress_empty
0x00C        DONE        R/W1C  [3:0] slot s done
0x010        IRQ_ENABLE  R/W    [3:0] done interrupt of slot s, [4] error interrupt
0x014        ERROR       R/W1C  [0] drop, [1] arm_refused, [2] abort_refused
0x018        ERROR_TAG   R      [1:0] slot, [7:4] rank, [18:8] byte column, [26:24] cause
0x01C        DROP_COUNT  R/WC   [15:0] dropped beats since the last clear or core reset, saturating at 65,535
0x020 + 4s   RANK_MASK   R      [14:0] bit r set when rank r of slot s has 128 accepted beats; cleared by an arm of the slot or a core reset, and kept through an abort
0x800 + 8t   TABLE_LO    R/W    Table t, LLRs for counts 0 to 7, count k in [4k+3:4k]
0x804 + 8t   TABLE_HI    R/W    Table t, LLRs for counts 8 to 15, count k in [4(k-8)+3:4(k-8)]
===========  ==========  =====  ================================================================

Writes to read-only registers and reads of ARM and ABORT complete without an
error and change nothing (reads return 0). They are core accesses, so while the
core is in reset they end with apb_pslverr like every other core access. An
access to any other address ends with apb_pslverr in the second access cycle
(later just after a pclk reset, see Resets) and changes nothing, also while
the core is in reset. Unused bits read as 0 and are ignored on writes. All
registers but IRQ_ENABLE, the table staging register and the tables themselves
live in the core domain.

ARM ends with apb_pslverr, sets ERROR.arm_refused and changes nothing if the
read count is 0 or the slot is not idle. ABORT ends with apb_pslverr, sets
ERROR.abort_refused and changes nothing if the slot is not filling.

A table is one 64-bit word of the table memory. A TABLE_LO write goes only into
a staging register in the APB domain and completes at once. It never reaches
the core, so it completes without apb_pslverr even while the core is in reset.
A TABLE_HI write writes the staging register and its own data together into
table t in one memory write, whatever table the staging register was loaded
for. The mapper therefore sees a table either wholly old or wholly new. A read
of TABLE_LO or TABLE_HI reads table t from memory and returns the half it
names. The staging register cannot be read.

From release 1.1, a write to DROP_COUNT clears it to 0, whatever the data, so
firmware can count drops per batch of codewords without a core reset. A drop in
the same core cycle as the clear is counted after it, so the count reads 1 and
no drop is lost. The write is a core access, so while the core is in reset it
ends with apb_pslverr and changes nothing. Reads, saturation at 65,535 and the
reset value are as in release 1.0, where DROP_COUNT is read-only and a write to
it changes nothing.

ERROR_TAG holds the tag of the first beat dropped since ERROR.drop was last
cleared, and is loaded again by the first drop after the clear. Firmware reads
ERROR_TAG and then writes 1 to ERROR.drop. A drop in the same core cycle as that
write leaves ERROR.drop set and, from release 1.3, loads ERROR_TAG with its own
tag, because the clear goes first as it does for DROP_COUNT. ERROR_TAG then
names the drop that is still to be handled. A drop one core cycle earlier is
cleared with the bit, and a later one sets the bit and loads the tag. In
releases 1.0 to 1.2 the new drop's tag was lost in that cycle: ERROR_TAG kept
the tag that firmware had just handled.
DONE bits and the other ERROR bits keep the rule of release 1.0: an event wins
over a clear in the same cycle, and the bit stays set.

apb_irq is high while ``(DONE & IRQ_ENABLE[3:0]) != 0`` or while ERROR is not
0 and IRQ_ENABLE[4] is set. It follows a change of DONE or ERROR, or an
IRQ_ENABLE write, within 8 pclk cycles.

Where requests meet
-------------------

=================================================  ================================================================
Case                                               Outcome
=================================================  ================================================================
Two beats to one column, back to back              Both are added. The second waits for the first's write.
First read and read-modify-write of one column     The first beat to reach the check writes its sense bits as
                                                   counts, later beats add to them. The sum is the same in any order.
Ranks out of order                                 Allowed. Only the column count and the rank beat count are checked.
A beat to a slot that is being aborted             Checked before the abort: discarded, no error. After: cause 2.
Arm or abort against a beat of the same slot       The arm or abort takes effect between two checks. Beats checked
                                                   before it see the old state.
APB table access against the mapper's fetch        The mapper's fetch goes first. The APB access waits and then
                                                   completes whole, before or after the fetch, never between halves.
TABLE_HI write against a slot being started        The slot maps with the table as it stood at its fetch.
DONE or ERROR clear against a new event            The event wins and the bit stays set.
ERROR.drop clear against a drop (release 1.3)      The clear goes first, so ERROR.drop stays set and ERROR_TAG takes
                                                   the new drop's tag. A drop one core cycle earlier is cleared, one
                                                   later sets the bit and loads the tag. Up to 1.2 ERROR_TAG kept the
                                                   old tag.
DROP_COUNT clear against a drop (release 1.1)      The clear goes first and the drop is counted, so the count
                                                   reads 1. A drop one core cycle earlier is cleared, one later
                                                   counts on from 1.
Several complete slots                             Mapped in completion order.
=================================================  ================================================================

Resets
------

Each domain has its own active-low reset. Assertion is asynchronous at the
transfer outputs: in_ready goes low at once when ch_rst_n or core_rst_n
falls, llr_valid when core_rst_n falls, and apb_pready when pclk_rst_n falls,
so no transfer completes on the edge after a reset falls. All other logic is
reset synchronously by a copy of the reset that is synchronized in both
assertion and release, so every register of a domain enters reset on the same
edge and a write in flight cannot land at a wrong address.

Each reset must be held low for at least 40 ns. That covers three edges of
every clock it reaches through synchronizers and the clearing of the
pipelines.

==============  ================================================================================
Reset           Effect
==============  ================================================================================
core_rst_n      Drops every beat in the ingress FIFO and the core pipeline, returns every slot to
                idle, clears DONE, ERROR, ERROR_TAG, DROP_COUNT and RANK_MASK, empties the output
                path and holds llr_valid low. APB accesses to core registers and to the tables,
                all but IRQ_ENABLE accesses and TABLE_LO writes, end with apb_pslverr while the core is
                in reset: from the fourth pclk edge after core_rst_n falls they end with
                apb_pslverr in the second access cycle (later just after a pclk reset, see
                below), and one started earlier ends by the sixth edge, with apb_pslverr
                unless its acknowledge has already crossed. The tables are kept. A TABLE_HI
                write in flight ends with apb_pslverr unless its
                acknowledge has already crossed, and the table then holds its old or its new
                word whole, so firmware rewrites a table whose TABLE_HI write ended with
                apb_pslverr. The staging register is in pclk and keeps a TABLE_LO write across
                a core reset.
ch_rst_n        Drops every beat in the ingress FIFO and holds in_ready low. Slots keep their
                state, so a slot that loses beats never completes until firmware aborts it.
pclk_rst_n      Returns IRQ_ENABLE and the staging register to 0 and holds apb_pready and apb_irq
                low. A transfer in flight is abandoned; a write in it takes full effect or none,
                and the core side of the bridge is cleared.
==============  ================================================================================

After the later of ch_rst_n and core_rst_n rises, in_ready rises within 16
ch_clk cycles if the FIFO has room. After core_rst_n rises, APB accesses to
core registers may still end with apb_pslverr, and then change nothing, for up
to 8 pclk cycles, and are then served. After pclk_rst_n rises, a transfer may
start on the first pclk edge. The APB domain leaves reset on the third edge,
so a transfer to a register of the APB domain, to an unmapped address, or,
while the core is in reset, to a core register or a table, whose setup phase
is on the first or second edge is answered in the fourth or third access
cycle. apb_irq is not forced low at once: it falls on the fourth rising
pclk edge after pclk_rst_n falls (three edges of the reset synchronizer and its own register),
or on the fifth if the fall comes too close to an edge to be sampled there. The tables survive every reset.

Test
----

test_mode is static: 0 in mission mode and 1 in scan shift and capture. In
mission mode scan_en must be held low, since it is also the test enable of the
bank lanes' clock gates.

Every register is on a scan chain, and each chain is clocked by one domain in
capture, with two exceptions. The three transfer-output registers (in_ready,
llr_valid and apb_pready) need an asynchronous clear, and no ASAP7 scan flop
has one. They are clocked in shift and capture like the rest of their domain,
take their functional input and are seen only at their pins. The OCCs' own
flops run on the PLL clocks ahead of the OCC switch and make the capture
pulses, so they are not scanned either. Chain 15 holds the OCC control bits on
scan_clk and stands in the RTL: it shifts from scan_in[15] through the bits
below to scan_out[15] on each rising scan_clk edge while test_mode and scan_en
are both 1.

=========  =========  ================================================
Position   OCC        Control bit
=========  =========  ================================================
0 (first)  OCC A      capture enable (0: no capture pulse)
1          OCC A      two pulses (0: one pulse, 1: two pulses)
2          OCC B      capture enable
3 (last)   OCC B      two pulses
=========  =========  ================================================

Position 0 is next to scan_in[15], so the bit shifted in last lands there.
The other chains are stitched after placement: chains 0 to 11 on core_clk,
12 and 13 on ch_clk and 14 on pclk. In the RTL their scan_out bits are 0.

test_mode changes only while scan_clk is low and the PLL clocks run. After it
rises, the PLL leg of each OCC closes after the third or fourth PLL edge, so
the first scan_clk edge comes at least four PLL cycles later. When it falls,
the scan leg is cut at once and the PLL leg opens without waiting for a clock.
Every register then holds scan data, so all three resets are applied for their
minimum length before mission use. The OCC pulse counters are armed while the
synchronized scan_en is high, so a capture is sure to give pulses once scan_en
has been high in test mode for three PLL cycles, which a load shift always
does. A shorter high that a PLL edge samples can arm the counters too.

The capture sequence for the tester:

#. Hold test_mode at 1 and scan_en at 1, and shift all chains on scan_clk.
#. Stop scan_clk low and lower scan_en. scan_clk stays low for at least 5 ns
   before and after every scan_en edge.
#. Each OCC whose capture enable is set passes one or two pulses of its PLL
   clock to its domain, starting on the fourth edge of that clock after
   scan_en falls (the fifth if the synchronizer resolves late), at the PLL
   period, then stays low. Wait at least 100 ns.
#. For the pclk domain, give one scan_clk pulse.
#. Raise scan_en with scan_clk low, and shift out.

In shift every register behind the OCCs and the pclk test mux is clocked by
scan_clk. No pulse on an OCC output is narrower than half a period of the clock
it comes from.

Changes between releases
------------------------

=======  =====================================================================================
Release  Change
=======  =====================================================================================
1.1      A write to DROP_COUNT clears it. In release 1.0 such a write completes without an
         error and changes nothing.
1.2      None at the ports or in the registers. The block is laid out afresh with the function
         of 1.1.
1.3      A drop in the core cycle of an ERROR.drop clear loads ERROR_TAG with its own tag. In
         releases 1.0 to 1.2 ERROR_TAG kept the tag of the drop that the clear acknowledged.
=======  =====================================================================================
