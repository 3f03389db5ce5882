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

3. Not checked
==============

No detailed route was run. The global route's timing is read on wires that
detour around overflow and is not a measure of the design. The layer
adjustment of 25% was not varied.