..
   ============================================================================
   design_review.rst
   Plan review findings, fixes and coverage
   ============================================================================

============================
Woodstock-BDC Design Review
============================

1. Review Results
=================

Before design work, the plan was reviewed with only the requirements beside
it.
Each finding was shown with a concrete failing case, accepted, and fixed in
the plan. Rows 1 to 14 come from that review. Rows 15 to 19 come from a
second review, made after the floorplan and the reset design changed. Rows
20 to 25 come from a third review, of the taller top outline that the
global route called for (12.1); row 26 records the change of the partitions'
orientation that followed in detailed routing (12.2), and rows 27 to 30 the
changes that the top's detailed route and its first whole sign-off run
called for (12.1, 12.3). Rows 33 to 45 come from a fourth review, of the
command record in two beats and the L2 port rule that frees the bus for the
second beat (3.1, 5.1 to 5.3, 7.1, 7.2); the reviewer had no part in the
change and worked each case cycle by cycle from the requirements and the
changed sections. Rows 46 and 47 come from the hand-off check and the
detailed route of the floorplan change that row 46 called for. Section
numbers refer to the Woodstock-BDC Specification.

A finding is high when it loses or corrupts data, deadlocks, or cannot be
built, and medium when it fails a check or a target without losing data.
The status is open until the covering test or run exists and passes; an open
row names what is still missing.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 34 7 30 21 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With ``dfin_cmd_ready`` held low, four ACKed writes occupy all four
       entries of a channel's command FIFO. A read miss to the same channel now
       has nowhere to put its FETCH. Since the pipeline cannot wait, either the
       FETCH is dropped and its entry never leaves FILLING, or an ACKed write is
       lost. WRITEBACK and SPLIT_END had no space set aside either.
     - high
     - No command is pushed without an entry reserved beforehand. S1 takes an
       entry from the count of free entries less those already reserved, or answers
       RETRY, and the split engine pushes only into entries it has reserved (5.2).
     - Bench run splits (``dfin_cmd_ready`` low while writes and misses go to one
       channel), FIFO overflow assertion, Murphi pipeline model
     - closed
   * - 2
     - A group whose 16 lines are all ZERO returns FILL_HEADER and nothing after
       it, so no record closes the fill and the entry and the channel's fetch stay
       busy for good. A header carrying another group's tag makes the L2 retry
       after MISS without end, and a split group fetched again is filled from
       format bytes that no longer apply.
     - high
     - FILL_HEADER tells how many FILL_LINE records follow and closes a fill that
       has none. A foreign tag or a set split flag closes the fill with the entry
       in BYPASS, and a foreign tag counts as a fill error (6, 7.1).
     - Bench run splits (ZERO group, foreign tag, split header, each followed by
       another miss on that channel), bench run registers, Murphi message model
     - closed
   * - 3
     - Writes parked by a split never produce an UPDATE, so they keep their
       credits and pending bits. Four such writes leave the channel answering RETRY
       to every write, and the BYPASS entry, still holding a pending line, is
       never chosen as a victim again.
     - high
     - SPLIT_DONE reports how many parked writes were drained, and the top gives
       back that many credits and clears the group's pending bits (8).
     - Bench run splits (one and four parked writes, then four further writes to
       the channel are ACKed), Murphi message model
     - closed
   * - 4
     - The pending bit clears as soon as the UPDATE reaches the arbiter. A read
       accepted before the bank write happens then returns the old slot, perhaps
       decoded with the new format code. Setting VALID on arrival of the last
       FILL_LINE fails the same way.
     - medium
     - The format code, the pending bit and VALID are updated in the same cycle
       as the bank write (6).
     - Bench run splits (a read of the line in each cycle after the UPDATE
       arrives, with hits to the same bank), Murphi pipeline model
     - closed
   * - 5
     - A split must read 16 slots, but a steady stream of hits to one bank leaves
       that bank no idle cycle. The split stalls forever and its parked writes
       keep the channel's credits.
     - medium
     - After 16 cycles of waiting, a split-engine read forces a bubble in
       ``l2_req_ready``, as a waiting bank write does. WRITEBACK carries the raw
       slot and the partition decodes it (6, 8).
     - Bench run order (four splits under a steady same-bank hit stream
       that forces ready bubbles, each split ending), Murphi pipeline model
     - closed
   * - 6
     - When ``f_rst_n`` alone is applied, the partitions keep sending FILL_LINE
       and UPDATE records issued before it. These return credits that the reset
       top never handed out, so the command FIFO later overflows, and they can
       overwrite slots of a different group.
     - high
     - ``f_rst_n`` resets the partitions as well. ``m_rst_n`` resets the channel
       logic and both FIFO ends, and the top clears that channel's entries,
       pending bits and credits. No request is accepted while any domain behind
       the L2 port is in reset (4.3, with rows 17 and 18).
     - Bench run resets (each reset by itself in mid-traffic and all at once,
       with a request in the first cycle after each), Murphi message model
     - closed
   * - 7
     - With ``cfg_rst_n`` resetting the rate select, a register-port reset in
       ``func_lo`` moves every partition to ``mclk_hi`` in the middle of traffic,
       outside the switch procedure, and DFI beats are lost.
     - high
     - Only ``m_rst_n`` resets ``rate_lo`` (4.3).
     - Bench run resets (``cfg_rst_n`` by itself in ``func_lo`` under traffic)
     - closed
   * - 8
     - Holding the mux's gate enables at 1 by case analysis stops the clock in
       the flow's timer, because an ASAP7 ICG with a constant enable propagates no
       rising edge. No channel flop is then repaired, and the enable's gating
       check, which must be timed in both functional modes, disappears.
     - high
     - The enables carry no constant. The source that is not selected is cut at
       its gate output, or the selected one becomes a generated clock at the mux
       output (4.2).
     - ``signoff --early`` in CI at both levels, and the flow's timing report
       listing channel flops and both gating checks in ``func_hi`` and
       ``func_lo``
     - closed
   * - 9
     - ``scan_shift`` defines ``scan_clk`` alone, which leaves the flops inside
       the clock mux unclocked, and the timer reports their endpoints as
       unconstrained.
     - medium
     - Each source passes a test mux before the glitch-free mux, and
       ``scan_mode`` selects the ``mclk_hi`` side (4.1).
     - ``signoff --early`` in ``scan_shift``, scan shift simulation of every
       chain
     - closed
   * - 10
     - A reset that arrives while a unit is idle, or from an arbitrary start
       state, does not reach registers whose root gate is closed, so they keep
       their old contents.
     - medium
     - Clock gates are held open during their domain's reset, and the minimum
       reset lengths allow for the opening (4.3, 10). The command FIFO's word
       gates stay closed instead (row 48); their words are read only after a
       push has written them.
     - Four-state reset simulation, bench run resets on the netlist from a
       random start
     - closed: the four-state run passes, and the bench's resets run passes
       on the final netlists of both levels of commit 1b20c16 (root gates
       for every unit) from three random starts (make bench-random-start),
       whose fault case, the counters' gates closed through reset, fails in
       every draw
   * - 11
     - With 58% in the partitions, 52% at the top and a 3:1 outline, the strip
       for the top comes to about 38 um, less than the 42 um height of an upright
       SRAM. Raising it to 46 um drops the top to about 45%.
     - high
     - The plan laid the SRAMs R90 in a single row. Row 15 replaces this with
       upright mirrored pairs in a 46 um strip, where 2 um gaps between the
       partitions restore 52% at the top (12.1).
     - Floorplan check in CI, first top-level route of the strip
     - open: the 52% outline does not route; the taller strip routes clean, and the misses stand in row 20
   * - 12
     - Eight 5 mW SRAMs packed in one row give about 5 W/mm\ :sup:`2`. With
       bumps at a 50 um pitch the static drop reaches about 3.6%, against a top
       share of 2%.
     - medium
     - The limit is shared as 2.5% at the top and 0.5% in a partition, and bump
       sites are modelled one by one. Row 15 removed the R90 row that spread the
       SRAM current. Each bank again puts about 4.6 W/mm\ :sup:`2` into its
       area, so bump sites are placed over both banks (13).
     - Sign-off IR-drop check at both levels with the stated bump sites
     - closed: the top's IR drop at sign-off is 2.39% with the bump rows of row 30
   * - 13
     - Upright SRAMs covered 86 um of the 94 um north edges of partitions 1 and
       2, where about 1,200 pins could then be reached only on M5.
     - medium
     - The plan put a band of logic between the SRAMs and the partitions. After
       row 15, a quarter to a half of each north edge lies under SRAMs, which
       block only M1 to M4. Pins there use M5 from above, M3 pins face logic, and
       partition 0 has 1,430 pin sites for its 1,206 pins (12.3).
     - Pin-side check of the floorplan check in CI, top-level global route with
       no overflow along the partition edges
     - closed: row 23 covers it; the top routes with no violation
   * - 14
     - About 3,700 flops sit on the partition's fclk side, more than its two
       chains of 1,500 flops can take.
     - medium
     - Chains may hold 2,000 flops, and the block keeps 32 chains (11).
     - Scan shift simulation of every chain, scan check in CI
     - closed
   * - 15
     - The plan turned the SRAMs R90. A FinFET kit prints fins and gates in
       one direction only, so a macro turned by 90 degrees cannot be made,
       although its LEF allows it.
     - high
     - SRAMs stand upright (R0 and MY) in mirrored pairs facing shared
       channels, in a 46 um strip. The channels between partitions narrow to
       about 2 um, which keeps the top at 52% on a 374 x 140 um die (12).
     - Floorplan check in CI (macro orientation), DRC at sign-off
     - closed: the top's DRC at sign-off passed, with the SRAMs upright
   * - 16
     - S1 reserves the last free command entry for an accepted write in the
       same cycle as the split engine, counting on its own, takes it for a
       WRITEBACK. Two pushes meet one entry, and the FIFO overflows or the
       ACKed write is lost.
     - high
     - One free-entry count per channel serves S1 and the engine. The engine
       reserves before its SRAM read, and S1 wins the last entry (5.2).
     - Murphi pipeline model (two claims on the last entry in one cycle),
       bench run splits (``dfin_cmd_ready`` held low during a split), FIFO
       overflow assertion
     - closed
   * - 17
     - ``f_rst_n`` cleared the partition's record of DFI commands that the
       scheduler still completes. The old fetch's header beat was taken as
       the new fill's, write data went to the wrong write, and a D16 slot
       stayed marked D8 when its WRITE_HEADER was dropped.
     - high
     - The DFI command and write-data queues and the owed-beat count are reset
       by ``m_rst_n`` only. Owed beats are discarded after ``f_rst_n``, and the
       channel stays out of service until they have. WRITE_SLOT and
       WRITE_HEADER of one line enter the queue together. The scheduler is
       reset with ``m_rst_n`` (4.3).
     - Bench run resets (``f_rst_n`` with a fetch outstanding at the
       scheduler, and in each cycle of a write's DFI issue), Murphi message
       model
     - closed
   * - 18
     - ``m_rst_n`` dropped an UPDATE in flight after its WRITE_SLOT had
       reached memory. The top cleared the pending bit but kept the entry
       VALID, so a later read hit the old slot.
     - high
     - On a channel reset the top invalidates every entry of that channel,
       not only FILLING and SPLITTING ones, because the scheduler reset may
       also drop a write whose UPDATE already reached the bank (4.3).
     - Bench run resets (``m_rst_n`` with an UPDATE in flight, then a read of
       the line), Murphi message model
     - closed
   * - 19
     - Resets asserted asynchronously drove the synchronous-reset flops over
       an untimed net. Part of a FIFO cleared a cycle before the rest, and
       the FIFO showed a stale record for a cycle.
     - high
     - Each reset synchronizer is followed by two flops without asynchronous
       clear, which drive every synchronous reset, so assertion is timed
       (4.3).
     - Bench run resets (minimum length, in each cycle of a transfer between
       clocks), four-state reset simulation, sign-off crossing check
     - closed: on the layouts of commit 1b20c16 the partition's crossing
       check finds each raw reset reaching only the first stages of its
       reset and select synchronizers (12 crossings); the top's check sees
       only the top's four reset synchronizers (8 crossings) and takes the
       partitions' reset pins on their listed reason, since it does not look
       inside a partition, so the partition's check is the one that covers
       the FIFOs
   * - 20
     - The taller strip builds a die of 412.992 x 202.770 um, about 2.0:1
       against the required 3:1, 31% more area and 47.8 um more depth behind
       the beachfront in each of the 64 instances; the top starts at 27.6%
       against 52%. No check or pending row covered the aspect ratio.
     - high
     - None within this RTL: at 3:1 the die is at most 145.5 um tall, a strip
       of about 43 um, and no strip under 100 um routed. Both misses stand in
       the pending list with their figures and cause; the utilization check
       keeps failing against 52%.
     - Top utilization check, pending rows, route trial record
     - open: targets missed
   * - 21
     - The overflow that justified the strip was read with 15% held back on
       M6 and M7, the earlier trials with 25% on every layer, and the reason
       given (no pins on M6 and M7) was wrong: 483 L2 pins stand on M7.
     - medium
     - The 100 um trial was repeated at 25% on every layer (3,942 tracks over,
       no edge short of tracks) and both figures are recorded; the reason now
       names the ports on M7. A clean detailed route decides.
     - Route trial record, the router's check after detailed routing
     - closed: the detailed route has no violation and sign-off routing passed
   * - 22
     - The floorplan script cited a route trial record that did not hold the
       trials it relied on.
     - medium
     - The record now holds every trial of the taller strip with its settings
       and figures.
     - Route trial record
     - closed
   * - 23
     - Row 13's covering run asked for a global route with no overflow along
       the partition edges; the flow accepts a few hundred tracks of overflow
       against the held-back capacity there.
     - medium
     - Row 13 is covered instead by a global route with no gcell edge short
       of its tracks (a hook in the flow fails otherwise) and a detailed route
       with no router or antenna violation.
     - Global route hook, the router's check, sign-off routing group
     - closed: no gcell edge short of tracks, no router violation, sign-off routing passed
   * - 24
     - Setup at the new outline was shown only at global route with ideal
       clocks (-21 ps).
     - medium
     - Repair after the tree and on global routes in each mode, then routed
       repair.
     - Routed setup at SS in func_hi and func_lo, sign-off slack, flat timing
     - closed: sign-off slack +56.7 ps setup and +10.4 ps hold; flat timing meets every mode on the layouts of commit 078e162 (row 32)
   * - 25
     - The specification, the integration notes and the README still gave the
       52% outline, a band above the SRAMs for S0 and S5, and L2 pins over the
       banks.
     - low
     - Updated with the built outline and the L2 pin span of 390 um, which the
       L2 slice must cover.
     - Document review
     - closed
   * - 26
     - With partitions 2 and 3 mirrored, and partition 1 at 103.788 um, the
       detailed router found no access point for 1,714 partition pins: a
       mirrored copy cannot have both its M3 and its M5 pins on the top's
       tracks, and partition 1's M5 pins stood a quarter pitch off theirs.
     - high
     - Every partition upright (R0) at a multiple of 0.144 um, the least
       common multiple of the M3 and M5 pitches; the floorplan fails on any
       partition pin off its layer's tracks. The return FIFOs of partitions 2
       and 3 then lie in their east halves, 50 um further from the arbiter.
     - Floorplan stage's track check, detailed route with no violation,
       sign-off routing group and top slack
     - closed: no router violation, sign-off routing and slack passed
   * - 27
     - The router's repair buffered 33,904 nets into and over the partitions
       against crosstalk with 40,396 cells, which no limit asks for; they
       crowded the buses along the partitions' north edges, where the
       detailed route left 9,393 violations, and setup missed by 218 ps.
     - high
     - The crosstalk buffering is turned off at the top (a hook of the tools
       folder); setup at global route then read +13.8 ps and the top ended
       with 62,001 cells instead of 95,964.
     - Detailed route with no violation, sign-off routing and slack
     - closed: 0 router violations, routing and slack passed
   * - 28
     - Each 84 nm M5 pin on a partition edge is reached by a via from an M6
       track; on the kit's tracks the via's M5 plate stood 7 nm outside the
       north pins, in the partition's obstruction (687 violations).
     - high
     - The M6 tracks take an offset that puts a track through the middle of
       every M5 pin on the partitions' north and south edges; the floorplan
       fails where none does (12.3).
     - Floorplan stage's check (fails at an offset of 48 nm), detailed route
       with no violation
     - closed
   * - 29
     - The DFI ports were drawn over the partitions' pins: 2,354 ports met a
       partition pin with no buffer, and 2,344 nets had no wire and so no
       parasitics, which sign-off fails (electrical, parasitics).
     - high
     - The partitions stand 2.16 um above the die edge (2.70 um since row
       46), with rows below them for a buffer at each DFI port; every port gets a buffer, the M5
       straps there stop 1 um short of the partitions and the nets up to the
       partitions keep to M2 to M5 (12.1, 12.3).
     - Sign-off electrical and parasitics at the top
     - closed: electrical and parasitics passed at sign-off; the placement check, which had stopped on the rows' jump from the DFI port rows to the strip, passes since the finish stage adds one-site rows in the first channel at every missing height
   * - 30
     - The grid's stacks from M5 to M8 had V6 cuts 34 nm apart and M6 plates
       1.57 um across (50,534 and 798 DRC markers), and VSS dropped 3.7% at
       the north edge, 53 um from its last of three bump rows.
     - medium
     - Cuts 80 nm apart in at most six rows; bump rows centred on the die's
       height, four for each rail (12.3).
     - Sign-off drc and ir at the top
     - closed: drc and ir passed at sign-off
   * - 31
     - In scan shift the DFI ports counted from each partition's scan_clk
       pin plus mclk_hi's insertion inside it, 7.5 to 9.9 ps after the mean
       arrival of scan_clk that sign-off compares with (sdc input_delay and
       output_delay in scan_shift failed). With a register pin at the mean
       as reference instead, the DFI inputs then missed hold by 12.2 ps at
       FF, since that pin's early arrival carries the tree's derates.
     - medium
     - The DFI ports count from a virtual clock whose latency is
       mean_clock_arrival of scan_clk; the flow's multi-corner sessions
       leave their hold to sign-off, as in the functional modes.
     - Sign-off sdc and slack at the top
     - closed: sdc (36 of 36) and slack (66 of 66) passed at the top's sign-off
   * - 32
     - Flat timing of both levels missed scan-shift hold from each
       partition's channel side to its fclk side by 28.1 ps (SS) and 17.8
       ps (FF): the top reaches the two clock pins apart over derated trees,
       while the partition's constraints put them at one time. A delay at
       the top's scan_clk pins broke the DFI inputs' hold in shift instead.
     - medium
     - A last global-route pass in the partition repairs hold from its
       channel side to its fclk side in shift with 45 ps of margin
       (shift_sides.tcl); the sign-off constraints are unchanged.
     - Flat timing check in every mode at SS and FF, partition sign-off
     - closed: flat timing met in every mode (+8.8 ps hold at FF); the partition's sign-off passed (setup +4.7 ps)
   * - 33
     - A stream of writes starved the split engine. With an ACKed write offered
       every cycle to the three channels that are not splitting, every slot
       holds a write in S1 or a WRITE push in S2, so the engine never finds a
       free slot; its claimed bubble, a pulse every four cycles, fell each time
       in the cycle of a write's accept and landed on the write's own bubble,
       which the engine may not use.
     - high
     - A claim that meets an accepted write holds the L2 port closed for one
       more cycle, so the claim gets a slot of its own (5.1).
     - Bench case: a split on one channel while the L2 offers ACKed writes to
       the other three every cycle, at both accept parities; pipeline model
       (row 34)
     - closed: the splits run (``make bench-quick BENCH_TEST=splits
       BENCH_SEED=3``, and seeds 11 and 12 alike) starts the write stream
       at four successive cycles after the split's write, and each split
       ends in 370 or 387 cycles against the bound of 393 derived in the
       bench. With the held claim taken out of a copy of the port
       (``make bench-fault-split_claim``), the splits at the two offsets
       whose accepts meet the claims do not end
   * - 34
     - The pipeline model gives a claimed bubble to its owner and has no write
       bubble and no rule that keeps the engine out of the slot behind a WRITE
       push, so it cannot find row 33.
     - medium
     - Add the write bubble, the engine's free-slot rule and the claim pulse to
       the pipeline model, and check that a split ends under any request stream
       (14).
     - Protocol model run
     - closed: the pipeline model with the write bubble, the engine's slot
       rule and the held claim has no error; its fault with the claim not
       held reports the engine waiting past its bound (model README)
   * - 35
     - A write accepted just after a claimed bubble leaves ``l2_req_ready`` low
       for two cycles in a row, which the text did not allow and the bench's
       check of single bubbles failed on.
     - medium
     - Ready may be low for two cycles in a row outside reset, and only behind
       a write (5.1; Interface Datasheet 2.1, 4.3).
     - Bench check in every run: ready low after each accepted write, two low
       cycles only behind a write, never three
     - closed: every bench run passes with the check
   * - 36
     - The write-rate figure counts handshakes, RETRY included, so it checks
       the port rule but not the rate that the credits allow.
     - medium
     - Keep the handshake figure as the check of the rule (at most 500 in 1,000
       cycles) and add the fewest ACKs over 1,000-cycle windows with writes
       spread over four channels, at both clock rates, against a figure derived
       from the credit round trip (5.3).
     - Bench write phase with both figures
     - closed: the workload run (``make bench-quick BENCH_TEST=workload
       BENCH_SEED=1``, also seeds 21 and 22) reads
       ``write_accepts_per_1000_cycles`` 500 and
       ``write_acks_per_1000_cycles_hi`` and ``_lo`` 500 each, against the
       floor of 500 derived in 5.3 from the credit round trip. With one
       credit a channel (``make bench-fault-write_credits``) the ACK
       figures fall to 196 and 160 and the run fails
   * - 37
     - The partition took beats for one or two edges after a raw reset was
       asserted, because only the top's registered ``channel_up`` closed the
       port; a complete record could enter the FIFO of a partition in reset.
     - medium
     - The command FIFO's write port is closed by the partition's fclk port
       reset, which falls with the raw reset (7.2).
     - Message model: no record completes while the partition is in reset
       (its fault with the port left open is caught); bench run resets
     - closed: the model check holds and its fault fails; every bench run
       passes. An RTL assertion of the same rule fired at the first edge of
       simulations that start in reset from a random state, where the port
       reset has had no falling edge yet, and was taken out
   * - 38
     - Nothing defined when a partition has taken a first beat, and the second
       beat's safety rested on timing that the text did not state.
     - medium
     - The four facts (i) to (iv) of 7.2 are stated, and a beat is taken when
       ``cmd_push`` is high while the write port is open (Interface Datasheet
       7.1).
     - Directed resets 2 to 6 edges after a write's accept at both clock rates,
       each followed by a write in the first cycle after ``l2_req_ready``
       rises; the rate-switch probe, which rebuilds every record from its beats
       and compares it with the FIFO head
     - closed: the message model's beat checks hold and their three faults
       fail (model README); the rate-switch probe rebuilds every record from
       its beats. The resets run (``make bench-quick BENCH_TEST=resets
       BENCH_SEED=4``, also seeds 31 to 38) asserts ``f_rst_n`` and
       ``m_rst_n`` 2 to 6 edges after a write's accept at both rates, and
       the write in the cycle in which ready rises is ACKed and read back
       intact. A copy whose second-beat flag survives the reset, without the
       partition's assertion (``make bench-fault-second_beat``), takes the
       first FETCH after an ``f_rst_n`` 3 edges after the accept as the
       second beat of a half entry, so that FETCH's group stays FILLING and
       the run fails on the write to it that is never served
   * - 39
     - The bus was driven through a 2:1 mux whose select fanned out to 454 bits
       ahead of a 310 um route, a path the port budgets were not derived for.
     - medium
     - The bus is driven straight from a 454-bit beat register, with the
       WRITE's high bits in a register beside it (7.2).
     - Flat timing across the levels and the partition's port budgets at sign-
       off
     - closed: flat timing of both levels met (func_hi setup +2.4 ps at SS)
       and the partition's sign-off passed its port budgets, on the layouts
       of runs/closure_signoff.rst
   * - 40
     - The gain was not derived: halving the command bus takes away about 315
       to 395 of some 2,360 wires that cross the strip, and the worst overflow
       row, the L2 wires over the SRAMs, carries no command bus.
     - medium
     - Judge the change at global route with the new partition views on strips
       near the 52% outline, and state the strip it buys in 12.1.
     - Top outline trial record
     - closed: the outline trial record judged the change at global route
       and in one detailed route; the strip it buys is recorded there
       (none that routes in detail so far, sections 5 and 6)
   * - 41
     - Text still quoted the 907-bit bus and 1,206 north pins (12.1, 12.3), a
       write round trip of 15 cycles, engine pushes that wait, and reads
       unaffected by the port rule; the design review had no row for the
       change.
     - medium
     - 5.2, 5.3 and the Interface Datasheet 2.1 and 7 corrected; 12.1 and 12.3
       follow the outline trials.
     - Document review at the next specification change
     - closed: 5.2, 5.3, 12.3 and the Interface Datasheet corrected; 12.1
       keeps the 100 um strip that the flow builds
   * - 42
     - The command record's bit table no longer parsed (a paragraph inside the
       table).
     - medium
     - Paragraph moved above the table.
     - The documents parsed without errors or warnings
     - closed
   * - 43
     - The L2 slice sees the port rule: writes fall from about one a cycle to
       one every second cycle, RETRY and BYPASS writes included, and a request
       behind a write waits a cycle.
     - medium
     - State it as a figure in the integration notes.
     - Integration notes
     - closed: Integration Notes, section 6, gives the rule and its figures
       (at most 500 writes accepted and 500 ACKed in 1,000 cycles, a request
       behind a write waits a cycle, at most two low cycles in a row)
   * - 44
     - A one-beat record leaves the entry's high half as an older WRITE left
       it, or unknown, at the read side.
     - medium
     - No unit reads bits 906:454 of a one-beat record (Interface Datasheet
       7.1; 7.2).
     - Four-state simulation with a FETCH and a WRITEBACK into an entry that no
       WRITE has written
     - closed: ``make bench-four-state`` runs the bench's entries case in
       four states (seeds 1 to 3) and no L2 or DFI output is X. The command
       FIFO's words load only on a push, so every entry starts unknown; the
       run takes the command FIFO from a copy in which every record's first
       beat also makes the entry's high half unknown, so that bits 906:454
       of every one-beat record are X, also in an entry that an earlier
       WRITE used (tests/cases/four_state). A re-encoder that merges every
       record's data (``make bench-four-state-fault``) puts X on
       ``dfi0_wrdata``. The case is not a sign-off run, since the sign-off
       bench runs in two states
   * - 45
     - The RTL of the change was committed while this review was under way and
       before the protocol models covered the new stall.
     - medium
     - Rows 33, 37 and 39 changed the RTL after the review; the model follows
       in row 34.
     - Rows 33 to 44
     - closed: rows 33, 36, 38 and 44 are closed by their bench runs,
       row 34 by the model and row 43 by the integration notes
   * - 46
     - The top's GDS reached 23 nm below its die's south edge: the core
       started on the edge, so the bottom row's M1 and M2 rails, its cells'
       gate-cut shapes and the M5 straps' vias lay partly outside the die,
       where a neighbouring block may draw.
     - medium
     - The core starts two rows (0.54 um) above the south edge and the
       partitions 0.54 um higher (2.70 um), so that the rows keep their
       parity against the M2 tracks (12.1).
     - Hand-off check of the GDS's extent against the die area
     - closed: the hand-off check passes, 18 of 18 items, with the top's
       GDS from (0, 0) to (413.1, 205.47) um, the DEF's die area (release
       1.0; 191.43 um on release 1.1)
   * - 47
     - With the partitions moved, the offsets of the M6 tracks that put a
       track through every partition pin on M5 ran across the end of the
       pitch (39 to 63 and 0 to 1 nm); the floorplan took the middle of
       the sorted list, 50 nm, 2 nm off the run's centre, and the router
       left two end-of-line faults on M6 at a north pin of partition 2.
     - medium
     - The floorplan takes the middle of the longest run of offsets that
       fit, counted round the pitch: 52 nm, the same place against the
       pins as the 24 nm of the earlier floorplan (12.3).
     - Detailed route of the top
     - closed: the top routed with no violation on the new floorplan
   * - 48
     - While the partition's fclk side is held in reset, its command FIFO's
       entry gates are open and the entries load whatever the command bus
       carries, and the channel side reads them until its own reset arrives,
       up to two of its edges later. A SPLIT_END that no push carried can
       then stand at the head (Split Ordering Proof, ``make
       formal-split-end-window``, a trace at step 40). With the channel
       clock running, the channel side acts on such an entry for one edge
       at most, and every grant of the write issue unit waits for its
       reset's release, so by reading nothing reaches a port. If the
       channel clock pauses as the reset is asserted (during a rate
       switch), the channel side meets two such edges, and a spurious
       FETCH_HEADER or a parked line's WRITE_LINE could reach the
       scheduler under ``f_rst_n``.
     - low
     - The entries' clock gates lose their reset term and open only for a
       push, so no entry loads the command bus in reset and the channel
       side reads only records pushed before it (7.2, 10). The clock gate
       rules hold the 32 word gates closed in the fclk port reset.
     - Partition reset bench (``make own-cmd-fifo-reset``), clock gate
       rules, Split Ordering Proof's window search
     - closed: the partition reset bench runs ``bdc_channel`` alone through
       64 rate switches a run with ``f_rst_n`` asserted 2.0 to 3.3 ns after
       the change, records waiting in the command FIFO and random bits on
       ``cmd_data``. Before the change every seed failed (seed 1: "the
       scheduler accepted FETCH_HEADER for tag 08e63eb0 line 0, which no
       pushed record owes", three times); after it seeds 1 to 8 pass, with
       14 to 22 resets a run that found the channel clock paused, and its
       bad input, the reset term put back, fails again. The window search
       (``make formal-split-end-window``) finds no SPLIT_END that no push
       carried within 60 steps, and one at step 40 with the reset term put
       back
   * - 49
     - The 75 um strip's die (180.36 um) holds three VSS bump rows, since
       the grid centres its rows on the die at 25 um steps, alternating the
       rails; its north edge lies 34 um beyond the last VSS row, and VSS
       dropped 3.15% there against 2.5%.
     - medium
     - The strip is 86.13 um, whose die of 191.43 um holds four rows of
       each rail (12.1).
     - Sign-off's IR check on the layouts of both strips
     - closed: IR drop 2.42% on the layout of release 1.1
   * - 50
     - The register port acknowledged a CONTROL write on its own reset
       alone, while ``rate_lo`` loaded only once the ``cfg_clk`` copy of
       ``m_rst_n`` had left reset, three to four edges after the pin: a
       write in the first cycles after ``m_rst_n`` was acknowledged, set
       ``fill_enable`` and lost ``rate_lo``. The CONTROL load had no term
       of the register port's reset, so a write held during ``cfg_rst_n``
       switched every channel clock without an acknowledge.
     - high
     - One qualifier acknowledges a CONTROL write and loads both fields:
       the register port's timed reset and the ``cfg_clk`` copy of
       ``m_rst_n`` both released; until then the write waits (9).
     - Bench run ``port_resets``
     - closed: the run failed on the earlier RTL (CONTROL read 0xF0 after
       an acknowledged write of 0xF1 at offsets 0, 1 and 2 cycles, and
       0xF1 with every channel on ``mclk_lo`` after a write held in
       ``cfg_rst_n``) and passes on the mended RTL
   * - 51
     - The two synchronizers on the ``mclk_lo`` side of each channel clock
       mux had no reset and took only ``mclk_lo`` edges. Across an
       ``m_rst_n`` that ``mclk_lo`` did not clock, or from power-up with
       ``mclk_lo`` stopped, they could hold "select 1, ``mclk_hi`` side
       off", so the first ``mclk_lo`` edge enabled the ``mclk_lo`` side
       while the ``mclk_hi`` side ran: both gates fed the OR for two
       ``mclk_lo`` cycles, with runt pulses.
     - high
     - ``m_rst_n`` clears the select synchronizer and sets the ``mclk_hi``
       enable synchronizer on the ``mclk_lo`` side asynchronously; their
       inputs hold the same values by the release (4.1).
     - Bench run ``lo_restart``; its bad input (``tests/cases/lo_restart``)
     - closed: every seed of the run failed on the earlier RTL (DFI output
       changed between ``mclk_hi`` edges, a write beat missing at *k* + 3)
       and passes on the mended RTL, as do random starts that failed in 7
       of 10 draws before
   * - 52
     - ``l2_req_ready``, ``cfg_ack`` and the ``rate_lo`` load took terms
       that the raw resets clear at once, while under ``m_rst_n`` alone the
       L2 slice and the top's fclk logic keep running: the L2's flop and
       the S0 registers could disagree on an accept, and a clock gate
       enable could change inside its latch window.
     - high
     - The L2 and register ports close from the last stage of their
       domains' reset synchronizers, so their outputs change only at their
       clocks' edges (Interface Datasheet, section 6; 4.3).
     - Bench check that port outputs change only at rising edges of their
       clocks, in every run; bench run ``port_resets``
     - closed: the check failed in the resets, rate, registers, order and
       scan runs on the earlier RTL (``l2_req_ready`` changed between
       ``fclk`` edges) and passes in every run on the mended RTL
