..
   ============================================================================
   woodstock_bdc_strip_trial.rst
   The top on a 75 um strip, and where its hold buffers come from
   ============================================================================

==============================================
Run record: the top on a strip of 75 um
==============================================

Release 1.0 builds the top on a strip of 100.17 um (die 413.1 x 205.47 um,
84,880 um\ :sup:`2`), and the 52% outline (a strip of 50.22 um) did not
close (runs/woodstock_bdc_outline_trial.rst). This record is of the strip
between them, 75.06 um, built through detailed routing and timed by part
of the sign-off, and of three variants of the hold repair that the
builds showed to matter. Each build ran at 8 threads from the partition of
release 1.0 (its layout unchanged) and the top's synthesized netlist of
release 1.0. The trial commits are on the main line and taken back after
it (4aa8c86 to 7fb97f4). A last build on a strip of 86 um, whose die
holds four bump rows of each rail, closed and became release 1.1
(section 6).

1. The build on 75 um (commit 4aa8c86)
======================================

The floorplan gives a die of 413.100 x 180.360 um (74,507 um\ :sup:`2`,
2.29:1) and a top utilization of 35.5% at the start (26.9% in release
1.0). The grid's bump rows keep their 50 um pitch from the south edge:
four VDD rows (y = 9 to 21, 59 to 71, 109 to 121, 159 to 171 um) and three
VSS rows (y = 34 to 46, 84 to 96, 134 to 146 um), against four of each on
the 205.47 um die.

==================================  ===============  ===============  =======================
Stage                               Setup WNS (ps)   Hold WNS (ps)    Note
==================================  ===============  ===============  =======================
Placement (ideal clocks)            +32.7            --               release 1.0: +79.1
Global route, before repair         -211.0           --               release 1.0: -166.9
Global route, after the passes      -85.8 / -79.8    +2.6 / +10.2     func_hi / func_lo
Detailed route                      --               --               0 router violations
ECO, func_hi measure                -304.2           +12.2            extracted wires
Final (flow's report)               -1.2             +10.5, +2.4      func, scan shift
==================================  ===============  ===============  =======================

Every global route ended within the adjusted capacity, with no gcell edge
short of its tracks, and the detailed route ended with no router,
antenna or wiring fault.

On the extracted wires the worst func_hi path (-304.2 ps) ran from
partition 2's ``ret_valid`` to bank 1's arbiter stage slot through about
twenty hold buffers in series, which the clock tree stage, the global
route stage and the passes by mode had each added for hold at FF; setup
repair keeps them. The ECO stage's first repair then stopped on a pin
that an earlier removal had deleted (STA-0104): the routine that takes
hold buffers off failing setup paths walked paths found before its
removals. Commit 86204da finds each endpoint's paths again after the
removals before it; the release layouts are unchanged by it (their ECO
finds nothing to repair, and the final DEF and GDS of both levels kept
their checksums). With it the ECO removed 4,609 hold buffers, repaired
setup in func_hi and func_lo, and left one endpoint at -1.2 ps
(``u_l2_port.s0_wdata[341]``) in the flow's final report.

Cells by origin at the end (standard cells without fill):

==============  =============  ===========
Group           75 um strip    Release 1.0
==============  =============  ===========
Synthesized     34,498         35,155
Port buffers    3,591          3,592
Repair          15,617         9,693
Hold            25,078         20,310
Clock tree      555            478
Taps and ties   4,105          5,035
Total           83,444         74,263
==============  =============  ===========

2. Sign-off on the 75 um layout
===============================

``signoff run signoff/woodstock_bdc.toml --only power,ir,slack,electrical,clocks``
ran on that layout (signoff 1.6d):

- power: PASS, 7 of 7 items.
- slack: FAIL, 65 of 66 items. Setup passes in every mode and corner;
  hold in scan shift at FF misses by 2.7 ps on an L2 input
  (``l2_req_wdata[286]`` to ``u_l2_port.s0_wdata[286]``), 11 of 21,799
  endpoints, 8.1 ps in all. The flow had read +0.3 ps there.
- electrical: FAIL, 16 of 19 items. Slew at four pins over the 320 ps
  limit in each mode, worst ``output3300/A`` at 392.9 ps, on wires that
  lost their hold buffers in the ECO; the flow's slew repair found none.
- ir: FAIL, 1 of 2 items. VSS drops 3.15% (at most 2.5%) at (235.3,
  178.7) um, at the north edge, 33 um above the last VSS bump row; VDD
  passes.
- clocks: stopped unfinished (its timing audits outlasted the other
  checks by over an hour, and the trial was judged without it).

The other checks (DRC, LVS, equivalence, the bench on the netlist and the
rest) were not run on this layout.

3. Closing the 75 um layout in the ECO (commit cd1e033)
=======================================================

The ECO was given two rules for the misses of section 2: after it removes
hold buffers it repairs slew and load, and at the top it repairs hold
below a floor of 5 ps. The slew repair found nothing to repair (it reads
the slew that sign-off failed as within the limit). The scan-shift pass,
now below its floor at +0.3 ps, repaired hold (578 cells placed, 1,014
nets routed again, no router violation), and the final report then read
-33.0 ps of setup in func_hi and func_lo (30 endpoints, worst
``u_lookup.s1_base[26]``) with +12.2 ps of hold in every mode: the hold
repair of one mode does not see the setup of the others. The rules were
taken back (3666b66).

4. Hold repair without the flow constraints
===========================================

The hold buffers were counted at each stage. In release 1.0 they were
inserted as follows (the flow's logs):

=========================================  =========  =========
Stage (constraints)                        Endpoints  Buffers
=========================================  =========  =========
Clock tree (flow constraints)              2,981      5,629
Global route (flow constraints)            974        4,944
Pass 1, scan_shift                         484        3,262
Pass 2, func_hi                            12         1,091
Pass 3, func_lo                            1          429
Pass 4, scan_shift                         415        4,175
=========================================  =========  =========

Before the clock tree stage's hold repair, under the flow constraints at
FF on placement wires, about 2,600 endpoints missed hold: 1,063 scan
inputs (about -7 ps each, neighbours in a chain on different branches of
the tree), 607 D pins of the L2 port's input registers (about -28 ps
each: the port budget counts from the registers' mean clock arrival, and
these are clocked up to 40 ps after it), 834 D pins of the lookup stage
and the command path (-2 to -3 ps each) and 91 pins of the register
port.

Three variants were judged at the end of the global route passes:

==============================================  =======  ============  ============  ==========
Variant                                         Strip    Hold buffers  Setup (ps)    Hold (ps)
                                                (um)                   hi / lo       shift
==============================================  =======  ============  ============  ==========
Release 1.0                                     100      19,530        +25.7/+35.5   +11.0
Hold margin 4 ps instead of 10 (variant)        100      18,152        +65.7/+32.0   +8.3
No hold repair under the flow constraints       100      15,973        +14.9/+74.3   +11.1
(the setting of commit fcb0ca6)
The same on the 75 um strip (commit fcb0ca6)    75       stopped       --            --
==============================================  =======  ============  ============  ==========

Without the flow constraints' repairs, the first scan-shift pass finds
what they had mended: on the 100 um strip 4,392 endpoints (TNS -52.3 ns),
mended with 12,868 buffers; on the 75 um strip 2,966 endpoints missing by
up to 120.5 ps (TNS -93.4 ns) at the L2 port's input registers and the
command path, where the repair stopped at its buffer limit (RSZ-0060,
22,811 buffers) 49.0 ps short. So the hold buffers follow from skew
within the top's fclk tree in shift as well as in the functional modes,
not from the flow constraints: leaving those out saves 18% at 100 um and
does not close at 75 um. None of the variants was routed; the flow keeps
its repair.

5. What limits the strip
========================

The 75 um strip routes, and meets setup at sign-off, but misses three
checks whose causes lie outside the strip's height:

- IR drop on VSS, from a bump plan that starts at the south edge: a die
  of 180.36 um ends 34 um above its last VSS row. A bump plan that puts
  a row of each rail near the north edge belongs to the chip's bump map.
- Hold at the L2 inputs in scan shift and the hold buffers on setup
  paths: 25,078 hold buffers (30% of the top's cells), repaired mode
  by mode, where a repair in one mode costs setup in another (section 3).
  Less skew between the fclk tree's gated and free branches, and the
  L2 input registers clocked near the mean arrival that their budget
  counts from, would remove the cause; neither was tried.
- Slew at four pins that the flow's estimate does not see.

Of the three, the bump rows follow from the die's height alone: the
grid centres its rows on the die at 25 um steps, alternating the rails,
so a die of at least 191 um holds four rows of each.

6. A strip of 86 um (commit 02353ae)
====================================

A strip of 86.13 um gives a die of 413.1 x 191.43 um (79,080
um\ :sup:`2`, 2.16:1, 31.1% at the start) with four bump rows of each
rail (VDD from y = 8.215 um, VSS from y = 33.215 um). Built as in section
1, with the ECO's fix:

==================================  ===============  ===============
Stage                               Setup WNS (ps)   Hold WNS (ps)
==================================  ===============  ===============
Global route, before repair         +20.2            --
Global route, after the passes      +81.0 / +55.5    +10.9 / +12.5
Final (flow's report)               +2.3             +13.4
==================================  ===============  ===============

The detailed route ended with no router, antenna or wiring fault, and the
ECO found nothing to repair in any mode. Its cells: 35,142 synthesized,
3,592 port buffers, 9,814 repair, 22,938 hold, 501 clock tree and 4,514
taps and ties (76,501). Sign-off's power, electrical, slack and IR checks
passed on it (``--only power,ir,slack,electrical,clocks``; the clocks
check was stopped unfinished once the release build began), and the
same commit built from a clean checkout gave the same DEF byte for byte.
The flow keeps this strip; runs/release_1_1.rst is its release record.

7. Not checked
==============

Sign-off ran on the layouts of sections 1 and 6 only, and only its
power, IR, slack, electrical and clocks checks (the last unfinished on
the layout of section 6). The layouts of sections 3 and 4
were timed by the flow alone. The variants of section 4 were not routed.
