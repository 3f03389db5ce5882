..
   ============================================================================
   interface.rst
   Ports, protocols, registers and resets
   ============================================================================

=================================
Woodstock-BDC Interface Datasheet
=================================

1. Overview
===========

Woodstock-BDC holds up to 32 line groups of one L2 slice in base-delta
compressed form and serves 64-byte lines to the L2 with a fixed latency of six
fclk cycles. Misses and writes reach HBM3E through four channel partitions,
one per pseudo-channel, each with its own DFI data paths and scheduler port.
This datasheet gives everything that is visible at the block's ports and
registers. Bit 0 is the least significant bit of every field, and all
signals are active high unless their name ends in ``_n``.

2. Ports
========

2.1 L2 request and response
---------------------------

The L2 ports are synchronous to ``fclk`` and sit on the north edge.

=====================  =====  =====  =====================================================
Port                   Dir    Width  Description
=====================  =====  =====  =====================================================
``l2_req_valid``       in     1      Request present
``l2_req_ready``       out    1      Request can be accepted
``l2_req_write``       in     1      1 for a write, 0 for a read
``l2_req_id``          in     8      Request identifier, returned with the response
``l2_req_addr``        in     40     Byte address; bits 5:0 are ignored
``l2_req_wdata``       in     512    Write data, byte k in bits 8k+7:8k
``l2_req_wmask``       in     64     Byte enables of a write, bit k for byte k
``l2_rsp_valid``       out    1      Response present, for one cycle
``l2_rsp_status``      out    3      Status code (table 2)
``l2_rsp_id``          out    8      ``l2_req_id`` of the request answered
``l2_rsp_data``        out    512    Decoded line for HIT, zero otherwise
=====================  =====  =====  =====================================================

A request is accepted at a rising edge of ``fclk`` at which both
``l2_req_valid`` and ``l2_req_ready`` are high. If it is accepted at edge
*k*, its response is present at edge *k* + 6 with ``l2_rsp_valid`` high.
A request that has not been accepted may be withdrawn or changed.
Exactly one response is given for every accepted request, in acceptance
order. The response has no ready signal. ``l2_req_ready`` does not depend
combinationally on ``l2_req_valid``.

``l2_req_ready`` is low while any domain behind the L2 port is in reset
(``fclk`` logic, or any partition's fclk or channel logic, including the time
a partition spends discarding read beats owed from before an ``f_rst_n``),
for single cycles that the bank write arbiter or the split engine claims
(section 4.3), and in the cycle after each accepted write: after an accept at
edge *k* with ``l2_req_write`` high, ``l2_req_ready`` is low at edge *k* + 1,
whatever the write's status. A write therefore holds the port for two
cycles, the L2 can issue at most 500 writes in 1,000 cycles, and a request
offered right behind a write waits one cycle (alternating writes and reads
give about 667 requests in 1,000 cycles). Reads alone still go at one a
cycle. The rule gives the write's command record the internal bus for its
second beat (section 7.1).
After ``f_rst_n`` or ``m_rst_n`` is asserted, ``l2_req_ready`` falls after
the second rising edge of ``fclk`` (section 6). A request accepted at the
first or second edge gets RETRY after ``m_rst_n``, since its channel is already in
reset (section 4.2, row 1); after ``f_rst_n`` its response is lost with the
other outstanding responses (section 6).

The status codes follow.

=======  ========  ==================================================================
Code     Name      Meaning
=======  ========  ==================================================================
0        HIT       Read of a present line; ``l2_rsp_data`` holds the decoded line
1        ACK       Write accepted; it will reach memory
2        MISS      The group is absent and this request started its fetch
3        RETRY     Nothing was done; the L2 replays the request
4        BYPASS    The group is split, or absent on a channel whose fills are disabled;
                   the L2 serves the request on its ordinary path
=======  ========  ==================================================================

The address is used as follows: line within the group ``addr[9:6]``, channel
``addr[11:10]``, group tag ``addr[39:10]``. A request carries a whole line; a
write changes only the bytes whose mask bit is set. A write with an all-zero
mask is accepted like any other write and changes no byte.

2.2 DFI and scheduler ports, channel *n*
----------------------------------------

Each channel's ports are synchronous to that channel's clock, which is
``mclk_hi`` or ``mclk_lo`` as the rate select chooses, and sit on the south
edge of partition *n*. The table uses ``dfin_`` for ``dfi0_`` to ``dfi3_``.

=========================  =====  =====  ================================================
Port                       Dir    Width  Description
=========================  =====  =====  ================================================
``dfin_cmd_valid``         out    1      Scheduler command present
``dfin_cmd_ready``         in     1      Scheduler accepts the command
``dfin_cmd_op``            out    3      Operation (table 3)
``dfin_cmd_addr``          out    34     ``{group tag, line}``; line is 0 for header ops
``dfin_rddata_valid``      in     1      Read beat present
``dfin_rddata``            in     256    Read beat
``dfin_wrdata_req``        in     1      Scheduler asks for the next write beat
``dfin_wrdata_en``         out    1      Write beat present
``dfin_wrdata``            out    256    Write beat
``dfin_wrdata_mask``       out    32     Byte enables of the beat, 1 = byte written
=========================  =====  =====  ================================================

Scheduler operations are single-beat, except WRITE_LINE.

====  ================  =====  ===============================================================
Op    Name              Beats  Use
====  ================  =====  ===============================================================
0     FETCH_HEADER      1 rd   Read the group's 32-byte header
1     FETCH_SLOT        1 rd   Read line *i*'s 32-byte compressed slot
2     WRITE_SLOT        1 wr   Write line *i*'s slot (mask ``0000FFFF`` for D8, all ones for D16)
3     WRITE_HEADER      1 wr   Write header bytes selected by the mask: byte 4 + *i* for a write
                               of line *i*, byte 24 for a split
4     WRITE_LINE        2 wr   Write line *i* uncompressed in the split layout, low half first,
                               mask all ones
====  ================  =====  ===============================================================

A command is accepted at a rising edge where ``dfin_cmd_valid`` and
``dfin_cmd_ready`` are both high. ``dfin_cmd_valid`` stays high and the
command stays stable until it is accepted.

The scheduler completes the commands of one channel in the order it accepts
them, so a FETCH that follows a write to the same location returns the
written data.

Read beats return on ``dfin_rddata`` with ``dfin_rddata_valid`` high, one
beat per accepted FETCH command, in command order, at any latency and with no
back-pressure. A beat is never returned before its command is accepted.

For each write beat, in the order of accepted write commands, the scheduler
raises ``dfin_wrdata_req`` for one cycle, at least one cycle after the
command's acceptance. If ``dfin_wrdata_req`` is high at edge *k*, the
beat's ``dfin_wrdata_en``, data and mask are high and valid at edge *k* + 3
and at no other edge (a fixed write-data latency of three channel-clock
cycles, with every output registered).
Requests may come on consecutive cycles.

The header beat holds the base in bytes 0 to 3, one format byte per line in
bytes 4 to 19 (the format code in bits 1:0), the group tag (``addr[39:10]``;
upper two bits zero; a header with either set is a tag mismatch) in bytes 20
to 23, and the flags in byte 24 (bit 0 set for a split group). Every other
byte reads as zero. The other bits of the format and flags bytes are written
as zero and ignored when a header is read.

2.3 Register port
-----------------

The register port is synchronous to ``cfg_clk`` and sits on the west edge.

================  =====  =====  =======================================================
Port              Dir    Width  Description
================  =====  =====  =======================================================
``cfg_req``       in     1      Access request, held until acknowledged
``cfg_write``     in     1      1 for a write
``cfg_addr``      in     12     Byte address, bits 1:0 ignored
``cfg_wdata``     in     32     Write data
``cfg_ack``       out    1      Access done, for one cycle
``cfg_rdata``     out    32     Read data, valid while ``cfg_ack`` is high
================  =====  =====  =======================================================

The host raises ``cfg_req`` with address, write flag and data stable, and
holds them until ``cfg_ack`` is high at an edge. It then lowers ``cfg_req``
for at least one cycle before the next access. ``cfg_ack`` is high for
exactly one cycle per access. A register in another clock domain is read
through an internal request and acknowledge handshake, so the latency of an
access is between 2 and 12 ``cfg_clk`` cycles, from the edge after which
``cfg_req`` rises to the edge at which ``cfg_ack`` is high; a CONTROL write
also waits while ``m_rst_n``'s copy on ``cfg_clk`` is in reset (section 6).

2.4 Clocks, resets and scan
---------------------------

=================  =====  =====  ==========================================================
Port               Dir    Width  Description
=================  =====  =====  ==========================================================
``fclk``           in     1      Fabric clock, 1.0 GHz (north, centre)
``mclk_hi``        in     1      Channel clock for 8.0 Gb/s, 1.0 GHz (south)
``mclk_lo``        in     1      Channel clock for 4.8 Gb/s, 600 MHz (south)
``cfg_clk``        in     1      Register port clock, 100 MHz (west)
``scan_clk``       in     1      Tester clock, 100 MHz (west)
``f_rst_n``        in     1      Fabric reset (north)
``m_rst_n``        in     1      Channel reset (south)
``cfg_rst_n``      in     1      Register port reset (west)
``scan_mode``      in     1      Test mode: every clock root takes ``scan_clk``
``scan_en``        in     1      Scan shift enable
``scan_in``        in     32     Chain inputs
``scan_out``       out    32     Chain outputs
=================  =====  =====  ==========================================================

The five clocks are asynchronous to each other. ``scan_mode`` and
``scan_en`` are low in functional operation. With ``scan_mode`` high and
``scan_en`` low (capture), the block works as in functional operation with
every clock root on ``scan_clk`` and the rate select held at ``mclk_hi``. Chains 0 to 7 are the top's (0
to 6 on ``fclk``, 7 on ``cfg_clk``) and chains 8 + 6\ *n* to 13 + 6\ *n*
are partition *n*'s (the first two on ``fclk``, the other four on the
channel clock).

3. Registers
============

Registers are 32 bits wide at word addresses. Writes to read-only or unmapped
addresses are acknowledged and ignored, and reads of unmapped addresses
return zero.

========  ==================  ====  =========================================================
Address   Name                Type  Fields
========  ==================  ====  =========================================================
0x000     ID                  RO    ``0x0BDC0100``
0x004     CONTROL             RW    bit 0 ``rate_lo`` (reset 0, by ``m_rst_n``);
                                    bits 7:4 ``fill_enable``, one per channel (reset 0xF);
                                    other bits read as zero and ignore writes
0x008     STATUS              RO    bits 3:0 channel *n* running from ``mclk_lo``;
                                    bits 7:4 channel *n* in reset; bit 8 the top's fclk logic
                                    in reset
0x010     HIT_COUNT           RO    HIT responses
0x014     MISS_COUNT          RO    MISS responses
0x018     RETRY_COUNT         RO    RETRY responses
0x01C     FILL_COUNT          RO    Fills completed (entry made VALID or BYPASS by a fill)
0x020     WRITE_COUNT         RO    ACK responses
0x024     SPLIT_COUNT         RO    Splits completed (SPLIT_DONE received)
0x028     FILL_ERROR_COUNT    RO    Fills ended by a corrupt header (tag mismatch or code 3)
========  ==================  ====  =========================================================

The counters run on ``fclk``, wrap at 2\ :sup:`32`, and are cleared by
``f_rst_n``. A counter read whose value is taken while the fclk logic is in
reset returns zero; one taken before the reset returns the count before it. Every
CONTROL field other than ``rate_lo`` is reset by ``cfg_rst_n``; ``rate_lo``
is reset only by ``m_rst_n``, so that a register-port reset never switches a
channel clock. A CONTROL write loads both fields at the edge at which it is
acknowledged. While the ``cfg_clk`` copy of ``m_rst_n`` is in reset (section
6), a CONTROL write waits without ``cfg_ack`` and is taken once the copy
leaves reset; other accesses go on. ``fill_enable`` bit *n* low makes a miss
on channel *n* return BYPASS without a fetch; groups already present are
served as usual.

4. Function
===========

4.1 Groups, lines and formats
-----------------------------

A group is 16 lines of 64 bytes, aligned to 1 KB. Each line of a present group
is held in one 32-byte slot in one of three formats against the group's
32-bit base. Word *i* of a line is bytes 4\ *i* to 4\ *i* + 3, and deltas are
signed.

====  ======  ==========================================
Code  Format  Word *i*
====  ======  ==========================================
0     ZERO    0
1     D8      base + sext(slot[8i+7:8i])
2     D16     base + sext(slot[16i+15:16i])
====  ======  ==========================================

A written line is encoded as ZERO if every word is zero, else as D8 if every
word minus the base fits a signed 8-bit delta, else as D16 if every such
difference fits 16 bits. All arithmetic is modulo 2\ :sup:`32`. A line that
fits none of them overflows and its group is split.

4.2 Request outcomes
--------------------

A request is decided in one cycle (S1) from the group's directory state, the
line's pending bit and the channel's resources. The first row that matches
applies.

=====  ======================================================  ========  ===============================
Row    Condition                                               Status    Effect
=====  ======================================================  ========  ===============================
1      Channel *c* (``addr[11:10]``) in reset                  RETRY     none
2      Group FILLING or SPLITTING                              RETRY     none
3      Group BYPASS                                            BYPASS    none
4      Group VALID, line pending                               RETRY     none
5      Group VALID, read                                       HIT       decoded line returned
6      Group VALID, write, no credit or no command entry       RETRY     none
7      Group VALID, write                                      ACK       line pending, credit taken
8      Group absent, ``fill_enable[c]`` low                    BYPASS    none
9      Group absent, fetch already running on *c*, no victim,  RETRY     none
       or no command entry
10     Group absent                                            MISS      victim becomes FILLING
=====  ======================================================  ========  ===============================

A victim is an entry that is INVALID, VALID or BYPASS with no pending line,
chosen round-robin: the first such entry at or after the one that follows the
last victim, in entry order. Each channel has four write credits and a command FIFO
of four entries. An ACKed write holds its credit until its line's new
encoding is written into the bank (UPDATE), or until the split that took it
ends (SPLIT_DONE). A line stays pending over the same span.

4.3 Fills, writes and splits
----------------------------

A MISS sends FETCH to the channel, which reads the header and then one slot
for each line that is not ZERO. A header whose tag differs from the
request's group, or whose split flag is set, ends the fill with the entry in
BYPASS; a header tag with either of its upper two bits set is a tag
mismatch. A format byte holding code 3 also ends the fill with the entry in
BYPASS, before any slot is fetched. A tag mismatch or a code 3 marks the
header as corrupt and is counted in FILL_ERROR_COUNT; a split flag alone is
not an error. Otherwise the entry
becomes VALID when its last slot is written into the bank, or at once when
all 16 lines are ZERO.

An ACKed write reads the line's old slot, and its channel merges the new
bytes, encodes the line, issues WRITE_SLOT (none for ZERO) and WRITE_HEADER
for the line's format byte, and returns the new slot. The two commands of a
line enter the channel's DFI queue in one cycle, together with the return of
the new slot, and only ``m_rst_n`` clears that queue. The line's format
code, its pending bit and the slot change in the same cycle as the bank
write, so a read accepted in any later cycle returns the new line.

A write that overflows starts a split of its group. The channel queues it
and every later write of that group, and the group answers RETRY. The top
reads all 16 lines of the group and sends them to the channel, which writes
them to memory uncompressed with WRITE_LINE, then writes the queued lines in
their ACK order, then sets the split flag with WRITE_HEADER. The group is
then BYPASS and its queued writes' credits return. Memory therefore
receives the old lines first and every ACKed write after them. Only one
split runs per channel; a second group that overflows meanwhile is queued
and split after the first.

The bank write arbiter writes returning lines into a bank in cycles where
no read uses it. A returning record that has waited 16 cycles, or a split
read that has waited 16 cycles, lowers ``l2_req_ready`` for one cycle. Hits
therefore never starve fills, writes or splits. With no returning traffic
the block accepts a read every cycle and a write every second cycle. A claim
that falls in the cycle in which a write is accepted would land on the
write's own bubble, whose slot the split engine may not use (it carries the
write's second beat); ``l2_req_ready`` then stays low for one more cycle, so
the claim gets a slot of its own. Outside reset, ``l2_req_ready`` is thus
low for two cycles in a row at most, and only behind an accepted write.

4.4 Ordering
------------

The following table gives the outcome wherever two requests or a request
and an internal event meet on one address or resource.

==========================================================  ============================================
Case                                                        Outcome
==========================================================  ============================================
Two requests in consecutive cycles to one line              The second sees the first's effect: a write
                                                            makes the line pending, so a read after it
                                                            gets RETRY until the UPDATE
Read and UPDATE of one line in one cycle                    The read is decided before the bank write
                                                            and gets RETRY
Two misses to one group in consecutive cycles               MISS, then RETRY (group FILLING)
Misses to two groups of one channel                         The second gets RETRY until the first fill
                                                            ends
Miss that needs the last command entry, split needs it too  The request wins; the split waits
Write ACKed before a split of its group starts              Queued behind the split; memory receives
                                                            it after the old lines
Writes to different groups of one channel                   Issued to DFI in ACK order, except that
                                                            writes queued by a split go out when the
                                                            split ends, after later writes to other
                                                            groups
Responses                                                   In acceptance order, six cycles each
Writes to different channels                                Order between channels is free
==========================================================  ============================================

5. Clocks and rate switch
=========================

Each partition selects its channel clock with a glitch-free mux. ``rate_lo``
reaches all four muxes; the mux synchronizes it into each source domain and
enables a side only after the other side's enable has fallen, so no output
pulse is shorter than the high or low phase of its source. ``scan_mode``
forces the ``mclk_hi`` side and replaces both sources with ``scan_clk``.

``m_rst_n`` returns every mux to ``mclk_hi`` and resets its ``mclk_lo`` side
at once, whether ``mclk_lo`` runs or not. ``mclk_lo`` may be stopped from
power-up or through an ``m_rst_n``, and may start again at any time after
the reset, also under traffic. The channels then keep running from
``mclk_hi``, and every DFI output still changes only at rising edges of
``mclk_hi``.

A rate switch is done as follows.

1. The memory controller stops issuing DFI traffic on all four channels and
   waits for outstanding read beats. Beats already in the block's
   asynchronous FIFOs may stay there.
2. The host writes CONTROL with the new ``rate_lo``.
3. The host polls STATUS until bits 3:0 equal ``rate_lo`` on every channel.
4. The memory controller resumes DFI traffic at the new rate.

No beat in the FIFOs is lost or repeated by the switch.

6. Resets
=========

Each domain has its own active-low reset, asserted asynchronously and
released synchronously inside the block. The domains and what each reset
clears are listed below.

==============  ===================================================================================
Reset           Clears
==============  ===================================================================================
``f_rst_n``     The top's fclk logic and the directory; every partition's fclk side, FIFOs, fill
                parser, re-encoder and split queue. Not the DFI command and write-data queues or
                the count of read beats owed by the scheduler
``m_rst_n``     Every partition's channel logic including the DFI queues, both sides of its FIFOs,
                the clock muxes and ``rate_lo``
``cfg_rst_n``   The register port and the CONTROL fields other than ``rate_lo``
==============  ===================================================================================

The minimum length of each reset is given below. Shorter pulses are still
taken as a whole reset, but the block is only specified for these.

==============  ==================  ================================================================
Reset           Minimum length      Reason
==============  ==================  ================================================================
``f_rst_n``     16 ``fclk`` cycles  Four synchronizer stages in fclk and in the slowest channel clock
``m_rst_n``     8 ``cfg_clk``       ``rate_lo`` on cfg_clk, both mux sides, their select
                cycles (80 ns)      synchronizers and the FIFO pointers
``cfg_rst_n``   8 ``cfg_clk``       Four synchronizer stages in cfg_clk
                cycles
==============  ==================  ================================================================

While the logic behind a port is in reset, the port accepts nothing. The
DFI ports close as ``m_rst_n`` is asserted: ``dfin_cmd_valid`` and
``dfin_wrdata_en`` are low and read beats are discarded. The L2 and register
ports close at rising edges of their own clocks, once the reset has passed
the domain's synchronizer, so that their outputs change only at those edges.
Each still takes a transfer at the first two rising edges after the
assertion and none from the third, as listed below; an assertion that
falls within a register's setup window of the first edge counts from the
next edge. A register access
acknowledged before the port closes has taken effect. At power-up the same
edges apply, and ``l2_req_ready`` and ``cfg_ack`` are undefined before them.

=====================  ==============  =====================================================
Port                   Reset           Closing, counted in rising edges after the assertion
=====================  ==============  =====================================================
L2 request             ``f_rst_n``,    ``l2_req_ready`` falls after the second ``fclk`` edge
                       ``m_rst_n``
Register port          ``cfg_rst_n``   ``cfg_ack`` falls after the third ``cfg_clk`` edge, which
                                       ends the acknowledge of an access taken at the second
CONTROL write          ``m_rst_n``     Waits from the third ``cfg_clk`` edge until the
                                       ``cfg_clk`` copy of ``m_rst_n`` leaves reset, four or
                                       five edges after the release, and is taken at the
                                       next edge
=====================  ==============  =====================================================

A CONTROL write taken at the first or second edge after ``cfg_rst_n`` or
``m_rst_n`` is asserted loads both fields, and the reset then clears the
fields that it clears (section 3). Each domain leaves reset
within eight cycles of its slowest clock (``mclk_lo`` for a partition, in
either rate) after the reset is released, and
the first access after that is served. After an ``f_rst_n`` a partition
that still owes read beats (of read commands that entered its DFI queue
before the reset) stays in reset until the last of them has arrived, so ``l2_req_ready`` rises within eight cycles of the slowest clock
after the later of the release and that beat.

What a reset alone loses:

- ``f_rst_n``: every group in the directory and every outstanding response;
  those due in the first three fclk cycles of the reset may still be given.
  Writes whose WRITE_SLOT or WRITE_HEADER has been accepted by the scheduler
  are completed with their data; ACKed writes not yet issued are lost. Read
  beats of every read command that entered the DFI queue before the reset,
  taken by the scheduler or not, are discarded when they arrive, and the
  block stays in reset until they have, so the scheduler must keep taking
  commands.
- ``m_rst_n``: ACKed writes of that channel that the PHY had not completed.
  The channel's scheduler and PHY must be reset with ``m_rst_n``, so a write
  that they had accepted may be lost even though its new encoding is already
  in the bank. The top therefore invalidates every entry of the channel,
  clears its pending bits, restores its credits and answers RETRY for it
  until the channel is out of reset.
- ``cfg_rst_n``: an access in progress on the register port.

7. Partition ports
==================

The partition ``bdc_channel`` is hardened once and placed four times. Its
ports are the top's internal interface and are given here for integration.

===========================  =====  =====  ========  =============================================
Port                         Dir    Width  Clock     Description
===========================  =====  =====  ========  =============================================
``fclk``                     in     1                Fabric clock
``f_rst_n``                  in     1                Fabric reset, raw
``m_rst_n``                  in     1                Channel reset, raw
``cmd_push``                 in     1      fclk      Write one command beat
``cmd_data``                 in     454    fclk      Command beat (section 7.1)
``cmd_space``                out    3      fclk      Free command entries seen from fclk, 0 to 4; an entry
                                                     counts as used from its record's first beat
``ret_valid``                out    1      fclk      Return record at the FIFO head
``ret_data``                 out    270    fclk      Return record (table 7.2)
``ret_pop``                  in     1      fclk      Remove the head record
``ch_ready``                 out    1      fclk      Both sides out of reset, owed beats discarded
``mclk_hi``, ``mclk_lo``     in     1                Channel clock sources
``rate_lo``                  in     1      async     Rate select from CONTROL
``rate_lo_active``           out    1      async     The mux runs from ``mclk_lo``; after it falls,
                                                     the output runs from ``mclk_hi`` within five
                                                     ``mclk_hi`` cycles
``dfi_*``                    --     --     channel   As section 2.2, without the channel digit
``scan_clk``                 in     1                Tester clock
``scan_mode``, ``scan_en``   in     1                As at the top
``scan_in``, ``scan_out``    --     6                Chains 0 and 1 on fclk, 2 to 5 on the channel
===========================  =====  =====  ========  =============================================

7.1 Command record
------------------

The 907-bit record crosses ``cmd_data`` in beats of 454 bits, each with
``cmd_push`` high: bits 453:0 in the first beat and bits 906:454 (in
``cmd_data[452:0]``, bit 453 low) in the second. A WRITE has two beats in
consecutive cycles; FETCH, WRITEBACK and SPLIT_END have one. A beat is
taken when ``cmd_push`` is high at an edge at which the partition's write
port is open, that is, neither raw reset has been asserted since the
partition last left reset. The top sends a WRITE's second beat only to a
partition that took its first. A partition closes its write port with the
assertion of ``f_rst_n`` or ``m_rst_n`` and so takes no beat in reset; a
first beat without its second leaves a half entry that is never published.
In a cycle with ``cmd_push`` low, in reset or not, ``cmd_data`` may carry
any value, and no entry takes it.
The top drives ``cmd_data`` straight from its beat register. In a one-beat
record, bits 906:454 of the entry keep what an earlier WRITE left there, or
are unknown, and no unit reads them.

========  ======  ===================================================================
Bits      Field   Use
========  ======  ===================================================================
1:0       kind    0 WRITE, 1 FETCH, 2 WRITEBACK, 3 SPLIT_END
6:2       entry   Directory entry
10:7      line    Line in the group
40:11     tag     Group tag (``addr[39:10]``)
72:41     base    Group base (WRITE, WRITEBACK)
74:73     format  Old format code of the line (WRITE, WRITEBACK)
330:75    slot    Old raw slot (WRITE, WRITEBACK)
394:331   mask    Byte mask (WRITE; zero for WRITEBACK)
906:395   data    Write data (WRITE)
========  ======  ===================================================================

7.2 Return record
-----------------

=========  =======  ==============================================================
Bits       Field    Use
=========  =======  ==============================================================
2:0        kind     0 FILL_HEADER, 1 FILL_LINE, 2 UPDATE, 3 SPLIT, 4 SPLIT_DONE
7:3        entry    Directory entry
11:8       line     Line (FILL_LINE, UPDATE)
13:12      format   Format code (FILL_LINE, UPDATE)
269:14     payload  Slot (FILL_LINE, UPDATE; for a D8 line, bits 255:128 are
                    free); header fields (FILL_HEADER); count (SPLIT_DONE, bits
                    2:0)
=========  =======  ==============================================================

The FILL_HEADER payload holds the base in bits 31:0, the 16 format codes in
bits 63:32 (line *i* in bits 33+2i:32+2i), the number of FILL_LINE records
that follow in bits 68:64, the bypass flag in bit 69 and the fill-error flag
in bit 70.
