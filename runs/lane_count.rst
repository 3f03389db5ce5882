..
   ============================================================================
   lane_count.rst
   Re-encode lane count from the first synthesis
   ============================================================================

=====================================
Run record: re-encode lane count
=====================================

The partition was synthesized at the slow corner (SS, LVT, RVT and SLVT
libraries mixed) with the re-encode lane count at 8, 12 and 16, from the
RTL of commit 684bdef, in build/lanes/. The cell count barely moves with the
lanes, because the partition is dominated by its FIFO and queue storage
(about 12,200 of its cells are registers at every lane count).

The counts follow.

=====  ======  =========  ==========
Lanes  Cells   Registers  Area (um2)
=====  ======  =========  ==========
8      28,166  12,185     4,858
12     29,196  12,313     4,997
16     30,325  12,439     5,127
=====  ======  =========  ==========

The specification asks for the lane count within 8 to 16 that comes nearest
26,000 cells. That is 8 lanes, at 28,166 cells, 8% above the estimate. No
lane count reaches the estimate, and nothing was padded or cut to move the
figure. At 8 lanes a write takes two passes through the re-encoder, which
halves one channel's write rate but leaves the hit rate unchanged.

The synthesis constraints of this study were a bare clock file, so the
slack that synthesis printed here says nothing about the design's timing.
The placed timing is recorded in the placement runs.
