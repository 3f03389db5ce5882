..
   ============================================================================
   release_1_0.rst
   Release 1.0: make signoff from a clean checkout of the release commit
   ============================================================================

==========================================
Run record: release 1.0 from a clean clone
==========================================

Release 1.0 is commit 96d84d3. Its layouts differ from those of
runs/closure_signoff.rst (commit 1b20c16) by the top's floorplan alone:
the core starts two rows (0.54 um) above the die's south edge and the
partitions stand 0.54 um higher, at y = 2.70 um, so that the top's GDS
lies within its die (design review row 46), and the M6 track offset is
taken from the middle of the circular run of offsets that fit (row 47).
The RTL is that of commit 1b20c16. The bench gained the directed cases of
review rows 33, 36, 38 and 44 (a split under a stream of writes, the
fewest ACKed writes over 1,000 cycles at both channel rates, resets two
to six edges after a write's accept, and a four-state run of the entries
case).

1. How it ran
=============

A fresh clone of the repository, with its build folder a new, empty
folder outside it, an empty home folder and only PATH and the kit's
variables set. The layouts were built first in that clone at commit
96fd818 (``make -j2 THREADS=8 bdc_channel-layout woodstock_bdc-layout``,
15:28 to 15:51 UTC); the clone was then brought forward to commit 96d84d3,
whose later commits change the bench, the own checks' make fragments,
``make signoff`` and documents, but no input of a layout stage, so that
``make -j2 THREADS=8 signoff SIGNOFF_FLAGS=--record`` (from 16:01) found
every stage current by its content stamps and rebuilt none. That target
runs ``signoff run`` on the partition and then the top, each with
``--record`` into its own output folder, with the own checks and their
bad inputs running beside them (``make -k own-checks own-faults``).

Both runs used ``--record``, since the figures of runs/signoff.csv had
moved: the top's layout changed with its floorplan, and the bench's
longer workload moved both levels' bench and power figures (the
partition's power over the workload read 4.254 mW against 3.439 mW before,
from the same layout). A run with ``--record`` writes its figures to the
run table and leaves its record check not applicable; it runs every other
check. The committed runs/signoff.csv is the file that these two runs
wrote.

Each level's layout equals that of the build in the main working folder
at the same commit byte for byte (final DEF and netlist of both levels;
sha256 of the top's 6_final.def 445271ee08a7, of the partition's
d3c202f907e0), and the partition's equals that of closure_signoff.

2. Layouts
==========

Setup at SS and hold at FF from the flow's final reports (extracted
wires, one session a mode).

=============  ======================  ==========  =========  ==================  ==============
Level          Stage                   Setup (ps)  Hold (ps)  Scan shift hold     Router
=============  ======================  ==========  =========  ==================  ==============
bdc_channel    Final, func_hi/func_lo  +4.5        +11.2      +5.9                0 violations
woodstock_bdc  Final, func_hi/func_lo  +5.0        +12.9      +12.9               0 violations
=============  ======================  ==========  =========  ==================  ==============

The ECO stage found nothing to repair at either level. The top's first
build with the new core margin took the M6 track offset from the middle of
the sorted list of offsets that fit (50 nm); the router then left two
end-of-line faults on M6 at partition 2's pin ``cmd_data[114]``, and 39
partition pins with no wire ending inside them. With the offset at the
run's centre (52 nm, the same place against the pins as the 24 nm of the
earlier floorplan) the top routed clean.

Cells by origin on the final layouts (standard cells without fill):

==============  ===========  =============
Group           bdc_channel  woodstock_bdc
==============  ===========  =============
Synthesized     24,209       35,155
Port buffers    1,333        3,592
Repair          2,295        9,693
Hold            6,500        20,310
Clock tree      397          478
Taps and ties   1,296        5,035
==============  ===========  =============

The top's 20,310 hold buffers are the largest group after its own logic.
A trace of each one forward to the first cell that is not a hold buffer
(final netlist) finds three kinds of endpoint: the scan inputs (SI) of
the top's registers, about 7,200 of the buffer-to-endpoint links, which
only the scan_shift passes need; the D pins of the L2 port's input
registers, about 2,500; and the D pins of the request pipeline, bank
write arbiter, command path and base file (about 8,300), many of them on
the buses from the partitions. The share that a chain order by clock
arrival, or a hold check of shift paths that the sign-off does not ask
for, would save was not measured; the groups stand as they are.

3. Own checks
=============

``make -k own-checks own-faults`` on the final netlists and parasitics:

==================================  ==============================================  ======
Check                               Result                                          Status
==================================  ==============================================  ======
Reset x-check (four-state)          XCHECK PASS                                     pass
Rate switch, RTL (3 seeds) and      RATE PASS                                       pass
netlist
SLVT share                          8.2% partition, 8.0% top (limit 32%)            pass
Scan shift, placed, final, top      32 of 32 chains at the top                      pass
Flat timing across the levels       setup +5.6 ps (func_hi and func_lo, SS), hold   pass
                                    +31.0 (SS), +11.2 (FF), scan_shift hold +7.8
                                    (FF); fclk insertion 497.6 ps, channel clock
                                    447.2 ps; skew within the top 56.1 ps, within
                                    a partition 28.8 ps, across levels 56.9 ps at
                                    most
Idle over full-load power           11.34% (3.407 of 30.047 mW)                     pass
Top utilization at start            26.9% against 52% (final 33.7%, shown)          fail
Hand-off views                      partition 28 of 28, top 18 of 18 (the top's     pass
                                    GDS from (0, 0) to (413.1, 205.47) um)
Four-state entries case             BENCH PASS, seeds 1 to 3                        pass
Random-start resets, netlists       BENCH PASS, draws 1 to 3                        pass
Every bad input                     fails as it must (14 cases)                     pass
==================================  ==============================================  ======

The top utilization failure is listed in signoff/pending
(top_utilization).

4. Partition sign-off
=====================

::

   SIGNOFF PASS bdc_channel: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

Setup slack +12.2 ps (SS), hold +7.1 ps (FF), clock skew 28.0 ps, port
skew 16.0 ps, 34,739 placed cells at 67.4%, power 4.254 mW over the
workload, IR drop 0.22% (1.5 mV), 0 router and 0 DRC violations (the deck
on 36 of 121 windows), mutants caught 93.3% (control logic 100%), lines
99.8% and branches 99.5%; run 16:01 to 16:40 UTC. The mutant check's
survivors are 11 (the dispatcher's wait for an idle split queue before
SPLIT_END) and 17 (a split step that needs no DFI space waiting for it).

5. Top sign-off
===============

::

   SIGNOFF OPEN woodstock_bdc (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  goals        1 of 2 items passed, 0 s
         fail die_area_um2: 84880 (at most 64120) [open: ...]

Every check but the goals passed: lock, size, structure (7 of 7), design,
bench (16 of 16), equiv, coverage, placement (4 of 4), crossings (11 of
11), rtl, gatesim (18 of 18), mutants, lvs, grid, power, macros (11 of
11), parasitics, electrical (19 of 19), drc (3 of 3; the deck on 177 of
the die's 882 windows), slack (66 of 66), corners, ir, exceptions, clocks
(21 of 21), sdc (36 of 36), constrained (26 of 26), routing (6 of 6) and
levels. The goals check fails on the die area alone, which
signoff/pending lists, so the verdict is OPEN. Its main figures: setup
slack +7.9 ps (SS), hold slack +12.8 ps (FF), scan shift hold +30.5 ps at
SS and +12.8 ps at FF, clock skew 64.3 ps and latency 550 ps among the
top's own registers, port skew 42.5 ps, clock-pin slew 39.9 ps, IR drop
2.39% (16.8 mV), power 95.2 mW over the workload (each partition counted
with the 4.254 mW of its own run), 69,237 placed cells at 66.4%, 933 mm of
signal wire, 0 router and 0 DRC violations, mutants caught 93.3% (90% in
control logic), lines 99.9% and branches 99.7%; run 16:41 to 18:06 UTC
(5,113 s, the timing audits of exceptions, clocks, sdc and constrained
taking 49 minutes of it).

``make signoff`` ended with exit status 2: the own check of the top
utilization fails (section 3), as signoff/pending lists.

6. Plain whole runs
===================

After the recording runs, ``signoff run`` without ``--record`` ran on the
same build and commit, each level into an output folder of its own, the
partition from 18:02 and the top from 18:27 UTC:

::

   SIGNOFF PASS bdc_channel: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults

The partition's record check passed: every figure of the run agreed
with the run table that the recording run had written.

::

   SIGNOFF OPEN woodstock_bdc (not signed off): 29 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, faults

   PASS  record       25 of 25 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
         fail die_area_um2: 84880 (at most 64120) [open: ...]

The top's record check passed on all 25 figures, every other check
passed as in the recording run, and the goals check stays open on the
die area goal alone (5,262 s to the last check, with the partition's run
and CI beside it).

7. What was not run or stays open
=================================

- CI (``make test``) passed on commit 3cd16cb in 1,163 s, which runs the
  lock, design, bench, mutant and coverage checks of both levels and the
  early sign-off.
- The die area goal, the 52% start and the 3:1 outline stay missed, as
  signoff/pending gives; the floorplan change of this release adds 0.54 um
  to the die's height (84,880 um\ :sup:`2` against 84,657).
- Six mutants survive the sign-off's draws at the two levels (top 8, 24,
  90 and 107; partition 11 and 17). By reading the RTL, not by proof: four
  change no value at a port (the reset terms of the re-encoder's s1 gate
  and a split queue slot's gate, whose registers load again before any
  use; the DFI read path's busy stuck at 1, which only keeps a root gate
  open; the dispatcher's wait before SPLIT_END, which the top never
  reaches while a drain runs), and two (17 and 107) delay a split step,
  which the release's bench did not resolve. Commits after the release
  add two cases to the order run that bound those steps (a queued
  group's SPLIT while the scheduler takes no write data; parked lines
  while a fill holds every return entry), each with a bad input that
  applies the mutant and fails; the release's sign-off runs did not read
  them.
- The sign-off bench runs in two states; the four-state entries case runs
  in the own checks, on a copy of the command FIFO whose high words skip
  their load in reset (design review row 44).
