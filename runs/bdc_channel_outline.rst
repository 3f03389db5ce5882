..
   ============================================================================
   bdc_channel_outline.rst
   Channel partition outline from the first synthesis
   ============================================================================

=====================================
Run record: channel partition outline
=====================================

The first synthesis of the complete channel partition ran at the slow
corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT mixed, the flow
constraints of the partition and the register policy that keeps every RTL
register under its own name and polarity. It took 23 s on 8 threads and
0.5 GB. The netlist was proved equal to the RTL by the equivalence checker
in about a minute.

The outline follows from that netlist. Every plain flop becomes its scan
twin right after the floorplan, and SDFHx1 is 0.073 um2 larger than
DFFHQNx1, so the swap adds about 16% to the cell area of this
register-heavy partition. The core was therefore sized to 58% of the
scan-swapped cells and taps, which is the utilization the placer starts
from, and not to 58% of the synthesis cells alone, which would have started
placement at 67%.

The figures of that run follow.

================================  ==========  ==========
Figure                            Synthesis   Scan swap
================================  ==========  ==========
Cells                             31,311      31,311
Registers                         12,455      12,455
Cell area (um2)                   5,664       6,570
Area with taps (um2)              --          6,606
Core for 58% (um2)                9,765       11,390
================================  ==========  ==========

The core is 106.704 x 106.650 um (1,976 sites by 395 rows), 11,380 um2, with
a margin of 1.08 um to the die on every side, so the die is 108.864 x
108.810 um. The plan estimated 92 x 94 um from 26,000 cells at 0.19 um2;
the partition is larger because 40% of its cells are flops, which are
larger than the plan's mean cell, and scan adds to each of them. A square
outline keeps the whole block near 3:1: four partitions with three 10 um
channels make about 465 um, against a height of about 150 um with the top
strip.

The north edge takes 1,206 signal pins. At two tracks between pins, M3
(0.036 um pitch) and M5 (0.048 um) offer about 1,510 and 1,130 places along
108.9 um, 2,640 in all, so the pins fill 46% of them and need no wider
partition. The pin placer reported 6,306 free places for the 1,792 signal
pins of both edges together.

The RTL has since moved under this outline. At the latest run it gave
29,243 cells, 12,248 registers and 5,388 um2, which starts placement at
55.6%, inside the floorplan check's band of 58 +/- 3%. The outline stays as
it is, since the top level is floorplanned around it, unless the start
utilization leaves that band.

The threshold mix of the placed design was 8.8% LVT, 81.1% RVT and 10.1%
SLVT, within the specification's 32% SLVT.
