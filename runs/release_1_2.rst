..
   ============================================================================
   release_1_2.rst
   Release 1.2: four reset and clock faults mended, the register and scan
   pins on the west edge, both levels laid out anew from a clean checkout
   ============================================================================

==========================================
Run record: release 1.2 from a clean clone
==========================================

Release 1.2 is commit ad27c99. Its RTL differs from that of release 1.1
(commit 02353ae, runs/release_1_1.rst) in four mends, each with a test of
the project's own that failed on the earlier RTL and passes on this one
(section 1). Its top places every register and scan pin on the west edge,
and the partition's sign-off configuration holds the port budgets that the
partition's constraints apply (section 2). Both levels were laid out anew
(section 3) and signed off with every own check beside them (sections 4
to 6). The outline is that of release 1.1.

No script or patch of an earlier ECO or metal change stands outside the
flow: the ECO stage of each level (``flow/*/eco.tcl``) runs in every build,
and it found nothing to repair at either level of this release.

1. The mends and their tests
============================

====  ==============================================  ====================================  ===============================================
Item  Fault                                           Mend                                  Test: before the mend / after it
====  ==============================================  ====================================  ===============================================
1     A CONTROL write was acknowledged while          One qualifier acknowledges a          Bench run ``port_resets`` (top): CONTROL read
      ``rate_lo`` was still held by the ``cfg_clk``   CONTROL write and loads both          0xF0 after an acknowledged write of 0xF1 at
      copy of ``m_rst_n``, and a write held during    fields: both timed resets released;   offsets 0, 1 and 2 cfg_clk cycles after
      ``cfg_rst_n`` loaded ``rate_lo``                the write waits until then            ``m_rst_n``, and 0xF1 with every channel on
                                                                                            ``mclk_lo`` after a write held in ``cfg_rst_n``
                                                                                            / passes
2     The ``mclk_lo`` side's synchronizers of each    ``m_rst_n`` clears the select         Bench run ``lo_restart`` (top, both levels'
      channel clock mux kept their state across an    synchronizer and sets the             bench): "channel 0: DFI output changed at
      ``m_rst_n`` that ``mclk_lo`` did not clock, so  ``mclk_hi`` enable synchronizer on    3560.752 ns, not at a rising edge of mclk_hi"
      both sides drove the channel clock when         the ``mclk_lo`` side                  and a write beat missing at *k* + 3, every
      ``mclk_lo`` started again                                                             seed 1 to 20; random starts failed in 7 of 10
                                                                                            draws / passes, every seed and draw
3     ``l2_req_ready``, ``cfg_ack`` and the           The L2 and register ports close from  Bench check in every run that the L2 and
      ``rate_lo`` load fell with the raw resets       the last stage of their domains'      register ports' outputs change only at rising
      while both sides of the L2 port kept running    reset synchronizers                   edges of their clocks: "l2_req_ready changed at
                                                                                            795.900 ns, between rising edges of fclk" in
                                                                                            the resets, rate, registers, order and scan
                                                                                            runs / passes in all 11 runs
4     The partition's command FIFO words loaded the   The word gates open only for a push   Partition reset bench (``make
      command bus while the fclk side was in reset,                                         own-cmd-fifo-reset``, ``bdc_channel`` alone):
      and the channel side could read one as a                                              "the scheduler accepted FETCH_HEADER for tag
      record that no push carried                                                           08e63eb0 line 0, which no pushed record owes"
                                                                                            at every seed / passes, seeds 1 to 8
====  ==============================================  ====================================  ===============================================

Each test stays in the project (the bench runs in the design files, the
partition reset bench in CI), and each has a bad input that puts the old
RTL back and fails (tests/cases/lo_restart, cmd_fifo_reset, cmd_word_reset,
split_end_window; the port_resets run failed on the RTL before its mend,
as its commit records). The clock gate rules now hold the 32 command FIFO
word gates closed in their reset, the four-state entries case starts from
an entry whose high half is unknown after every first beat, and the split
ordering proof's window search finds no SPLIT_END that no push carried.

2. Pins and budgets
===================

Every register and scan pin of the top is on the west edge (148 pins, M4
and M6, y = 104.24 to 190.39 um); CI builds the top's floorplan and holds
every port to its edge (``ci-top-pins``), and its bad input (``scan_out[20]``
on the east edge) fails. In the functional modes ``scan_in`` is held at a
constant and ``scan_out`` keeps the 1 ns bound of an asynchronous port,
the most that the sign-off's limits allow a maximum delay. A 5 ns bound
tried on the way failed those limits in CI's early sign-off (sdc:
set_max_delay 5 ns, at most 1); a clocked output delay with a false path,
tried before it, would have been an exception inside one clock.

The partition's sign-off configuration now holds the budgets that its
constraints apply. At 750 ps for ``ret_pop``, the routed partition of the
mended RTL missed the path to the return FIFO head's gates by 3.0 ps at
sign-off (4 endpoints, func_hi and func_lo, SS), and the routed ECO found
no move that gained. Two trials put a delay buffer ahead of those gates'
clock pins after the tree: with BUFx4 the sign-off's setup slack was +3.2
ps (the gates' clock came 40 ps later, but hold repair then put two
buffers on ``ret_pop``), with BUFx6f -10.6 ps on ``ret_pop`` to the read
pointer; neither was adopted. Flat timing across both levels on the
layouts of the first try put the top's part of the loop (from the
partition's ``ret_valid`` through the bank write arbiter back to
``ret_pop``) at 418 ps of its 520 ps, with 182 ps of slack on the loop, so
the loop's split moved 20 ps to the partition: ``ret_pop`` 730 ps in the
constraints and 0.73 ns in the configuration, the partition 240 ps and
the top 500 ps.

3. How it ran
=============

A fresh clone of the repository at commit ad27c99, with its build folder
a new, empty folder outside it and an empty home folder, ran ``make
signoff SIGNOFF_FLAGS=--record THREADS=8`` from 11:10 UTC: both levels
from their sources to GDS (about 15 minutes), then ``signoff run --record``
on the partition (11:27 to 12:06 UTC) and on the top (12:06 to 12:56 UTC),
with ``make -k own-checks own-faults`` beside them; the whole run took
7,801 s and exited with status 2 from two own checks, the top utilization
(pending) and the idle power check's annotated pins (section 5). An earlier clean build of commit f27a2ff was stopped
before its sign-off, when CI's early sign-off found the 5 ns bound on
``scan_out`` over the limits (section 2); its partition's final DEF equals
this release's byte for byte.

The idle power check of the release run failed on its own bar for
annotated pins (section 5). Its method changed at commit 7d7f2d3 (the
netlist windows start from a random two-state draw), which touches no
layout input, and the check then ran on the release's final netlists and
parasitics from the main line, with its bad input.

Both levels' runs were recording runs, so their record checks compared
nothing; the committed runs/signoff.csv is the file that they wrote. No
plain whole run followed.

4. Layouts
==========

Setup at SS and hold at FF from the flow's final reports (extracted
wires, one session a mode).

=============  ======================  ==========  =========  ==================  ==============
Level          Stage                   Setup (ps)  Hold (ps)  Scan shift hold     Router
=============  ======================  ==========  =========  ==================  ==============
bdc_channel    Final, func_hi/func_lo  +1.6        +10.3      +10.3               0 violations
woodstock_bdc  Final, func_hi/func_lo  +13.9       +8.0       +8.0                0 violations
=============  ======================  ==========  =========  ==================  ==============

The ECO stage found nothing to repair at either level. Final DEFs: sha256
d0c4050de163 (partition) and e907419416ee (top).

Cells by origin on the final layouts (standard cells without fill):

==============  ===========  =============  ==========================
Group           bdc_channel  woodstock_bdc  woodstock_bdc, release 1.1
==============  ===========  =============  ==========================
Synthesized     24,282       35,513         35,142
Port buffers    1,321        3,583          3,592
Repair          2,589        10,282         9,814
Hold            6,929        23,269         22,938
Clock tree      342          462            501
Taps and ties   1,296        4,515          4,514
Total           36,759       77,624         76,501
==============  ===========  =============  ==========================

5. Own checks
=============

``make -k own-checks own-faults`` on the final netlists and parasitics,
beside the sign-off runs:

==================================  ==============================================  ======
Check                               Result                                          Status
==================================  ==============================================  ======
Reset x-check (four-state)          XCHECK PASS                                     pass
Rate switch, RTL (3 seeds) and      RATE PASS; shortest pulse 500 ps on every       pass
netlist                             channel
Partition reset bench (3 seeds)     CMD FIFO RESET PASS                             pass
SLVT share                          7.6% partition, 11.9% top (limit 32%)           pass
Scan shift, placed, final, top      32 of 32 chains at the top, longest 1,968       pass
Flat timing across the levels       setup +14.4 ps (func_hi and func_lo, SS), hold  pass
                                    +22.7 (SS), +8.0 (FF), scan_shift hold +1.3
                                    (SS), +5.2 (FF); fclk insertion 547.1 ps,
                                    channel clock 462.6 ps; skew within the top
                                    53.5 ps, across levels 70.2 ps at most
Idle over full-load power           11.34% (3.565 of 31.434 mW), with 94.03% and    fail
                                    94.58% of the pins annotated, under the
                                    check's 95%
Idle over full-load power, from a   11.34% (3.565 of 31.434 mW), 100% of the pins   pass
random start (commit 7d7f2d3)       annotated; its bad input fails (28.67%)
Top utilization at start            31.2% against 52% (final 39.9%, shown)          fail
Hand-off views                      partition 28 of 28, top 18 of 18                pass
Four-state entries case             BENCH PASS, seeds 1 to 3                        pass
Random-start resets, netlists       BENCH PASS, draws 1 to 3                        pass
Clock gate rules                    GATE RULES PASS on the workload, resets and     pass
                                    rate runs
Split ordering proof                proved by k-induction (18 s); reach run: a      pass
                                    queued group's SPLIT at step 155; window
                                    search: no SPLIT_END that no push carried
                                    in 60 steps
Every bad input                     fails as it must (26 cases)                     pass
==================================  ==============================================  ======

The top utilization failure is listed in signoff/pending
(top_utilization). The idle power check's four-state runs left 49,244
pins (full load) and 44,679 (idle) on nets unknown for over 10% of the
window, 3,864 nets in each partition, nearly all behind the split queue's
slots: since the command FIFO words no longer load the command bus in
reset, the re-encoder stages that load in reset take unknown words and
the slots keep them until a split parks a line. The ratio was the same in
both methods.

6. Sign-off
===========

Partition, recording run:

::

   SIGNOFF PASS bdc_channel: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

Setup slack +34.2 ps (SS), hold +9.2 ps (FF, scan shift; +10.2 ps in the
functional modes), clock skew 26.3 ps, port skew 18.9 ps, 35,468 placed
cells, power 4.293 mW over the workload, IR drop 0.21% (1.5 mV), 0 router
and 0 DRC violations, mutants caught 96.7% (100% in control logic; the
survivor is 11), lines 99.8% and branches 99.5%; its last check ended 1,983 s into the run.

Top, recording run:

::

   SIGNOFF OPEN woodstock_bdc (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  goals        1 of 2 items passed, 0 s
         fail die_area_um2: 79080 (at most 64120) [open: ...]

Every check but the goals passed, lock and levels among them (the
latter read the partition's verdict above). Its main figures: setup slack
+11.1 ps (SS), hold slack +7.0 ps (FF, scan shift), scan shift hold +24.5
ps at SS, clock skew 45.1 ps, port skew 28.3 ps, clock-pin slew 43.3 ps,
IR drop 2.46% (17.2 mV, VSS; VDD 1.99%), power 96.6 mW over the workload,
73,118 placed cells at 71.7%, 963 mm of signal wire, 0 router and 0 DRC
violations, mutants caught 93.3% (90.0% in control logic), lines 99.9%
and branches 99.7%; its last check ended 3,374 s into the run. The reason that the goals check printed is
the pending row of the release commit, which names release 1.1's layouts
for the same die (the row was renewed after it). The mutant check's
survivors are top 8, 24, 90 and 109.

7. What was not run or stays open
=================================

- The die area goal, the 52% start and the 3:1 outline stay missed, as
  signoff/pending gives: 79,080 um\ :sup:`2` against at most 64,120.
- The mutant check's survivors: top 8, 90 and 24 are caught by the clock
  gate rules (an own check, which the sign-off's mutant check does not
  run); partition 11 is shown unable to act outside a channel reset by the
  split ordering proof; top 109, new in this release's draw (the reset of
  the split queue's order list removed), has no test or proof yet: by
  reading, every use of the list is qualified by the queue's count.
- No plain whole run of either level followed the recording runs, so the
  record checks compared nothing in this release.
- The partition reset bench, the port_resets and lo_restart bench runs and
  the bench's port edge check run on the RTL; the sign-off's gate-level
  simulation runs the bench, these runs included, on the netlists.
