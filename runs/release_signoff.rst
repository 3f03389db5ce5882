..
   ============================================================================
   release_signoff.rst
   make signoff from a clean checkout, and the placement check's rows
   ============================================================================

=============================================
Run record: make signoff from a clean checkout
=============================================

``make signoff`` ran once in a fresh clone of commit 42cb888, with its
build folder a new, empty folder outside the clone, at eight threads
(``make signoff -j2 THREADS=8``: the two levels' builds may overlap, each
tool at eight threads). It rebuilt both levels from the RTL to GDS, ran
every own check with its bad input, and then ``signoff run`` on the
partition and on the top, in that order, each into its own output folder.
Started 02:37 UTC; both levels at GDS 02:59; own checks done 03:12; the
partition's sign-off 03:12 to 04:06 (3,204 s); the top's 04:06 to 06:12
(7,563 s). The make target ended with exit status 2, since two own checks
fail (idle power, top utilization) and the top's verdict was FAIL on its
record check alone (section 5).

1. The placement check's rows
=============================

The top's placement check had failed in every whole run with an internal
error of OpenROAD's check_placement ("vector::_M_range_check: __n (which
is 736) >= this->size() (which is 373)"), listed as a tool fault. The
rows of the top stop under and over the partitions, so their heights jump
from the DFI port rows (y = 0 to 0.81 um) to the strip (from 104.76 um):
373 heights in all, and the failing index 736 is the row at y = 198.72
um. The check sizes its grid by the number of heights and indexes it by
the height itself.

A copy of the final DEF of commit 078e162 with a row one site wide at
each of the 384 missing heights, in the channel between partitions 0 and
1, passed the placement check (4 of 4, 145 s), where the same DEF
without them failed again with signoff 1.6d. The finish stage now adds
these rows after fill (commit 42cb888). The channel is a hard placement
blockage, so no cell can stand in them, and they hold none; the DEF is
otherwise unchanged (equal to that of commit 078e162 but for the 384 ROW
lines), and the GDS, netlist and parasitics are the same. A placement run
on the rebuilt layout passed, and the pending row was removed.

2. Builds
=========

Both levels came out as the layouts that the last records describe. The
partition's databases, DEF, netlist, SPEF and views equal those built by
the flow of commit 13ef64d byte for byte (its GDS has the same content
and another time stamp); the top's DEF equals that of commit 078e162 but
for the added rows, with the same netlist and parasitics.

========================================  ============  ============
Figure (flow's own reports)               bdc_channel   woodstock_bdc
========================================  ============  ============
Setup, final, func_hi, SS                 +3.8 ps       +49.4 ps
Hold, final, FF                           +10.5 ps      +8.8 ps
Router violations, antennas, open wires   0, 0, 0       0, 0, 0
========================================  ============  ============

3. Own checks
=============

``make -k own-checks own-faults`` ran on the new builds. Every bad input
failed its check as expected (reset four-state, rate switch, SLVT share,
scan shift, top utilization, flat timing, idle power).

======================================  =====================================  ======
Check                                   Figure                                 Result
======================================  =====================================  ======
Reset, four states (RTL)                no control output unknown              PASS
Rate switch, RTL (3 seeds), netlist     no beat lost or repeated, pulses >=    PASS
                                        500 ps at every mux
SLVT share                              8.0% partition, 15.2% top              PASS
Scan shift, placed, final, top          every chain, all 32                    PASS
Flat timing, every mode, SS and FF      setup +49.4 ps, hold +8.8 ps (FF),     PASS
                                        +19.8 ps (SS); insertion fclk 507.1,
                                        channel mux 470.3 ps; skew top 45.5,
                                        partitions 28.4, across 69.6 ps
Idle over full-load power               18.94% (6.604 of 34.864 mW)            FAIL
Top utilization, floorplan              26.9% against 52%                      FAIL
Top utilization, final                  33.7% (shown)                          --
======================================  =====================================  ======

4. Partition sign-off
=====================

::

   SIGNOFF PASS bdc_channel: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults

Setup slack +4.737 ps (SS), hold +10.131 ps (FF), 36,656 placed cells at
69.2%, IR drop 0.22% (1.5 mV), 0 router violations, 0 DRC violations (the
deck on 36 of 121 windows), clock skew 29.9 ps, mutants caught 93%, lines
and branches 100%, record 21 of 21 within 2% of runs/signoff.csv.

5. Top sign-off
===============

::

   SIGNOFF FAIL woodstock_bdc (not signed off): 29 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, faults

   PASS  placement    4 of 4 items passed, 243 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       20 of 21 items passed, 0 s
         fail power_mw: 90.338, recorded as 77.258 (within 1.55)

Passed: lock, size, structure (7 of 7), design, coverage, bench, equiv,
placement (4 of 4), crossings (11 of 11), rtl, gatesim, mutants, lvs,
grid, macros (11 of 11), drc (3 of 3; the deck on 177 of the die's 882
windows), parasitics, electrical (19 of 19), slack (66 of 66), corners,
power, exceptions, clocks (21 of 21), sdc (36 of 36), constrained, ir,
routing (6 of 6), levels and goals. Its main figures: setup slack +56.7 ps
(SS, func_hi and func_lo), hold slack +10.4 ps (FF), +19.9 ps in scan
shift at SS, IR drop 2.41% (16.9 mV), clock skew 30.6 ps and latency 541
ps among the top's own registers, port skew 11.7 ps, clock-pin slew 42.4
ps, 0 router and 0 DRC violations, 1,122 mm of signal wire, 67,777 placed
cells, mutants caught 93%, lines and branches 100%.

The record check compares the run's main figures with runs/signoff.csv,
which the top's third whole run wrote (runs/scan_shift_closure.rst,
section 5). Every figure agreed but the power over the workload: 90.338
mW against 77.258. The top's own cells and SRAMs read 37.258 mW in both
runs, instance for instance (the power check's instance tables are
equal); the difference, 13.08 mW, is four times the partition's own 3.27
mW. That third run had started half an hour into the partition's run of
the same GDS and read its power before the partition's report existed,
so its figure left the partitions out; the second whole run, with the
partition's report in place, had read 89.58 mW. The figure of this run is
the complete one.

A whole run with ``--record`` on the same build (the clone of commit
42cb888 and its build folder, its own output folder) renewed
runs/signoff.csv with this build's figures; in such a run the record
check is not applicable. It ran 06:13 to 07:59 (6370 s, CI running beside it
for its first 25 minutes):

::

   SIGNOFF PASS woodstock_bdc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check that the first run passed passed again with the same
figures (setup +56.7 ps, hold +10.4 ps, IR drop 2.41%, 0 router and DRC
violations), the power over the workload read 90.338 mW again, and the
committed runs/signoff.csv is the file that this run wrote.

6. Layout scripts with the router's options in hooks
====================================================

After this run, commits a738bff and 9f45c9a moved the router's own options
and checks out of both levels' layout scripts into the tools folder's hook
file (the partition's repair options, routed repair, route and wiring
checks, and both levels' tree builder bounds). Both levels were rebuilt
from scratch in a worktree of those files at eight threads, and every
stage's database equalled that of this run:

::

   sha256 (first 12)                 this run      hooks
   bdc_channel/4_cts.odb             73f7a6d73dac  73f7a6d73dac
   bdc_channel/5_route.odb           405471021fe2  405471021fe2
   bdc_channel/6_final.def           3e878a85f4f2  3e878a85f4f2
   bdc_channel/6_final.spef          97ee18f646a5  97ee18f646a5
   bdc_channel/views/bdc_channel_FF.lib  1353eae0d222  1353eae0d222
   woodstock_bdc/5_route.odb         8900fcf14c5c  8900fcf14c5c
   woodstock_bdc/6_final.def         9b946142d610  9b946142d610
   woodstock_bdc/6_final.v           4fcf5a78a91d  4fcf5a78a91d
   woodstock_bdc/6_final.spef        606360a0177d  606360a0177d

Both GDS files compared equal in content (KLayout's layout comparison);
they differ only in their time stamps. So this run stands for the
layouts of the later commits too.
