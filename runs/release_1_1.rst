..
   ============================================================================
   release_1_1.rst
   Release 1.1: the top on a strip of 86 um, from a clean checkout
   ============================================================================

==========================================
Run record: release 1.1 from a clean clone
==========================================

Release 1.1 is commit 02353ae. Its layouts differ from those of release
1.0 (runs/release_1_0.rst) in the top's outline alone: the strip above
the partitions is 86.13 um instead of 100.17 um, which gives a die of
413.1 x 191.43 um (79,080 um\ :sup:`2`, 2.16:1) with four bump rows of
each rail (runs/woodstock_bdc_strip_trial.rst, section 6). The RTL, the
partition's layout and the bench are those of release 1.0. Between the
two releases the ECO stage gained a fix for hold buffers removed before a
path is walked (commit 86204da; both levels' ECO still finds nothing to
repair), and the own checks gained the clock gate rules.

1. How it ran
=============

A fresh clone of the repository at commit 02353ae, with its build folder
a new, empty folder outside it, an empty home folder and only PATH and
the kit's variables set:

- ``make bdc_channel-layout woodstock_bdc-layout THREADS=8``: both levels
  from their sources to GDS, 22:00 to 22:31 UTC (1,873 s).
- ``signoff run signoff/bdc_channel.toml`` without ``--record``, since
  the partition's figures had not moved (its layout is that of release
  1.0: final DEF d3c202f907e0), 22:30 to 23:10 UTC, with
  ``make -k own-checks own-faults`` beside it.
- ``signoff run signoff/woodstock_bdc.toml --record``, since the top's
  figures had moved, from 23:10 UTC, after the partition's run had
  written the verdict that the top's levels check reads.
- ``signoff run signoff/woodstock_bdc.toml`` without ``--record`` on the
  same build, after the recording run, with the clone brought forward to
  commit 28d5869, whose commits change the specification, the pending
  reasons, the strip trial record and the own checks (the split ordering
  proof), but no input of a layout stage or of the sign-off's bench.

These are the runs that ``make signoff`` makes, run by hand so that the
partition's run goes without ``--record``. The top's final DEF (sha256
fe8d96eab992) equals that of the build that first ran the strip (strip
trial record, section 6) byte for byte. The committed runs/signoff.csv is
the file that the top's recording run wrote.

2. Layouts
==========

Setup at SS and hold at FF from the flow's final reports (extracted
wires, one session a mode).

=============  ======================  ==========  =========  ==================  ==============
Level          Stage                   Setup (ps)  Hold (ps)  Scan shift hold     Router
=============  ======================  ==========  =========  ==================  ==============
bdc_channel    Final, func_hi/func_lo  +4.5        +11.2      +5.9                0 violations
woodstock_bdc  Final, func_hi/func_lo  +2.3        +13.4      +13.4               0 violations
=============  ======================  ==========  =========  ==================  ==============

The ECO stage found nothing to repair at either level.

Cells by origin on the final layouts (standard cells without fill):

==============  ===========  =============  ==========================
Group           bdc_channel  woodstock_bdc  woodstock_bdc, release 1.0
==============  ===========  =============  ==========================
Synthesized     24,209       35,142         35,155
Port buffers    1,333        3,592          3,592
Repair          2,295        9,814          9,693
Hold            6,500        22,938         20,310
Clock tree      397          501            478
Taps and ties   1,296        4,514          5,035
Total           36,030       76,501         74,263
==============  ===========  =============  ==========================

The shorter strip costs the top 2,628 more hold buffers and 121 more
repair buffers, and saves 521 taps. Where the hold buffers come from is
in the strip trial record, section 4.

3. Own checks
=============

``make -k own-checks own-faults`` on the final netlists and parasitics,
beside the partition's run (22:30 to 00:54 UTC, 8,607 s, exit status 2 from the
top utilization alone):

==================================  ==============================================  ======
Check                               Result                                          Status
==================================  ==============================================  ======
Reset x-check (four-state)          XCHECK PASS                                     pass
Rate switch, RTL (3 seeds) and      RATE PASS                                       pass
netlist
SLVT share                          8.2% partition, 10.4% top (limit 32%)           pass
Scan shift, placed, final, top      32 of 32 chains at the top                      pass
Flat timing across the levels       setup +2.8 ps (func_hi and func_lo, SS), hold   pass
                                    +28.4 (SS), +11.2 (FF), scan_shift hold +10.2
                                    (FF); fclk insertion 504.9 ps, channel clock
                                    451.1 ps; skew within the top 72.5 ps, within
                                    a partition 28.4 ps, across levels 58.6 ps at
                                    most
Idle over full-load power           10.76% (3.389 of 31.482 mW)                     pass
Top utilization at start            31.1% against 52% (final 39.8%, shown)          fail
Hand-off views                      partition 28 of 28, top 18 of 18 (the top's     pass
                                    GDS from (0, 0) to (413.1, 191.43) um)
Four-state entries case             BENCH PASS, seeds 1 to 3                        pass
Random-start resets, netlists       BENCH PASS, draws 1 to 3                        pass
Clock gate rules                    GATE RULES PASS on the workload, resets and     pass
                                    rate runs
Every bad input                     fails as it must (20 cases)                     pass
==================================  ==============================================  ======

The top utilization failure is listed in signoff/pending
(top_utilization). The split ordering proof (``make formal-split-end``
and its bad inputs) joined the own checks after the release commit and
ran on the main line (section 7).

4. Partition sign-off
=====================

::

   SIGNOFF PASS bdc_channel: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults

   PASS  record       25 of 25 items passed, 0 s

Every figure agreed with the run table of release 1.0: setup slack +12.2
ps (SS), hold +7.1 ps (FF), clock skew 28.0 ps, port skew 16.0 ps, 34,739
placed cells, power 4.254 mW over the workload, IR drop 0.22%, 0 router
and 0 DRC violations; run 22:30 to 23:10 UTC (2,184 s).

5. Top sign-off
===============

::

   SIGNOFF OPEN woodstock_bdc (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  goals        1 of 2 items passed, 0 s
         fail die_area_um2: 79080 (at most 64120) [open: ...]

Every check but the goals passed: lock, size, structure (7 of 7), design,
bench (16 of 16), placement (4 of 4), equiv, coverage, crossings (11 of
11), rtl, gatesim (18 of 18), lvs, grid, mutants, power, parasitics,
electrical (19 of 19), slack (66 of 66), corners, macros (11 of 11), ir,
drc (3 of 3), exceptions, clocks (21 of 21), sdc (36 of 36), constrained
(26 of 26), routing (6 of 6) and levels, which read the partition's run
of section 4. The goals check fails on the die area alone, which
signoff/pending lists, so the verdict is OPEN; the reason that the check
printed is the pending row of the release commit, which still gave
release 1.0's figure (the row was renewed in commit 28d5869). Its main
figures: setup slack +10.5 ps (SS), hold slack +13.2 ps (FF), scan shift
hold +28.1 ps at SS and +13.2 ps at FF, clock skew 39.2 ps and latency
564 ps among the top's own registers, port skew 18.2 ps, clock-pin slew
42.5 ps, IR drop 2.42% (17.0 mV), power 96.6 mW over the workload (each
partition counted with the 4.254 mW of its own run), 71,995 placed cells
at 71.6%, 999 mm of signal wire, 0 router and 0 DRC violations, mutants
caught 93.3% (95% in control logic), lines 99.9% and branches 99.7%; run
23:10 to 00:24 UTC (4,394 s, with the own checks beside it). It wrote 23
figures to runs/signoff.csv, which is committed as the run wrote it.

6. Plain whole run of the top
=============================

After the recording run, ``signoff run`` without ``--record`` ran on the
same build, from 00:29 UTC:

::

   SIGNOFF OPEN woodstock_bdc (not signed off): 29 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, faults

   PASS  record       25 of 25 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
         fail die_area_um2: 79080 (at most 64120) [open: 79,080 um2 ...]

The record check passed on all 25 figures, every other check passed as in
the recording run, and the goals check stays open on the die area goal
alone, now with the renewed pending reason (5,211 s).

7. What was not run or stays open
=================================

- The own checks ran at the release commit, before the split ordering
  proof joined them; on the main line (commit 28d5869) the proof passed
  and its two bad inputs failed as they must (``make formal-split-end
  formal-split-end-faults``, 405 s), and its reach run found a full split
  followed by the queued group's SPLIT at step 155 (``make
  formal-split-end-reach``, 2,278 s).

- The die area goal, the 52% start and the 3:1 outline stay missed, as
  signoff/pending gives: 79,080 um\ :sup:`2` against at most 64,120.
- The mutant check's survivors and their tests: top 8, 90 and 24 are
  caught by the clock gate rules (an own check, which the sign-off's
  mutant check does not run), and partition 11 is shown unable to act
  outside a channel reset by the split ordering proof (tests/formal).
- The sign-off bench runs in two states; the four-state entries case runs
  in the own checks (design review row 44).
