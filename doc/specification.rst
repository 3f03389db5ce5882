..
   ============================================================================
   specification.rst
   Block specification with floorplan and clocking
   ============================================================================

===========================
Woodstock-BDC Specification
===========================

1. Design
=========

Woodstock-BDC sits in a GPU's HBM3E memory controller, between one L2 slice and
four pseudo-channels, and buffers neighboring lines in base-delta compressed
form. It holds up to 32 groups of 1 KB. A read that hits receives its 64-byte
line decoded, and hits are served at one line per fclk cycle. Misses and writes
go to memory through four channel partitions, one for each pseudo-channel. Each
GPU carries 64 instances. The kit is ASAP7, and the fastest clocks run at 1.0
GHz.

The block is built in two levels. The top, ``woodstock_bdc``, contains the L2
ports, the directory, the per-group base registers, both SRAM banks, the
decoder, the bank write arbiter, the split engine and the register port. Below
it are four copies of the partition ``bdc_channel`` (``u_ch0`` to ``u_ch3``),
all with default parameters, so that one hardened layout serves all four. The
cell counts are first estimates, which the first synthesis replaces.

=================  =========  ========================  ======  ==================
Module             Level      Macros                    Copies  Cells (estimate)
=================  =========  ========================  ======  ==================
``woodstock_bdc``  top        8 ``fakeram_256x64``      1       19,000
``bdc_channel``    partition  none                      4       26,000 each
block                         8                                 123,000
=================  =========  ========================  ======  ==================

The RTL is frozen at commit a9ad731. Both levels are built from it to GDS,
and the bench, the mutant check and coverage pass on it at both levels. From
then on an RTL change needs a reason from a sign-off report, a review or a
failing test, named in its commit.

2. Data Format and Storage
==========================

2.1 Groups and formats
----------------------

A group covers an aligned kilobyte, sixteen lines of 64 bytes. While a group is
in the buffer, all its lines are held relative to one 32-bit base, as ZERO, D8
or D16 with the codes and encoding rule of the Interface Datasheet, section
4.1. A D8 line uses the low 16 bytes of its slot, a D16 line all 32, and a ZERO
line none. A line whose merged words fit none of the formats overflows, and its
group is split (section 8). In HBM a compressed group keeps the slot layout
(line *i* in slot *i*) behind a 32-byte header, whose fields are given in the
Interface Datasheet, section 2.2. A split group is stored uncompressed at 64
bytes a line with the split flag set, and the memory controller maps both
layouts.

2.2 Slot storage
----------------

A directory entry has a fixed set of sixteen 32-byte slots, one for each of its
lines, so a line's slot number is ``{entry[4:0], line[3:0]}``. The storage
follows from this as shown below.

==================  ==============================  ============================
Quantity            Derivation                      Value
==================  ==============================  ============================
Slots               32 entries x 16 lines           512
Storage             512 slots x 32 bytes            16 KB (131,072 bits)
Macro capacity      256 words x 64 bits             16,384 bits
Macros              131,072 / 16,384                8
Macros per slot     256 bits / 64 bits              4, side by side
Banks               8 macros / 4 per slot           2
Rows per bank       512 slots / 2 banks             256
==================  ==============================  ============================

The bank is ``line[0]`` and the row is ``{entry, line[3:1]}``. SRAM *k* of a
bank holds slot bits ``[64k+63:64k]``. Because consecutive lines sit in
opposite banks, a stream of hits through a group leaves each bank free in
alternate cycles for the bank write arbiter. A D8 line touches SRAMs 0 and 1
alone and a ZERO line no SRAM, which saves read and write power.

2.3 Directory and base file
---------------------------

The directory is fully associative. An entry holds the tag (``addr[39:10]``, 30
bits, channel bits included), the state (3 bits, for INVALID, VALID, FILLING,
SPLITTING or BYPASS), 16 format codes (32 bits) and 16 pending bits, and the
base register file holds its 32-bit base. An entry is 113 bits, and the 32
entries take 3,616 flops.

3. Interfaces
=============

The block has five external interfaces (L2 request and response, DFI and
scheduler for four channels, register port, scan) and one internal interface
between the top and each partition. Port lists, handshakes and pin timing are
given in the Interface Datasheet, sections 2 and 7, and the pin counts and
edges in section 12.3. The sign-off limits find ports by their prefixes
(``l2_``, ``dfi0_`` to ``dfi3_``, ``cfg_`` and ``scan_``), so these names must
not change.

3.1 Records between the levels
------------------------------

The top sends a command record per WRITE, FETCH, WRITEBACK or SPLIT_END, and
each partition returns a record per header beat, slot beat, write and split
event. The record widths are the sums of the fields below. Bit positions are
given in the Interface Datasheet, sections 7.1 and 7.2.

=========  ========  ========  ===================================================
Field      Command   Return    Reason for the width
=========  ========  ========  ===================================================
kind       2         3         Four command kinds, five return kinds
entry      5         5         32 directory entries
line       4         4         16 lines
tag        30                  ``addr[39:10]``, for the DFI address
base       32                  Group base
format     2         2         Old format code (command), new code (return)
slot       256       256       Old raw slot (command), slot or payload (return)
mask       64                  One bit per byte of the line
data       512                 Write data
total      907       270
=========  ========  ========  ===================================================

The command record crosses the shared command bus ``cmd_data`` to the four
partitions in beats of 454 bits: bits 453:0 of the record in the first beat
and bits 906:454 in the second. A WRITE takes two beats in consecutive
``fclk`` cycles. FETCH, WRITEBACK and SPLIT_END take one beat, since their
fields lie in bits 394:0 (a WRITEBACK's mask is zero and its data field is
unused). The 907-bit bus of the first build ran along the whole strip to
about 1,200 pins on each partition's north edge and set the strip's height
(section 12.1); the beats halve it. The re-encoder spends two channel cycles
on a write in any case (section 7.1), so the second beat costs no write rate
in the partition. What it costs at the L2 port is given in section 5.1.

The old line travels as its raw slot and format (258 bits), not as 512 decoded
bits. The re-encoder needs the base anyway and decodes the slot itself, and the
254 bits saved remove about 1,000 flops from each command FIFO. The FILL_HEADER
payload uses 71 bits (base, 16 format codes, a line count of 0 to 16 in 5 bits,
and the bypass and error flags). The SPLIT_DONE count is 0 to 4, because no
more writes than credits can be queued.

4. Clocks, Resets and Modes
===========================

4.1 Clocks
----------

Each set of constraints creates the five clocks below on their ports, with
these names. They are mutually asynchronous, and a generated clock is named
with its source as a prefix.

============  ========  =======================  =============================================
Clock         Period    Source                   Sinks
============  ========  =======================  =============================================
``fclk``      1.000 ns  GPU fabric PLL           Top logic, SRAMs, fclk side of each partition
``mclk_hi``   1.000 ns  Memory PLL, 8.0 Gb/s     Channel logic through each partition's mux
``mclk_lo``   1.666 ns  Auxiliary PLL, 4.8 Gb/s  The same, exclusive with ``mclk_hi``
``cfg_clk``   10.0 ns   Register port            Register port and CONTROL
``scan_clk``  10.0 ns   Tester                   Every flop in scan shift
============  ========  =======================  =============================================

A pseudo-channel of 32 data pins at 8.0 Gb/s moves 32 GB/s, one 256-bit DFI
beat per cycle at the 1:8 ratio and 1.0 GHz. At 4.8 Gb/s the same beat comes at
600 MHz (19.2 GB/s). The roots of ``fclk`` and ``cfg_clk`` have test muxes that
pass ``scan_clk`` while ``scan_mode`` is high.

Each partition selects its channel clock with a glitch-free mux
(``bdc_clock_mux``) of two instantiated ICG cells and an OR cell, behind a test
mux on each source. ``scan_mode`` passes ``scan_clk`` through both test muxes
and forces the select to the ``mclk_hi`` side, so the flops inside the mux are
clocked in all three modes. The select ``rate_lo`` comes from CONTROL and is
synchronized inside each mux into both source domains. Neither side's enable
rises until the other side's enable is seen low, so the output carries no pulse
shorter than a phase of either source. The shortest is the 500 ps phase of
``mclk_hi``, which equals the target at a 50% duty cycle. ``m_rst_n`` returns
the mux to ``mclk_hi``, and that side runs during the reset so that the
channel's reset synchronizer is clocked. ``mclk_lo`` need not run during
the reset, so ``m_rst_n`` acts on the ``mclk_lo`` side asynchronously. It
clears the ``mclk_lo`` enable and the select synchronizer on that side, and
sets the synchronizer that carries the ``mclk_hi`` enable into ``mclk_lo``.
Their inputs hold the same values by the release, because the reset forces
the select low and clears ``rate_lo``, and the ``mclk_hi`` enable rises
within three ``mclk_hi`` edges of the assertion. ``mclk_lo`` may therefore
stay stopped from power-up or through an ``m_rst_n`` and start at any later
time, and the channel keeps running from ``mclk_hi``.

4.2 Modes
---------

One layout must close in the three modes below.

==============  ============================  ====================================================
Mode            Clocks defined                Mux and test controls
==============  ============================  ====================================================
``func_hi``     ``fclk``, ``mclk_hi``,        ``mclk_lo`` stopped at its gate output (or
                ``mclk_lo``, ``cfg_clk``      ``mclk_hi`` generated at the mux output)
``func_lo``     The same                      ``mclk_hi`` stopped at its gate output (or
                                              ``mclk_lo`` generated at the mux output)
``scan_shift``  ``scan_clk``                  ``scan_mode`` and ``scan_en`` held at 1
==============  ============================  ====================================================

No case analysis is set on the mux's gate enables. In the flow's timer, an
ASAP7 ICG with a constant 1 on its enable propagates no rising clock edge, and
the constant would also hide the enable's gating check. The source that is not
selected is cut with ``set_sense -type clock -stop_propagation`` instead, and
the gating checks of both sides and all select synchronizers stay timed in
``func_hi`` and ``func_lo``. The flow's constraints do not fix ``scan_mode`` or
``scan_en``, which lets hold repair see the shift paths.

4.3 Resets
----------

Each domain has an active-low reset, asserted asynchronously and released
synchronously by ``bdc_reset_sync``. Two stages with asynchronous clear are
followed by two without, and the last stage drives every synchronous reset in
the domain. Assertion therefore also arrives as a timed path on a clock edge,
and no FIFO can show a stale record for a cycle while its reset comes in. A
second output falls with the raw reset. Only the partition uses it, for its
command FIFO's write port, ``ch_ready``, the return FIFO's read side and the
DFI ports. The top's L2 and register ports close from the last stage alone,
so that their outputs change only at clock edges and both sides of a
handshake see the same edge (Interface Datasheet, section 6). Other
flops reset synchronously, since the ASAP7 scan flops lack an asynchronous
reset pin, and clock gates are held open during their domain's reset, except
the command FIFO's word gates (section 10). The resets reach the domains as
below.

=============  ==============================  ==================================================================
Reset          Synchronized into               Clears
=============  ==============================  ==================================================================
``f_rst_n``    ``fclk``, channel clock         Top fclk logic and directory, partition fclk side, both FIFOs,
                                               fill parser, re-encoder, split queue
``m_rst_n``    ``fclk``, channel clock,        The same partition logic, DFI command and write-data queues,
               ``cfg_clk``                     owed-beat count, clock mux, ``rate_lo``
``cfg_rst_n``  ``cfg_clk``                     Register port, CONTROL except ``rate_lo``
=============  ==============================  ==================================================================

The DFI queues and the count of read beats owed by the scheduler are reset by
``m_rst_n`` only. The scheduler completes the commands that it accepted before
an ``f_rst_n``, and losing that record would let an old header beat be taken
for a new fill's, give write data to the wrong write, or mark a D16 slot as D8.
Owed beats are discarded as they arrive after ``f_rst_n``, and ``ch_ready``
stays low until all of them have. WRITE_SLOT and WRITE_HEADER of one line enter
the queue in one cycle, and a reset cannot separate a slot from its format
byte. The channel's scheduler must be reset with ``m_rst_n``.

When the top sees a channel in reset (``ch_ready`` low), it invalidates every
entry of the channel, clears their pending bits, restores four credits, clears
the channel's reservations and fetch flag, stops the split engine if it serves
the channel, drops pushes to it in S2 to S4, and answers RETRY for it until
``ch_ready`` rises. An entry with a pending line must go because its write may
have reached memory while its UPDATE was lost, and a later hit would return the
old slot. The other entries go too, because the scheduler is reset with
``m_rst_n`` and may drop a write whose UPDATE has already reached the bank. ``rate_lo`` is reset by ``m_rst_n`` through a synchronizer on
``cfg_clk``, and ``cfg_rst_n`` by itself cannot change a channel's clock.
``l2_req_ready`` is low from the second rising ``fclk`` edge after
``f_rst_n`` or ``m_rst_n`` is asserted, when the timed resets of the fclk
synchronizers fall, and stays low as long as the top's fclk logic or any
partition is in reset. ``channel_up`` has fallen at the first edge, so a
request accepted at the first two edges gets RETRY after ``m_rst_n``; after
``f_rst_n`` its response is lost.

A reset must last through the synchronizer stages, the opening of the clock
gates and one clearing edge in the slowest clock that it reaches. The minimum
lengths are those of the Interface Datasheet, section 6, which also states what
each reset alone loses. ``f_rst_n`` needs four stages, the gate opening and one
edge of ``mclk_lo`` (10 ns) and gets 16 ``fclk`` cycles. ``m_rst_n`` needs the
mux's return to ``mclk_hi`` (about three cycles of each source, 8 ns) and then
six ``mclk_hi`` cycles, and it also clears ``rate_lo`` through a synchronizer
on ``cfg_clk``, so it gets eight ``cfg_clk`` cycles (80 ns), the length that
the Interface Datasheet gives and the bench applies. ``cfg_rst_n``
needs six ``cfg_clk`` cycles and gets eight.

5. Units and Pipeline
=====================

5.1 Read and write pipeline
---------------------------

All requests, reads and writes alike, flow through one six-stage fclk pipeline
without stalls. Each stage ends in the register named below.

=====  ===================================================================  ======================  ==============
Stage  Work                                                                 Ends in                 Placement
=====  ===================================================================  ======================  ==============
S0     Capture the request                                                  Port input registers    North edge
S1     Tag compare of 32 entries, state, format, pending, base, status,      Lookup registers        Centre column
       credit and command entry reservation, pending set, victim choice
S2     Address and enables, bank from ``line[0]``                           SRAM input (in macro)   Pair channels
S3     SRAM read                                                            Output registers        Pair channels
S4     Bank and format select, 16 adds of base and delta, command record    Decode registers        Centre column
S5     Drive the response                                                   Response registers      North edge
=====  ===================================================================  ======================  ==============

A request accepted at edge *k* is answered at edge *k* + 6, the L2's fixed
return slot. ``l2_req_ready`` falls only in reset, for single bubbles that
the bank write arbiter or the split engine claims (section 6), and in the
cycle after each accepted write, whatever its outcome. That bubble follows
the write down the pipeline and leaves the command bus free for the WRITE
record's second beat: a request in the next slot could otherwise push a
FETCH or a WRITE in the same cycle. The split engine does not inject into
the slot behind a WRITE push either: its ``slot_free`` is low while S2 holds
a WRITE push. A bubble that the bank write arbiter or the split engine
claims in the cycle in which a write is accepted would fall on the write's
bubble, which the engine cannot use; the port then stays closed for one
more cycle, so the claim gets a slot of its own and a split ends under any
request stream. ``l2_req_ready`` is therefore low for two cycles in a row at
most outside reset, and only behind a write. Directory
changes made in S1 are seen by the next cycle's request, so a read right after
a write to its line gets RETRY. For a write, S2 and S3 fetch the line's current
slot, and S4 builds the WRITE record from it. A MISS assembles a FETCH record.
Both are pushed into the channel's command FIFO from S4.

S1 compares the request tag with 32 tags of 30 bits (960 bits). The one-hot
match selects state, format code, pending bit and base, and the status follows
the rows of the Interface Datasheet, section 4.2. Compare, select and decision
take about six gate levels each and the reservation four, and these 22 levels
are the top's critical stage, within the roughly 25 that fit 1.0 GHz at the
slow corner. A miss picks its victim round-robin from the entries without
pending lines whose state is INVALID, VALID or BYPASS, and sets it to FILLING.
A VALID victim needs no writeback, because its writes were all issued before
their pending bits cleared. A channel runs one fetch at a time.

S4 rebuilds the line with 16 adders of 32 bits. Adding a sign-extended 8-bit or
16-bit delta is a 16-bit add followed by an increment or decrement of the upper
half, which keeps the stage short. The SRAM's typical-only model gives 218 ps
from clock to output and 50 ps of setup (an estimate, derated by 10%), which
leaves most of S2 and S3 for wiring. S5 carries the 512-bit line across the
strip to the north edge in a separate cycle.

5.2 Credits and command reservation
-----------------------------------

Each channel has four write credits. An ACKed write takes one at S1 and returns
it when its UPDATE is written into the bank, or with the SPLIT_DONE of the
split that queued it. The line is pending over the same span.

Since the pipeline cannot wait, no command is pushed without an entry reserved
for it beforehand. One free-entry count per channel serves S1 and the split
engine. It is the partition's ``cmd_space`` less the commands reserved and not
yet pushed. A record counts as pushed at its first beat, at the top and in the
partition's ``cmd_space`` alike, so a WRITE's second beat changes neither
count. S1 reserves for an ACK or a MISS when the count is above zero and
otherwise answers RETRY. The engine reserves only an entry that is left after
S1's claim in the same cycle, so S1 wins the last entry, and it reserves before
it reads the SRAM. Pushes from S4 take priority: the engine injects only into
an S2 slot that no request uses and that does not follow a WRITE push.

5.3 Bandwidth
-------------

The figures below follow from the clock rates and the storage organization.

=========================  ==============================================  ===========================
Figure                     Derivation                                      Value
=========================  ==============================================  ===========================
Hit rate                   64 bytes per ``fclk`` cycle                     64 GB/s
Bank rate                  4 SRAMs x 64 bits x 1.0 GHz, read or write      32 GB/s, one slot a cycle
Bank writes per cycle      Banks that S2 does not read                     2 idle, 1 under hits
DFI rate per channel       256 bits per channel-clock cycle                32 GB/s hi, 19.2 GB/s lo
Write round trip           S1, S4 push, second beat, FIFO crossing,        About 16 ``fclk`` cycles
                           re-encode, return crossing, bank write
Writes per channel         4 credits per round trip                        About one per 4 cycles
Writes at the L2 port      Each accepted write closes the port for the     500 per 1,000 cycles
                           next cycle (section 5.1)                        at most
ACKed writes, 4 channels   Port rate over four channels, one write in 8    500 per 1,000 cycles
                           cycles each, which 4 credits cover while the    at both channel rates
                           round trip is 32 cycles or less
=========================  ==============================================  ===========================

A hit needs one slot from one bank per cycle, which leaves the other bank to
the arbiter. Four channels can return 128 GB/s of slot beats at ``mclk_hi``,
twice what two banks can write, and the reserved return entries throttle the
DFI reads so that nothing is dropped. The testbench's sustained workload
reports ``hit_lines_per_1000_cycles``, the minimum number of hit lines over all
1,000-cycle windows of its hit phase. No bubble is claimed without returning
traffic, and the figure must be 1,000. The write rate that the port rule of
section 5.1 leaves is measured by the bench as
``write_accepts_per_1000_cycles``, the most writes accepted in a 1,000-cycle
window of a phase in which the L2 offers a write every cycle; it must be 500.
Four channels with four credits each sustain about one write per cycle, so
the port rule, not the credits, sets the block's write rate.

The ACKed rate is derived here, since the credit figures above are
approximate. With the port's 500 writes spread evenly over the four
channels, each channel takes one write in 8 ``fclk`` cycles and has four
credits out over a round trip, so it ACKs every write while the round trip
is at most 32 cycles. The round trip is about 16 cycles with both clocks at
1.0 GHz. At ``mclk_lo`` only its channel side slows, and even a trip spent
wholly on ``mclk_lo`` would take 27 ``fclk`` cycles. The re-encoder's one
write in three channel cycles (section 7.1) is 5 ``fclk`` cycles at
``mclk_lo``. Every accepted write of such a stream is therefore ACKed at
both rates. The bench's write phase sends the writes to the four channels in
turn, with schedulers that accept at once, and reports
``write_acks_per_1000_cycles_hi`` and ``write_acks_per_1000_cycles_lo``, the
fewest ACKs in a 1,000-cycle window while the L2 offers a write every cycle,
before and after a rate switch. Each must be 500.

6. Bank Write Arbiter
=====================

All four return FIFOs feed the bank write arbiter. Each cycle, a bank that S2
leaves unused writes one FILL_LINE or UPDATE record. A round-robin pointer per
bank picks among the partitions whose oldest record targets that bank. The new
format code, the cleared pending bit and, for the last line of a fill, the
VALID state take effect with that write, not when the record appears. A read
decided in the same cycle therefore gets RETRY, and any later read sees the new
line. A D8 record writes SRAMs 0 and 1 of its bank, and a ZERO record writes no
SRAM. FILL_HEADER, SPLIT and SPLIT_DONE records update the directory and base
registers directly, at least one per cycle.

After waiting 16 cycles, a record forces ``l2_req_ready`` low for one cycle.
The empty slot reaches S2 two cycles later and leaves both banks free.
Split-engine reads that have waited 16 cycles do likewise. Under same-bank hits
with returning traffic, the hit stream gives up at most one cycle in 17. The
split engine injects into any free slot ahead of the arbiter, so it can take
a slot that the arbiter claimed, which must then claim again: the pipeline
model's longest bank write wait is 22 cycles (at its reduced sizes, with the
S0 register and the engine's slot check folded; the RTL's waits run a few
cycles longer). A split therefore completes whatever the request stream.
While a command entry is free for each line, a line waits at most 20 cycles
for a slot once its entry is reserved (16 cycles to the claim, one of low
``l2_req_ready``, two to reach S2 and one more behind an accepted write),
so its 16 lines are read within 330 ``fclk`` cycles of the first (315 at
most in the bench's runs). The engine's wait for a free
command entry is bounded by the credits and the FIFO's drain, not by the
claims: writes to the channel's other groups and a FETCH can hold all four
entries for a while, since S1 wins the last entry; the models do not cover
that wait at the design's sizes.

7. Channel Partition
====================

7.1 Units
---------

The partition has an fclk side (write end and storage of the command FIFO, read
end of the return FIFO, ``ch_ready``) and a channel side, clocked by the mux
output. The table lists its blocks.

=====================  ===========================================================================
Block                  Function
=====================  ===========================================================================
Command FIFO           Asynchronous, ``fclk`` to channel, 4 entries of 907 bits, each
                       written in two halves of 454 and 453 bits, one a beat
Fill parser            FETCH_HEADER, then a FETCH_SLOT for every line that is not ZERO, each
                       with a return entry reserved. A wrong tag or a split flag gives a
                       bypass header
Re-encoder             Decode, merge, subtract the base, classify, pack, then WRITE_SLOT (none
                       for ZERO) with WRITE_HEADER, and UPDATE. WRITEBACK gives WRITE_LINE only
Split-ordering queue   Merged lines of a splitting group, 4 entries of 551 bits
DFI paths              Command and write-beat queues, registered outputs, read input registers
                       at the south edge, owed-beat count
Return FIFO            Asynchronous, channel to ``fclk``, 8 entries of 270 bits
=====================  ===========================================================================

No unit may wait for something that the top sends later. A WRITE of one group
that arrives while a split of another group waits for its WRITEBACK records is
processed, not held.

The re-encode lanes set the partition's size. Sixteen lanes of 32 bits take a
line in one pass, and eight lanes are accepted at two passes a write. The first
synthesis gave 28,166 cells at 8 lanes and 30,325 at 16, so the partition is
built with 8. The re-encoder works in three stages (delta select, merge,
classify) with no two additions in one stage, and reads the command FIFO's head
word in place, which stays stable until it is popped. The head is popped when
the last pass enters the merge stage, so writes issue at most one every three
channel cycles. The four write credits limit a channel's write rate before
that does.

7.2 FIFO depths
---------------

Both FIFOs pass Gray-coded pointers through two-stage synchronizers. At two 1.0
GHz clocks, a record's round trip (write, pointer crossing, pop, pointer
crossing back, next write) is about eight cycles. The command FIFO has four
entries, as many as the write credits. All four ACKed writes of a channel then
fit while the scheduler holds ``dfin_cmd_ready`` low, and FETCH, WRITEBACK and
SPLIT_END share the entries through the reservation of section 5.2. A fifth
entry would cost 907 flops, and writes are limited by the credits first. The
four entries are 3,628 flops, most of the fclk side.

The command FIFO writes a record's first beat into the low half of the entry
at its write pointer and a WRITE's second beat into the high half; the write
pointer advances with the record's last beat, so the read side never sees a
half-written entry. A first beat of kind WRITE sets a flag that makes the
next beat the second; a second beat is always present in the cycle after the
first (the top sends it unless the channel went down in between, and a
partition reset clears the flag). ``cmd_space`` counts the entry from the
first beat.

The entries have no reset, and their clock gates open only for a push, which
the ``fclk`` port reset holds low, so no entry loads ``cmd_data`` while the
fclk side is in reset. The channel side's reset needs two edges of the
channel clock to pass its synchronizer, and if the mux pauses in a rate
switch as the reset is asserted, both edges can come after the fclk side's
reset has acted. At those edges the channel side still acts on the entry at
its read pointer, and a unit started at the first can issue a command at the
second into the DFI queues, which ``f_rst_n`` does not clear. The entry holds
a record pushed before the reset, so the command is one that such a record
owes. An entry loaded from the bus in reset would give a command that no
record carried.

The second beat needs no handshake, because four facts hold: (i) ``ch_ready``
falls at once with either raw reset; (ii) the top pushes only while its
registered copy of ``ch_ready`` (``channel_up``) is high; (iii) the
partition closes its write port with the raw reset's assertion (its
``fclk`` port reset), so a first beat without its second leaves a half
entry that is never published, and the timed reset clears it; (iv)
``ch_ready`` rises no earlier than the write side leaves reset, and the
first push follows at least six edges later, so no second beat can meet a
write side that has just left reset and be taken as a first. Bits 906:454
of a one-beat record's entry keep an older WRITE's data, or are unknown,
and no unit reads them. The top drives the bus straight from a 454-bit beat
register, which loads a record's low bits from S2 and, in the next cycle,
a WRITE's high bits from a 453-bit register beside it.

The return FIFO has eight entries, which covers the pointer round trip, so a
channel can deliver a record per cycle to a top that pops one per cycle. It
also holds the four UPDATE records that the credits allow beside four fill
beats. Every producer reserves an entry before it issues the DFI command or
starts the write that fills it, so the channel side never has to drop a record,
although read beats cannot be held back.

The return FIFO's words load ``write_data`` while the channel side is in
reset, as other gated registers do. None of them is read, because its reader
is closed at once by the raw reset. ``ret_valid`` is low while the fclk port
reset is asserted, and a reset of the minimum length clears both pointers
before that port reset is released, so the read side takes only words that a
write after the reset has filled.

8. Split
========

A group whose lines can no longer share one base is split, which moves it to
the uncompressed layout. Memory then receives the old lines before any write
that the L2 has seen ACKed, and the ACKed writes in ACK order. A split goes
through these steps:

1. A write whose merged line fits no format is parked in the split-ordering
   queue, and the partition reports SPLIT to the top.
2. The entry becomes SPLITTING, so requests to the group get RETRY. Later
   writes of the group that leave the command FIFO are merged and parked
   too, and other groups' traffic goes past them.
3. Once S2 to S4 hold no write of the group, the split engine reads all 16
   lines, reserving a command entry for each, and sends them as WRITEBACK
   records with an empty mask, then SPLIT_END.
4. The partition decodes each WRITEBACK slot and issues the line as
   WRITE_LINE.
5. At SPLIT_END the partition issues the parked lines as WRITE_LINE in their
   order, writes the split flag with WRITE_HEADER, and returns SPLIT_DONE
   with the count of parked lines.
6. The top sets the entry to BYPASS, drops the group's pending bits and gives
   back as many credits as the count says.

One split runs per channel at a time. A second group that overflows meanwhile
is queued, and its SPLIT is sent after the first group's SPLIT_DONE. Four queue
entries suffice, because each queued line holds one of the channel's four
credits.

Each step of a split in the partition waits only for the entries it uses: a
SPLIT record for a return entry alone, a parked line's WRITE_LINE and the
header for command and write-beat entries alone. So a queued group's SPLIT
follows the first group's SPLIT_DONE in the next channel cycle even while
the scheduler takes no write data, and the parked lines go out while every
return entry is held. Per channel, SPLIT and SPLIT_END records alternate,
and each SPLIT is written while the split queue is idle, so outside a reset
of the channel a SPLIT_END never reaches the dispatcher while a drain runs.
An assertion in the split queue checks that in every bench run, and the
Split Ordering Proof proves it for the top's split path and one partition
with free clocks and channel resets. In a reset window the channel side can
act at up to two of its edges after the fclk side's reset, on command FIFO
entries that hold only records pushed before the reset (section 7.2).

9. Register Port
================

Configuration goes through a request and acknowledge port clocked by
``cfg_clk``, with 32-bit data at 12-bit addresses. Behind it are CONTROL
(``rate_lo`` and the fill enables), STATUS and seven event counters, listed in
the Interface Datasheet, section 3. The 32-bit counters run on ``fclk`` and are
read through a toggle handshake, so an access takes 2 to 12 ``cfg_clk``
cycles, from the edge after which ``cfg_req`` rises to the edge at which
``cfg_ack`` is high. A counter read whose value is taken while the ``fclk``
logic is in reset returns zero; one taken before the reset returns the count
before it. STATUS
bits reach ``cfg_clk`` through synchronizers, and ``rate_lo`` goes to the four
muxes, each of which synchronizes it. ``cfg_ack`` leaves a register. A
CONTROL write is taken only while the register port's timed reset and the
timed ``cfg_clk`` copy of ``m_rst_n``, which holds ``rate_lo`` in reset, are
both released. It is acknowledged and loads both fields in one edge, and
otherwise waits without an acknowledge. Other accesses do not wait for
``m_rst_n``.

10. Clock Gating
================

In ``func_hi``, the standard cells may draw at most 15% of their full-load
power while the block is idle. Leaf gates cover each register group that has a
load enable and more than a few bits (FIFO storage words, directory entries,
base words, pipeline data, re-encoder stages, split queue entries, DFI write
registers). A root gate for each unit in each domain shuts off the unit's
whole subtree while it is idle, as listed below. FIFO pointers, synchronizers,
clock muxes, the DFI read-valid capture, reset logic and the valid bits that
wake a unit have no gate.

Each root enable is formed from registers of the cycle in which the loads
behind it are decided, so it settles long before the gate's early clock, and
it covers every cycle in which a register or leaf gate behind the gate loads.
Assertions beside the request pipeline's, the bank write path's and the split
engine's gates, and over the partition's DFI loads, check that cover in every
bench run. The partition's fclk terms are the loads' own conditions.

=====================  =================  ==========================================  ==========================================
Root gate              Clock              Behind it                                   Enable
=====================  =================  ==========================================  ==========================================
S2 to S5 datapath      Top ``fclk``       Command path, decode, response data         A valid in S1 to S4, an injection, a
                                                                                      response
Request pipeline       Top ``fclk``       S1 lookup, directory, base file             ``s0_valid`` or ``s1_valid``, a staged or
                                                                                      recorded return, a channel not up
Bank write path        Top ``fclk``       Arbiter stage and record registers          A valid return FIFO head
Split engine           Top ``fclk``       Every split engine register                 A split waiting or running, a wait count,
                                                                                      a SPLIT record
Partition ``fclk``     Partition          Command FIFO words, return FIFO head        A push, a stored return record
                       ``fclk``
Partition channel      Channel clock      Fill parser, re-encoder, split queue,       A command waiting, a busy unit, a write
                                          return FIFO words, DFI command queue        beat requested, a read beat owed
                                          words, write data words and output,
                                          read capture
=====================  =================  ==========================================  ==========================================

The tree builder may copy a leaf gate next to its registers. Behind a root
gate the copies stand on the gated subtree, so that only the root gates, the
S0 request capture's gates and the event counters' gates sit on an ungated
tree.

Each gate is forced open while its domain is in reset, so that synchronous
reset reaches gated registers from any start state, and ``scan_en`` drives its
test enable. The command FIFO's word gates are the exception. They open only
for a push and so stay closed in reset, since the channel side may still read
the words after the fclk side's reset has acted, and the return FIFO's word
gates keep the rule (section 7.2). Root gates cost insertion delay and skew,
and the tree must balance gated and ungated branches within the 80 ps skew
target. The idle figure is measured in the testbench workload's idle window
against its full-load window.

11. Scan
========

The block has 32 chains. No chain crosses a level or a clock domain, and none
exceeds 2,000 flops, which loads in 20 us at 100 MHz. They are numbered as in
the Interface Datasheet, section 2.4, and estimated below.

===================  ============  ======  =============
Domain               Flops         Chains  Flops a chain
===================  ============  ======  =============
Top ``fclk``         about 9,400   7       about 1,350
Top ``cfg_clk``      about 150     1       about 150
Partition ``fclk``   about 3,700   2       about 1,850
Partition channel    about 7,500   4       about 1,900
===================  ============  ======  =============

The top's fclk flops are the pipeline registers (about 4,800, as the write data
and mask ride along to S4), the directory and base file (3,616) and the bank
write registers. The partition's fclk side is mostly command FIFO storage
(3,628), and it set the 2,000 limit. The channel side holds the return FIFO
(2,160), the split queue (2,204), the re-encoder stages and the DFI queues. At
about 6% margin it is the tightest, and its count is checked at the first
synthesis.

Scan ports are in the RTL from its first version, with the outputs tied low.
Scan flops replace the plain ones after the floorplan, and chain order follows
cell locations after global placement. The chains leave out reset synchronizers
and the clock mux flops, and a chain never ends at the first stage of a
synchronizer.

12. Floorplan
=============

12.1 Outline
------------

The block is a long rectangle facing the HBM beachfront. Its four partitions
stand side by side on the south edge, numbered 0 to 3 from west to east, and
the top level fills the strip above them. The SRAMs stand upright (R0 or MY). A
FinFET kit prints fins and gates in one direction only and cannot print a macro
turned by 90 degrees, although the macro's LEF allows R90. The first estimate
below uses about 0.19 um\ :sup:`2` per placed cell, and the first synthesis
replaces it.

====================  ================================================  =======================
Item                  Derivation                                        Value
====================  ================================================  =======================
Partition cells       26,000 x 0.19 um\ :sup:`2`                        4,940 um\ :sup:`2`
Partition at 58%      4,940 / 0.58                                      8,517 um\ :sup:`2`
Partition outline     92 x 94 um (348 rows of 0.27 um)                  8,648 um\ :sup:`2`, 57%
Top cells             19,000 x 0.19 um\ :sup:`2`                        3,610 um\ :sup:`2`
SRAMs                 8 x 16.72 x 42 um                                 5,618 um\ :sup:`2`
Top area at 52%       (3,610 + 5,618) / 0.52                            17,746 um\ :sup:`2`
Strip height          42 um SRAM and 2 um of keep-out north and south   46 um
Channel width *c*     46 (368 + 3 *c*) + 3 x 94 *c* = 17,746            1.95, so 2 um
Die                   (4 x 92 + 3 x 2) by (94 + 46)                     374 x 140 um (2.7:1)
Top utilization       9,228 / (52,360 - 4 x 8,648)                      52%
====================  ================================================  =======================

The upright SRAM fixes the strip height, and the channels between partitions
then set the top's area. Channels of 10 um would drop the top to 44%, so they
are about 2 um. Both levels are register-heavy, and a scan flop takes about
0.36 um\ :sup:`2`. If the top's average cell comes out nearer 0.23 um\ :sup:`2`,
as the flop count of section 11 suggests, it starts near 56%, and the outline
is derived again from the first synthesis of both levels.

The first synthesis gave partitions of 101.628 x 101.52 um at 58% and a top
of about 35,900 cells (5,970 um\ :sup:`2`), for which 52% asks a strip of
52.4 um and a die of 412.992 x 154.98 um. That outline does not route: the
global route runs out of horizontal tracks along the partitions' north edges,
where the 907-bit command bus to all four partitions and the four 270-bit
return buses run to about 1,200 pins on each edge, and at the ends of the SRAM
row. No strip under 100 um routed in the trials of the route trial record.
With the command bus narrowed to 454 bits and every partition pin on M5 the
52% outline routed globally but missed setup on partition 0's return paths
(outline trial record). A strip of 75 um routed and met setup, but its die of
180.36 um holds only three rows of VSS bumps (section 12.3) and VSS dropped
3.15% (strip trial record). The block is therefore built on a strip of
86.13 um, whose die holds four bump rows of each rail, as below, and both the
3:1 outline and the 52% start are missed. The partitions stand 2.70 um above the south edge: the rows below
them hold a buffer for each DFI port, since every port that switches meets a
buffer of its own (section 12.3), and the core starts two rows (0.54 um) above
the edge, so that the bottom row's rails, its cells' shapes and the straps'
vias stay inside the die.

====================  ================================================  =======================
Item                  Derivation                                        Value
====================  ================================================  =======================
Partition outline     376 rows of 0.27 um, 1,882 sites of 0.054 um       101.628 x 101.52 um
Channel width         a whole number of sites and of M3 and M5 tracks   2.16 um
Strip height          a die that holds four bump rows of each rail      86.13 um
                      (section 12.3)
Port buffer rows      a south margin of 0.54 um, four rows and the      2.70 um
                      1.08 um that rows keep from a macro, under the
                      partitions
Die                   (4 x 101.628 + 3 x 2.196) by (2.70 + 101.52 +     413.1 x 191.43 um
                      86.13 + 1.08 north margin)                        (2.16:1)
Top utilization       (5,949 + 5,618) / (413.1 x (86.13 + 2.16)         31.1%
                      + 3 x 2.196 x 101.52)
====================  ================================================  =======================

12.2 Top strip
--------------

The SRAMs stand in mirrored pairs, the western macro MY and the eastern one R0,
so both pin edges face a shared channel. The channel holds the S2 drivers and
S3 output registers of both macros. It is about 14 um wide, because rows
shorter than 14 um beside a macro get no tap cells in the flow, which makes a
pair about 47 um wide. The strip is arranged as below, from west to east.

=============  ============  ===========================================================
Region         Width         Contents
=============  ============  ===========================================================
West end       about 37 um   Register block, register and scan pins
Bank 0         about 95 um   Two pairs (SRAMs 0 to 3 of bank 0)
Centre         about 110 um  Directory, base file, S1, decode adders, S4, bank write
                             arbiter, command registers, split engine
Bank 1         about 95 um   Two pairs (SRAMs 0 to 3 of bank 1)
East end       about 37 um   Counters and credit logic
=============  ============  ===========================================================

The SRAMs stand flush with the north edge of the core, with the strip's free
height south of them, and a band of 17.28 um above the partitions is kept free
of logic for the wires to the partitions' pins. The L2 pins span 390 um of the
north edge, so that their wires do not crowd the ends of the SRAM row; the S0
and S5 registers are placed south of the SRAMs and beside the banks. The
decode adders are equally far from both banks.

All four partitions stand upright (R0), each at a multiple of 0.144 um, the
least common multiple of the M3 and M5 pitches, so that every partition pin
lies on a track of the top; the channels between them are 2.196 um. A
mirrored partition cannot have both its M3 and its M5 pins on the top's
tracks, and the router found no access to those off their tracks. The return
FIFOs therefore sit in the east half of every partition: that of partition 1
enters the strip beside the bank write arbiter at the centre, that of
partition 2 about 55 um east of it, and those of partitions 0 and 3 about 130
and 160 um from it.

12.3 Partitions and pins
------------------------

In a partition, writes flow south along the west half, from the command FIFO at
the north through the re-encoder lanes to the DFI write registers. Fills flow
north along the east half, from the DFI read registers through the fill parser
to the return FIFO. The clock mux is at the middle of the north edge.

The partition's north edge carries 753 pins and its south edge 586. Every
partition pin is on M5, every second track (0.096 um): the top runs its
buses on M6 over the partitions and reaches an M5 pin by a via from there,
where an M3 pin could only be reached from the top's rows above the edge
(outline trial record, attempt 1). The command bus (``cmd_*``) stands on
the west part of the north edge, over the command FIFO, and the return bus
and the other ports on the east part, over the return FIFO; the clocks
stand in the middle. Partitions' edges that lie under an SRAM are reached
over the macro, which blocks M1 to M4 only. The block's 3,648 pins are
placed as below.

==============================  =============================================================
Pins                            Place
==============================  =============================================================
L2 request and response         North edge, 390 um about its centre (x = 11.5 to 401.5 um),
(1,151)                         on M5 and M7
``fclk``, ``f_rst_n``           North edge, centre
DFI of channel *n* (586 each)   South edge, below the partition's own pins, on the same layer
                                and track, each with a buffer in the rows under the partition
``mclk_hi``, ``mclk_lo``,       South edge, in the gap between partitions 1 and 2
``m_rst_n``
Register port and scan (148)    West edge of the strip (86 um), on M4 and M6
``cfg_clk``, ``scan_clk``,      West edge of the strip
``cfg_rst_n``
==============================  =============================================================

Inside a partition, signals and supply use M1 to M5, and the supply pins are on
M5. The top level has signals on M1 to M7 and its supply mesh on M8 and M9. Via
stacks drop from the mesh to the partitions' M5 supply pins, to M5 straps laid
over the SRAMs, which join the macros' M4 supply stripes (0.768 um apart), and
to the top's rails. The mesh is fed at bump sites that the power-grid script
states, not over all its straps: 16 um pads on a 50 um pitch for each rail,
each VSS bump between four VDD bumps, in rows centred on the die's height
(four rows for each rail, none over 40 um from an edge). The stacks from M5
to M8 use cuts 80 nm apart in at most six rows, which keeps the V6 cuts and
the M6 plates within the rules. In the rows under the partitions the M5
straps stop 1 um short of the partitions, and the nets from the port
buffers to the partitions' south pins keep to M2 to M5, so that each pin is
reached from below.

13. Budgets
===========

Port delays count from the mean clock arrival at the port registers. The
internal budget in the table below is the period less the external delay and
the setup uncertainty. At the top, the DFI ports are the partitions' own pins,
and their port registers lie inside the partitions, where the top's timing
sees only the partitions' views. Each partition's DFI ports therefore count
from a virtual clock that arrives when the channel clock reaches those
registers: its arrival at the partition's clock pin plus the mean insertion
inside the partition, which the partition's views give for each corner. The
PHY's tree is balanced with that arrival.

==========================  ============  =========  =========  =========
Ports                       Clock         Period     External   Internal
==========================  ============  =========  =========  =========
``l2_*`` in and out         ``fclk``      1,000 ps   400 ps     570 ps
``dfi*`` in ``func_hi``     ``mclk_hi``   1,000 ps   500 ps     470 ps
``dfi*`` in ``func_lo``     ``mclk_lo``   1,666 ps   833 ps     783 ps
``cfg_*``, ``scan_*``       10 ns clocks  10,000 ps  5,000 ps   4,700 ps
==========================  ============  =========  =========  =========

Crossings between clocks and asynchronous inputs are bounded by a maximum delay
of at most 1.0 ns. The fclk ports between the top and a partition are shared
between the two levels in the partition's constraints, and flat timing across
the hierarchy checks the sum. The clock and cell targets below hold at each
level.

=====================  ===========================================================
Target                 Limit
=====================  ===========================================================
Insertion delay        600 ps from the ``fclk`` pin to any flop of either level, and
                       600 ps for each channel clock, measured through its mux
Skew                   80 ps within a level, 100 ps across top and partitions
Uncertainty            Setup 3% of the period (30, 30, 50, 300, 300 ps), hold 8 ps
On-chip variation      5% early and late
SLVT cells             At most 32% at each level
Corners                Setup and hold at SS 0.63 V 100 C, hold also at FF
=====================  ===========================================================

The static IR-drop limit is 3% per rail. A partition cell's supply passes
through the top's mesh and then the partition's grid, so the drops add. The top
takes 2.5%, because it carries all current from the bump sites, with 8 SRAMs at
5 mW (40 mW, about 57 mA at 0.7 V). A partition takes 0.5%, because its supply
pins are M5 stripes over its whole area and its current only goes down the via
stacks and along the rails. Each bank puts 20 mW into about 95 x 46 um (about
4.6 W/mm\ :sup:`2`), so the bump sites are placed over the banks.

14. Protocol Model Checking
===========================

Before the directory and partition RTL is written, the message rules between
the top and a channel, resets included, are checked with two Murphi models.
``make model`` runs both models outside CI with Rumur (C output compiled with
``-O2 -mcx16``), with idle fields undefined. Any model that needs more than
five minutes is cut down, and this section then lists what it omits. The two
models are described below.

================  =============================================================================
Model             Scope and checks
================  =============================================================================
Message model     Directory states, pending bits, credits and free command entries, and one
                  channel with its FIFOs, fill parser, re-encoder, split queue and an in-order
                  scheduler, with every command and record, a WRITE's two beats, ``f_rst_n``
                  and ``m_rst_n``. Two groups of two lines, two credits, FIFOs of two and one
                  data bit per line.
                  A message that a state does not expect is an error. Checks one owner of
                  each line's latest value, HIT data equal to the latest ACKed value, memory
                  equal to the L2's view after quiescence, old lines before ACKed writes in
                  ACK order after a split, no record published half-written or from a lone
                  second beat, and a return to idle with all credits and entries
Pipeline model    The L2 port and S1 to S5 cycle by cycle with the directory, pending bits,
                  credits, the free-entry count with S1's priority on the last entry, the
                  split engine with its free-slot rule, the claimed bubbles with their hold,
                  the command bus beats, and only the stalls and bypasses stated here.
                  Checks that a reserved command finds room, that no push meets a second
                  beat, that format, pending and VALID change only with the bank write, and
                  that a split ends under any request stream
================  =============================================================================

The state counts, run times, the decisions that the models forced and each
counterexample are recorded here when the models have run. Each
counterexample becomes a testbench case.
