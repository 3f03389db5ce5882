..
   ============================================================================
   woodstock_bdc_outline.rst
   Top-level outline from the first synthesis of both levels
   ============================================================================

=====================================
Run record: top-level outline
=====================================

The top level was synthesized at the slow corner (SS, 0.63 V, 100 C) with
LVT, RVT and SLVT mixed, the top's flow constraints, the register policy that
keeps every RTL register under its own name, and the partition as a box with
the Liberty view written from its placed database. The outline was then
derived from that netlist and from the partition's floorplan, which sets the
partition's size and pins.

1. Inputs
=========

The figures that set the outline follow.

====================================  ===============  ================
Figure                                Top level        Partition
====================================  ===============  ================
Cells (macros apart)                  36,027           24,418
Registers                             8,944            11,537
Cell area, synthesis (um2)            5,298            4,819
Cell area, scan flops (um2)           5,949            --
Outline (um)                          --               101.628 x 101.520
SRAMs                                 8 x 16.72 x 42   none
====================================  ===============  ================

The scan swap at the top turns 8,928 flops into scan flops and leaves the
8 flops of the reset synchronizers plain. It runs before the outline is
computed, so that the strip is sized for the scan flops' area.

2. Derivation
=============

The width is four partitions and three channels of 2.16 um, a whole number
of sites (0.054 um) and of M3 and M5 tracks:
4 x 101.628 + 3 x 2.16 = 412.992 um.

The top's utilization counts its standard cells and SRAMs over the core less
the partition footprints. At 52% the top needs
(5,949 + 5,618) / 0.52 = 22,244 um2. The three channels beside the
partitions give 3 x 2.16 x 101.52 = 658 um2 of it, so the strip of core
above the partitions is (22,244 - 658) / 412.992 = 52.3 um. An upright SRAM
with its 2.16 um clearance from the partitions needs 44.2 um, so the
utilization and not the SRAM sets the strip. With a 1.08 um margin on the
north edge the die is 101.52 + 52.38 + 1.08 = 154.980 um high (574 rows).

The outline follows.

========================  =====================  =====================
Figure                    Plan estimate          This run
========================  =====================  =====================
Partition (um)            92 x 94                101.628 x 101.520
Strip (um)                46                     52.38
Die (um)                  374 x 140              412.992 x 154.980
Aspect ratio              2.7                    2.66
Top utilization           52%                    51.9%
========================  =====================  =====================

The die is wider than the plan's estimate because the partition is larger
than the plan's 92 um, and the strip is taller because the top has more
cell area (5,949 um2 with scan flops) than the plan's 19,000 cells at
0.19 um2.

3. Floorplan
============

Partitions 0 to 3 stand from west to east with their south edges on the die
edge, partitions 2 and 3 mirrored (MY). A mirrored copy puts the partition's
M3 pins half a track off the top's M3 tracks, where the router finds no
access to them (seen with a first abstract: 2,378 pins without access
points, all M3 pins of the mirrored copies). The floorplan moves each
mirrored partition by the least distance that puts its M3 pins back on
track, 18 nm west; its M5 pins are then reached off track from M4 and M6.

The eight SRAMs stand upright as mirrored pairs (MY then R0) facing 10.8 um
channels, bank 0 from x = 107.2 um and bank 1 from x = 217.3 um, with a
21.6 um gap over the channel between partitions 1 and 2. They stand flush
with the north edge of the core (y = 111.8 to 153.8 um), which leaves a band
of 10.3 um between the partitions and the SRAMs. Its lowest 4.32 um is a
soft placement blockage, so that the wires to the partitions' north pins
find room; in the route trial it took 8% off the overflow. No partition pin
lies under an SRAM; the floorplan stage checks it.

Each DFI port is drawn on the layer, track and width of its partition pin,
over that pin at the die edge. The pin placer warns for each of them that
it stands on the partition's obstruction; the shapes are the partition's
own pins.

4. Not checked
==============

The outline rests on the partition's floorplan of this run; a later
partition outline changes the width and the strip, and the flow follows it.
Routing was not part of this run; the global route trial is a record of its
own.
