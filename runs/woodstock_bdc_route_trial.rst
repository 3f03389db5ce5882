..
   ============================================================================
   woodstock_bdc_route_trial.rst
   Early global route of the top: access, supply, congestion
   ============================================================================

==========================================
Run record: top-level global route trial
==========================================

The placed top was taken through the router's pin access step, the supply
check and a global route on M2 to M7 (clocks on M4 to M7, capacity reduced
by 25% on every layer), to show early whether the upright SRAM banks can be
reached, fed and routed around. The same trial was then repeated on
floorplans with a taller strip, a different SRAM height in the strip and a
wider gap between the banks, each placed anew.

1. Pin access and supply
========================

Every pin of the eight SRAMs and of the four partitions has an access point,
the mirrored partitions included, once these are moved 18 nm onto the M3
tracks (before that move, 2,378 pins of partitions 2 and 3 had none). Both
supply nets pass the connectivity check: every SRAM's M4 supply pins join
the M5 straps over it, and every partition's M5 supply pins join the M8 mesh
through via stacks.

2. Congestion
=============

The global route of the outline that the 52% utilization gives does not
close. About 27% of the die asks for more tracks than detailed routing can
give, and on the detoured routes the worst setup slack falls by 240 to 510
ps (to -390 ps in the flow as it stands). Most of the overflow is
horizontal and lies in the band between the partitions and the SRAMs, where
M2 and M4 are free of macros: in the flow as it stands each row of gcells
there overflows by 3,400 to 3,700 tracks. Over the partitions and the SRAMs
only M6 runs across. The 1.08 um margin above the SRAMs, where the wires of
the L2 pins run along the edge to reach the logic beside the banks,
overflows by 5,700, the most of any row. The vertical overflow lies in the gcells that hold the
partitions' north pins, about 1,200 on each partition, which are mostly
covered by the partition's obstruction.

A count of the nets that cross a vertical line through the strip shows what
runs along it. In the 50.2 um run, at the die centre about 630 nets of the
shared command bus, 110 of the return buses, 350 SRAM nets and 1,270 nets
between the top's own cells cross; near the quarter points the command bus
alone gives 730 to 790.

The trials follow. Strip is the height of core above the partitions; SRAM
position is the share of the strip's free height that lies south of the
banks (north is all of it, middle half); the pin band is the soft placement
blockage above the partitions; overflow is the global router's total after
its last round, in tracks. The partition's views changed during the trials:
views A and B are of a 108.9 um partition (B with the return handshake pins
moved away from the arbiter), views C of the present 101.6 um partition. The
last row is the flow as it stands.

=======  =====  ========  ========  ========  =====  ==========  ========  ========
Strip    Util.  SRAM      Bank gap  Pin band  Views  Placed WNS  Overflow  Die over
(um)            position  (um)      (um)             (ps)        (tracks)  100%
=======  =====  ========  ========  ========  =====  ==========  ========  ========
47.5 *   52%    north     21.6      --        A      -28.0       370,657   29.6%
50.2     52%    north     21.6      --        A      -17.4       347,235   27.8%
50.2     52%    north     21.6      4.32      A      -20.0       317,815   26.5%
62.1 *   40%    north     21.6      --        A      -34.5       225,821   22.8%
62.1 *   40%    middle    21.6      --        A      -33.0       240,999   22.9%
62.1 *   40%    middle    64.8      --        A      -23.8       244,158   25.3%
70.2     38%    north     21.6      --        A      -20.6       148,336   18.8%
70.2     38%    north     21.6      4.32      A      -21.3       141,311   19.0%
90.2     29%    north     21.6      --        A      -25.8       34,410    8.8%
110.2    24%    north     21.6      --        A      -27.5       12,240    5.2%
49.95    52%    north     21.6      4.32      B      -87.7       332,894   26.4%
49.95 +  52%    north     21.6      4.32      B      -107.8      295,161   24.3%
49.95 +  52%    0.55      21.6      4.32      B      -100.0      295,742   24.0%
52.38    52%    north     21.6      4.32      C      +10.3       315,073   27.2%
=======  =====  ========  ========  ========  =====  ==========  ========  ========

Rows marked * were placed from the netlist before the scan swap. Rows marked
+ spread the L2 pins over 380 um of the north edge instead of the 198 um
over the banks; the second of them also leaves 45% of the strip's free
height north of the SRAMs. A trial with routability-driven placement at a
target density of 0.5 on the 62.1 um strip gave 238,506 tracks of overflow
and -82.7 ps. On the routes of the last row the worst setup slack is -390.1
ps.

A taller strip moves most of the overflow away but not all of it: at 110 um
(24% utilization) what remains still sits at the north edges of partitions 1
and 2 and in the band above them, where most of the top's logic is placed.
The SRAMs' position and the gap between the banks change little. The outline
of 52% therefore cannot be routed as floorplanned, and height alone is not
the cure.

The placer also spreads the pipeline along the strip without regard to the
banks: in the 50.2 um run the registers of the S4 decode centre at x = 325
um, east of bank 1, and the base file at x = 374 um, so bank 0's slots and
the bases cross the whole bank row to reach the adders.

3. Taller strips
================

A second series of trials, each placed anew from the same netlist (35,857
cells), looked for the lowest strip that routes, and for the cause of what
was left. The first rows used the views of the placed partition, the rest
its final views. Band is the soft blockage above the partitions, density
the placer's target, L2 span the part of the north edge that holds the L2
pins (198 um is the banks' width), and Adjustment the capacity held back on
M2 to M5 and on M6 to M7. Short is the number of gcell edges whose demand
exceeds all their tracks, the held-back share included.

=======  =====  =======  =======  ======  ==========  =======  ========  ========  =====
Strip    Band   Density  L2 span  SRAMs   Adjustment  Placed   Routed    Overflow  Short
(um)     (um)            (um)                         WNS(ps)  WNS(ps)   (tracks)
=======  =====  =======  =======  ======  ==========  =======  ========  ========  =====
75.06    8.64   0.50     198      north   25/25       +46.0    -272.0    92,935    565
90.18    8.64   0.45     198      north   25/25       +57.7    -196.5    13,456    1
110.16   8.64   0.40     198      north   25/25       +51.3    -34.6     546       0
110.16   8.64   0.40     198      north   25/15       +51.3    -39.1     542       0
100.17   8.64   0.42 r   198      north   25/25       +24.0    -84.1     4,165     0
110.16   8.64   0.40 r   198      north   25/15       +48.9    -75.5     418       0
100.17   17.28  0.42     198      north   25/15       +60.4    -105.4    309       0
110.16   17.28  0.40     198      north   25/15       +76.6    -58.9     345       0
100.17   17.28  0.42     198      middle  25/15       +30.8    -65.9     2,099     0
100.17   17.28  0.42     198      0.7     25/15       +38.2    -20.1     1,466     0
100.17   17.28  0.42     390      north   25/15       +39.5    -21.0     305       0
100.17   17.28  0.42     390      north   25/25       +39.5    -54.3     3,942     0
110.16   17.28  0.40     390      north   25/15       +68.7    -79.2     331       0
=======  =====  =======  =======  ======  ==========  =======  ========  ========  =====

Density marked r was routability-driven, which swelled cells in the
crowded band and made the overflow worse. Below 100 um the horizontal
demand along the partitions' north edges, where the shared command bus and
the return buses run to about 1,200 pins on each partition, exceeds the
tracks there. At 100 um the overflow that is left lies in two places: in
and just above the band over the partitions near the die centre, where the
return buses reach the bank write arbiter, and at the east end of the
SRAM row under the L2 pins. The wider band, the L2 pins spread over 390 um
and a lower hold-back on M6 and M7, which carry the long buses but no cell
pins, each took away part of it; SRAMs moved down the strip made it worse.

The flow adopts the 100 um strip (die 412.992 x 202.770 um, about 2.0:1,
top utilization 27.6% at the start), the 17.28 um band, a density of 0.42,
the L2 pins over 390 um and the 25/15 hold-back. The global route is then
allowed to end with overflow against the held-back capacity, but not with
an edge short of its tracks, and the detailed route must end clean.

4. Not checked
==============

The global route's timing is read on wires that detour around overflow and
is not a measure of the design. An architecture that narrows the records
between the top and the partitions (a command record whose slot and data
fields share bits would be 617 bits wide instead of 907), or another
partition shape, was not tried; either changes the partition and its
sign-off.