..
   ============================================================================
   woodstock_bdc_outline_trial.rst
   The top on the 52% outline: bus, pins and datapath columns
   ============================================================================

===========================================
Run record: the top on the 52% outline
===========================================

The top was placed on the outline that the die area goal allows, 413.1 x
154.98 um (64,023 um\ :sup:`2`, 2.67:1, a 50.22 um strip, 51.9% at the
start on the final RTL), and each attempt was judged by a global route of the placed top
(the route trial, capacity held back 25% on M2 to M5 and 15% on M6 and M7).
Three changes made it route: the 454-bit command bus, the partitions' pins
on M5, and a strip arranged from the data flow, with the banks at the die
ends and two placement columns between them. The adopted attempt leaves no
gcell edge short of its tracks, and the flow now builds this outline.

1. Cause
========

In the flow as landed (strip of 100.17 um), the 52% outline left 261,303
tracks of overflow with 84,025 gcell edges short of tracks. Two causes were
read from the congestion maps and from counts of the nets that cross
vertical lines through the strip:

- The buses to the partitions. The 907-bit command bus and the four 270-bit
  return buses ran to about 1,200 pins on each partition's north edge, 522
  of the command pins on M3, which the top can only reach from the rows
  above the edge, where the strip's horizontal tracks are scarce.
- The placement along the strip. The banks stood near the die centre with
  the logic on both sides of them, so the pipeline's wires crossed the banks,
  where only M6 runs across the SRAMs and a 6 um band of rows runs below
  them. Overflow lay at the x-ranges of the banks (band and SRAM level, up
  to 34,477 tracks in one such region) and none at the die ends.

A profile of the guides of one global route gives the horizontal demand at
each x. Across the 50 um strip M2, M4 and M6 offer about 2,260 tracks after
the held-back share (2,930 in all); over the partitions M6 offers another
1,350, which the partitions leave free. At the worst cut of attempt 6
(x = 195 um) the strip asked for about 4,780 and the partitions' M6
carried 850.

2. Attempts
===========

Each attempt was placed anew from the same netlist with the flow's settings
but for what the table says, with 4 threads. Overflow is the global
router's total after its last round against the adjusted capacity, Edges
the gcell edges over that capacity, Short the edges whose demand exceeds all
their tracks, Repair the buffers that placement repair added (port buffers,
about 3,570, not counted), and WNS the placed setup slack at SS with ideal
clocks. Attempt 0 ran on the RTL with the 907-bit bus and the partition
views of the landed flow, attempts 1 to 17 on the 454-bit bus with the
views of the placed partition, attempts 18 to 25 on the partition's final
views.
Commit 9efd0aa holds the scripts of attempts 17 and 18, e2f0f70 those of
attempt 22, 02c9239 those of attempt 24 and 90879d9 those of attempt 25;
attempts 2 to 16, 19, 20 and 23 are variants of their datapath
and placement scripts, described in the table, that were taken back.
Attempts 21 to 25 ran on the RTL that drives the command bus from a beat
register, attempt 25 also with the root clock gates, each with the
partition rebuilt on it.

====  =================================================  =========  =======  =======  ======  ======  ========
No.   Change and reason                                  Overflow   Edges    Short    Repair  WNS     Commit
                                                         (tracks)                             (ps)
====  =================================================  =========  =======  =======  ======  ======  ========
0     The landed flow on the 52% outline                 261,303    123,390  84,025   12,178  +45.2   86df7e5
1     454-bit bus; partition pins on M5, command pins    87,832     51,240   11,389   9,840   +64.3   e66e1a8
      west, return pins east (M6 over the partitions
      reaches them)
2     Banks at the die ends; four columns (decode,       1,092,817  252,314  175,654  18,739  -579.2  variant
      write, command, request) as regions holding the
      registers and the gates that feed one column
3     Every gate in a column (by its neighbours), since  273,482    118,937  33,153   10,868  +73.4   variant
      the placer keeps other cells out of regions;
      regions released after global placement
4     One pipeline column over the centre, directory     115,283    75,294   1,850    10,346  -116.4  variant
      entries 0 to 15 west and 16 to 31 east of it
5     The whole directory and S0/S1 at the west end,     330,039    109,145  56,436   12,792  -33.6   variant
      bank 0 between it and the pipeline
6     Banks at the die ends; request column beside       56,561     28,484   6,149    7,307   +78.0   variant
      bank 0, pipeline beside bank 1
7     6, with the base file in the pipeline              26,581     17,315   627      7,138   +56.2   variant
8     7, each directory entry a region, 8 by 4           173,052    68,059   25,381   10,815  +21.2   variant
9     7, each directory entry a region one row high      153,900    68,201   16,501   9,448   +76.1   variant
10    7, entries 0 to 15 a column of their own           86,533     49,463   2,122    8,459   +54.2   variant
11    7, regions above the 2.16 um band and sized        30,435     21,065   603      7,723   +48.6   variant
      after the gates join; routability-driven
12    11 without routability, request column at 70%      35,936     23,562   919      7,399   +60.9   variant
13    11 without routability (reference)                 28,923     19,045   888      7,037   +59.8   variant
14    13, gates by their neighbours alone                101,979    39,930   15,674   7,168   +82.3   variant
15    13, a second global placement without regions      46,835     30,240   10,509   8,691   +51.7   variant
16    13, gates with the column of their sources         169,305    58,840   26,021   6,780   +71.7   variant
17    13, gates by fan-in, then moved to the column of   8,147      7,354    0        6,949   +63.2   9efd0aa
      most of their neighbours
18    17 on the partition's final views (the flow)       12,716     11,345   0        7,676   +53.9   9efd0aa
19    18, command register and arbiter held centred on   17,652     15,361   20       7,855   +57.6   variant
      the die at the foot of the strip (80 rows), the
      request column widened by what it lost to them
20    19 with 120 rows, the columns as in 18             28,188     22,335   20       8,050   +28.2   variant
21    18 after the merge of the command bus from a       9,156      8,155    1        7,883   +40.7   3ad65e4
      beat register (RTL), partition rebuilt
22    21, register and scan ports in the lower half of   13,092     11,329   0        7,877   +39.8   e2f0f70
      the strip's side edges
23    22, command block centred as in 19                 31,800     24,692   41       7,872   +54.7   variant
24    22, the DFI port buffers held in the rows under    12,986     11,372   0        8,189   +58.3   02c9239
      the partitions at global placement
25    24 after the merge of the root clock gates (RTL),  7,633      7,251    0        7,471   +79.5   90879d9
      partition rebuilt; the flow's placement
====  =================================================  =========  =======  =======  ======  ======  ========

What each attempt showed, and why the next one followed:

- 1: halving the bus and moving every partition pin to M5 cut the short
  edges by 86%. What was left lay where the strip crosses the banks. With
  all four partitions upright (a mirrored one cannot have its M5 pins on
  the top's tracks at a multiple of 0.144 um), the command bus spans the
  same length wherever its pins lie on the edge (311 um from partition 0
  to partition 3, plus the spread of the pins), and the return buses the
  same total length, so the pins stand over the FIFOs that they feed:
  command pins on the west part, return pins on the east part, which puts
  partition 1's return pins at the pipeline column. The channels stay at
  2.196 um: under the die area goal each um of the three channels costs
  1.1 um of strip height.
- 2: the placer keeps every cell outside a group out of the regions, so the
  2,960 gates that fed several columns and the port buffers were pushed
  into the pair channels and the die ends, far from their logic.
- 3: with every gate in a column, timing recovered, but bank 1's slots
  crossed three columns to the decode adders at the west end, and the write
  data crossed the decode column to the command register.
- 4: putting the decode, write and command logic into one pipeline column
  removed most short edges, but split the S1 loop (request address, tag
  compare, match, decision and pending bits) across the pipeline, 116 ps
  short.
- 5: the whole request block at the west end kept S1 together, but its
  traffic to the pipeline and the buses to partitions 0 and 1, with their
  repeaters, all had to cross bank 0.
- 6: with the request column between bank 0 and the pipeline, only bank 0's
  slots cross it, on all the horizontal layers. A cut at its east edge still
  crossed 3,421 nets, 1,337 of them from the directory's and the base file's
  registers to their read muxes.
- 7: the base file and its two read muxes in the pipeline, as a block of
  their own, halved the overflow in the request column.
- 8 to 10: each directory entry's 84 registers were spread over 50 to 90 um,
  so the entries were held as regions. In a grid the broadcast and select
  nets crossed every region; in rows one entry high, each entry's own
  wiring ran along its row; a column of half the entries cut the select
  trees. All three were worse than leaving the directory free.
- 11 to 13: routability-driven placement and a denser request column
  changed little; the stripe of overflow stayed at the boundary between the
  columns. There, 858 to 894 nets ran from the directory's tag registers to
  the 32-way tag read mux, which the first rule had given to the pipeline
  because only the command path reads it.
- 14 to 16: three other rules for the gates. By neighbours alone the
  columns took the wrong sizes; a second placement without regions spread
  the cells into the pair channels and the ends; by sources, the
  directory's write muxes went to the pipeline with the records that feed
  them.
- 17: the first rule, then rounds in which a gate moves to the column of
  most of its neighbours where they outvote its own (1,212 moves), took the
  tag read mux back to the tags. No edge is short of tracks; what overflows
  the held-back share lies in the west part of the request column and over
  the bank pairs next to the columns (map below).
- 18: the same scripts on the partition's final views give the flow's
  placement exactly (the DEF of the trial and of the flow are the same byte
  for byte at 4 threads), again with no edge short of tracks. Here the
  command register lies at x = 284 um (median of its registers), 78 um
  east of the die centre, drawn by the write data from S2, and the worst
  path on the global routes runs from it to partition 0 (-354.9 ps before
  repair).
- 19, 20: the command register and the bank write arbiter were held in a
  block centred on the die at the foot of the strip, as the plan had them.
  On the global routes before repair the worst slack rose to -300.3 ps and
  the total halved (-36,910 against -70,762 ps), but the write data and the
  slots now converge on the block from the pipeline above and beside it,
  and 20 edges fell short of tracks there; a taller, narrower block was
  worse on both counts. Neither was adopted; the flow keeps attempt 18.
- 21: main then drove the command bus straight from a beat register and
  changed the partition's port reset; both levels were rebuilt. One gcell
  edge fell short of tracks, in the 1.08 um margin over the east end of
  bank 0, where the register port's read data (``cfg_rdata``) ran from the
  upper half of the west edge to the request column.
- 22: with the side ports in the lower half of the strip their wires cross
  bank 0 on M6 or in the rows under it, and no edge is short of tracks.
- 23: on the new RTL the centred command block again left edges short of
  tracks (41), and its routed worst slack was no better (-484.2 against
  -450.2 ps before repair, TNS -71,562 against -122,556 ps).
- 24: the flow's run of attempt 22 missed setup by 230 ps in func_hi on a
  DFI read path of partition 3, whose port buffer global placement had put
  in the strip over the partition, 106 um from its port and its pin (one
  to three of the 2,344 DFI port buffers stood there in each run since
  attempt 18). Held in the rows under the partitions like the columns, all
  stand there; the routed worst slack before repair rose to -372.0 ps (TNS
  -64,685 ps).
- 25: main then added a root clock gate for each unit, whose gates join
  the clock root region at the die centre, and moved the split engine's
  gate into the engine. On the rebuilt partition the same scripts leave
  7,633 tracks over the held-back capacity and no edge short of tracks,
  and the routed worst slack before repair is -339.6 ps (TNS -30,361 ps).
  This is the flow's placement.

The picture ``runs/woodstock_bdc_outline_congestion.png`` is the overflow
of attempt 25 (red horizontal, blue vertical) over the outlines of the
partitions and the SRAMs; ``scripts/congestion_map.py`` draws it from the
router's congestion report and gives it by region, in tracks over the
held-back capacity:

======================================  ==========  ========
Region                                  Horizontal  Vertical
======================================  ==========  ========
SRAM level, between the banks           3,068       0
SRAM level, over the banks              1,343       1
Band over the partitions, columns       556         0
Band over the partitions, banks         484         0
North margin                            323         0
Over the partitions                     155         740
======================================  ==========  ========

The strip between the banks carries most of it, at the SRAM level: there
the request and pipeline columns' own wiring, bank 0's slots and the
buses' repeaters share M2, M4 and M6. The vertical overflow over the
partitions lies at their north edges under the columns, where the buses
turn down to the pins.

3. The flow on this outline
===========================

The flow (commit 90879d9, on the RTL with the command bus from a beat
register and the root clock gates) took the placed top through the clock
tree and the global route with repair under the flow constraints, then
through the repair passes of each sign-off mode, on the partition's final
views. Every global route ended within the adjusted capacity, as the make
rule requires, and the placement is that of attempt 25 byte for byte.

The stages follow, setup at SS and hold at FF. Hold under the flow
constraints reads -4.9 ns at the fclk and cfg_clk test muxes, a
clock-gating check against scan_mode that the flow constraints leave free
and no sign-off mode has, as in the first build.

====================  =========  ==========  ========  ========  ============================
Stage                 Setup WNS  Setup TNS   Hold WNS  Overflow  Note
                      (ps)       (ps)        (ps)
====================  =========  ==========  ========  ========  ============================
Placement             +79.5      0           --        7,633     route trial, no edge short
Clock tree            +23.9      0           --        --        flow constraints
Global route          -217.3     -3,696      --        0         after repair
scan_shift pass       --         --          -5.9      0         hold repair
func_hi pass          -84.0      -1,083      +5.8      0         setup and hold repair
func_lo pass          -37.2      -119        +7.1      0         setup and hold repair
scan_shift pass       --         --          +4.5      0         hold repair
====================  =========  ==========  ========  ========  ============================

The first build's top, on its 100 um strip, read -277.2 ps at the global
route and -218.4 ps (TNS -18,708) and -204.6 ps (TNS -15,635) after the
functional passes, with +11.3 ps of hold in scan shift.

What misses setup lies mostly on the return paths of partition 0, the
farthest from the pipeline column: its return bus into the bank write
arbiter's stage registers (-84.0 ps in func_hi) and the arbiter's
``ret_pop`` back to it (-60.1 and -37.2 ps), and one S1 path into the
command reservation (-60.2 ps). Holding the command register and the
arbiter at the die centre shortened the paths of partition 0 but left
edges short of tracks (attempts 19, 20 and 23).

In scan shift the partitions' registers take ``scan_clk`` at about 215 ps,
the top's through the fclk test mux and the fclk tree at about 570 ps, so
the paths from the partitions' return pins to the arbiter's stage
registers need some 350 ps of delay; the last pass holds them with 4.5 ps
to spare (13,639 hold buffers at the end). On the earlier RTL the same
passes ended at -122.6 and -127.9 ps of setup and +0.2 ps of hold (commit
02c9239), and at -111.3 and -162.0 ps and -20.0 ps of hold before the beat
register (commit 44e26ee).

4. Cells by origin
==================

The table gives the cells of each level by origin at each stage
(``flow_report_cell_groups``): synthesized cells, the buffers that
``buffer_ports`` puts on every port, placement and routed repair, hold
buffers, the clock trees (buffers, clock gate copies and delay buffers),
and taps and ties. The partition's figures are of its final views, the
top's of the flow above.

Total counts the standard cells without fill (the partition's final
database also holds 112,175 fill cells), Growth the total over the
synthesized cells. The partition's global route row is before its repair
passes by mode, which its final row includes; the top's last row is after
its four passes.

=============  =======================  ===========  =======  =======  ======  =======  =======  =======  ======
Level          Stage                    Synthesized  Port     Repair   Hold    Clock    Taps,    Total    Growth
                                                     buffers                   tree     ties
=============  =======================  ===========  =======  =======  ======  =======  =======  =======  ======
bdc_channel    Synthesis                24,486                                                   24,486   1.00
bdc_channel    Floorplan                24,484       0        0        0       0        1,293    25,777   1.05
bdc_channel    Placement                24,330       1,335    1,932    0       0        1,296    28,893   1.18
bdc_channel    Clock tree               24,215       1,335    2,267    2,320   397      1,296    31,830   1.30
bdc_channel    Global route             24,215       1,335    2,287    2,831   397      1,296    32,361   1.32
bdc_channel    Detailed route and fill  24,209       1,333    2,295    6,500   397      1,296    36,030   1.47
woodstock_bdc  Synthesis                35,742                                                   35,742   1.00
woodstock_bdc  Floorplan                35,740       0        0        0       0        2,619    38,359   1.07
woodstock_bdc  Placement                35,105       3,584    7,471    0       0        2,625    48,785   1.36
woodstock_bdc  Clock tree               34,992       3,584    7,360    4,234   253      2,625    53,048   1.48
woodstock_bdc  Global route             34,961       3,584    10,750   8,137   253      2,625    60,310   1.69
woodstock_bdc  Mode passes              34,937       3,584    10,797   13,639  253      2,625    65,835   1.84
=============  =======================  ===========  =======  =======  ======  =======  =======  =======  ======

The top's cells grow 1.84 times from synthesis to the end of its repair
passes, against 1.47 in the partition. Most of it is repair on the global
routes (3,326 cells between placement and the last pass) and hold
buffers, which grew by two thirds in the four passes by mode (8,137 to
13,639). At placement the top holds 7,471 repair buffers and 3,584 port
buffers in 48,785 cells; on the 100 um strip with the 907-bit bus it
placed 67,777 cells, 31,500 of them repair buffers on the buses.

5. Detailed route
=================

One detailed route of this outline was run, in an integration build that
merged the root clock gates (commit 6b1ee10) and the floorplan of commit
44e26ee into the flow of commit b49bc4f (beat register RTL, ECO stage), at
8 threads; the build was not kept as a commit. Its partition was the
signed-off one's (the same figures, +4.5 ps setup). The global route and
its passes ended at -119.8 ps (func_hi) and -130.6 ps (func_lo) of setup
and +8.8 ps of hold in scan shift, within the adjusted capacity. The
detailed route then ended with 7,220 router violations and 51 wiring
faults, and the ECO stage stopped on the extractor, which refuses a layout
with shorts (RCX-0577). The worst setup paths were those of section 3: the
beat register, clocked 519 ps after the fclk pin behind the test mux, the
datapath root gate and a copy of the payload gate, drove partition 0's
command pins through repeaters of INVx2 with slews of 100 to 150 ps.

6. What limits the outline
==========================

Three kinds of attempt were made at the cause that the route trial record
named: narrowing what crosses the strip (the command record in two beats,
907 to 454 bits), reaching the partitions from above (every partition pin
on M5, the buses on M6 over the partitions), and placing the datapath from
the data flow (24 placements, section 2). Together they took the 52%
outline from 84,025 gcell edges short of tracks to none at global route.
What limits it now is timing and detailed routing on a 50 um strip: the
buses between the pipeline column and partition 0 are 200 to 280 um long,
and with the root gates the mode passes still end 84.0 ps (func_hi) and
37.2 ps (func_lo) short on partition 0's return paths (section 3); the
crowded band over the partitions did not route in detail (section 5, on
the earlier floorplan of commit 44e26ee; no detailed route of the latest
one was run). The flow therefore keeps the 100 um
strip, whose layout closes (runs/closure_signoff.rst), and the die area
goal, the 52% start and the 3:1 outline stand in signoff/pending with the
figures of that layout. A strip of 75 um between the two routed clean but
missed sign-off's IR drop, scan-shift hold and slew checks
(runs/woodstock_bdc_strip_trial.rst).

7. Not checked
==============

No sign-off was run on this outline. The bump rows follow the die (three a
rail instead of four), and the static IR drop on them has not been
computed. Timing after the global route is read on estimated wires.
