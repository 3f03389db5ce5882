..
   ============================================================================
   bdc_channel_first_place.rst
   Channel partition through placement
   ============================================================================

==========================================
Run record: channel partition placement
==========================================

The partition ran from synthesis through the floorplan, the scan swap,
timing-driven global placement, the scan stitch, port buffering, design
repair and detailed placement, on 8 threads. Timing was then reported for
func_hi and func_lo at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, estimated wires, 5% early and late derates and the specification's
uncertainty, and a trial global route gave the congestion. Both netlists,
the synthesized one and the placed one with its scan chains (shift held
off, scan outputs removed), were proved equal to the RTL.

1. Results
==========

The run times of the stages follow.

======================================  ==========
Stage                                   Wall time
======================================  ==========
Synthesis                               23 s
Floorplan, pins, grid, scan swap        9 s
Placement, stitch, repair               30 s
Timing, two modes, trial route          12 s
Equivalence, synthesized netlist        26 s
Equivalence, placed netlist             45 s
Floorplan and scan check                4 s
Early sign-off on the placed DEF        4 min
======================================  ==========

The cell counts at each stage follow; taps and endcaps are counted apart.

======================  ======  =========  ==========
Stage                   Cells   Registers  Area (um2)
======================  ======  =========  ==========
Synthesis               29,243  12,248     5,388
Scan swap               29,243  12,248     6,280
Placed and repaired     32,755  12,248     6,567
Taps and endcaps        1,584   --         46
======================  ======  =========  ==========

Of the 12,248 registers, 12,226 became scan flops. The 15 plain flops of
the reset synchronizers' timed stages and of the clock mux stay plain, and
7 flops with an asynchronous clear have no scan twin. Repair added 2,504
buffers and 1,321 inverters, about 1,800 of them on the ports.

The timing and layout figures follow.

==========================  =========  =========
Figure                      func_hi    func_lo
==========================  =========  =========
WNS, SS (ps)                +2.6       +2.6
TNS, SS (ps)                0.0        0.0
Start utilization           55.6%      --
Placed utilization          58.1%      --
Routing overflow (trial)    0          --
Tightest region             91%        --
SLVT share                  10.8%      --
==========================  =========  =========

The goal of a WNS no worse than -50 ps is met in both modes. Both modes
give the same worst path because it lies on the fclk side, which the
channel clock does not reach. The trial global route used 25% of the M2 to
M5 resources. Its first routes overflowed 131 tracks on 86 gcell edges and
its final routes none; the tightest region, at 91% of capacity, is
(53.6, 1.1) to (55.9, 3.4) um, where the DFI write and read pins meet in
the middle of the south edge.

Global placement follows the pins without fences. The registers of each
unit settled as follows (die 108.9 um square, origin at the south-west
corner).

======================  ===========  ===========
Unit                    Mean x (um)  Mean y (um)
======================  ===========  ===========
``u_cmd_fifo``          52.8         88.1
``u_dispatcher``        53.0         86.8
``u_reencoder``         50.8         39.9
``u_split_queue``       49.4         26.8
``u_dfi_write_data``    49.6         19.9
``u_dfi_cmd_queue``     12.5         16.2
``u_dfi_read_path``     64.0         22.8
``u_ret_fifo``          66.5         58.6
======================  ===========  ===========

The command FIFO spans the north edge, the write path runs down the middle
to the DFI write pins of the west half, and the fill path rises on the east
side. The write path sits nearer the middle than the plan draws it, because
it holds more than twice the registers of the fill path.

The early sign-off run on the placed DEF passed its lock, placement (taps),
sdc, constrained and exceptions checks in all three modes.

2. Worst paths
==============

The worst setup path runs from ``ret_pop`` to
``u_ret_fifo.read_gray[2]`` (+2.6 ps): the input arrives at 740 ps, and the
pop enable, the pointer increment and its Gray conversion take seven gates
(AND3, INV, OR2, OR2, AO33, AO33, 198 ps) before the flop. The next paths
end on ``u_ret_fifo.read_ptr`` and ``read_gray`` between +16 and +19 ps.
They meet here with ideal clocks but leave no room for skew after the tree.
Registering the next Gray value ahead of the pop, so that the pop only
selects between two registered values, would take five gates off the path.

The worst channel-clock path in func_hi runs from
``u_dispatcher.command[56]`` (a base bit) to
``u_reencoder.s1_merged[7][31]`` (+12.6 ps): 141 ps from clock to QN on a
loaded RVT flop, 300 ps of fanout to the word decoders, then the base add
(three full-adder carries) and the merge, about 18 cells in all. Timing
repair after the tree is expected to take the fanout part.

An earlier netlist of the same partition missed by 80 ps on 61 bits of
``ret_data``: the return FIFO's 8-to-1 read multiplexer drove the ports
combinationally from ``u_ret_fifo.read_ptr``, whose fanout tree alone took
190 ps, against an output budget of 600 ps. The current RTL no longer shows
that path.

3. Decisions
============

Every switching port gets a buffer of its own, as the electrical sign-off
asks. On the same netlist, placement without those buffers reached a WNS of
+18.2 ps against +5.8 ps with them: the buffer on ``ret_pop`` costs the
worst path 12 ps.

The keep-out under the north pins was first a placement blockage that was
both soft and partial (50%). The DEF reader of the sign-off tool refuses
that pair (DEFPARS-6543), and a partial blockage alone fails the placement
check on the taps and endcaps inside it, so the band is now soft only:
global placement keeps out of it, and legalization may still use it. With
that change the worst slack went from +5.8 to +2.6 ps.

4. Open items
=============

The scan chains break the 2,000-flop limit. The channel clock side holds
8,565 scan flops, which its four chains carry as 2,142, 2,142, 2,142 and
2,139, so the floorplan check fails on chains 2 to 5. The specification's
scan section estimated about 7,500 flops there. The units behind the count
follow.

=========================  =====
Unit (channel clock side)  Flops
=========================  =====
``u_split_queue``          2,260
``u_ret_fifo``             2,184
``u_dfi_write_data``       1,450
``u_reencoder``            1,188
``u_dispatcher``           908
``u_dfi_read_path``        267
``u_dfi_cmd_queue``        193
``u_fill_parser``          102
other                      13
=========================  =====

Either 565 flops leave the channel side, or the partition gets a fifth
channel chain (seven chains a partition, 36 in all), or the limit rises to
2,200 flops (22 us of shift). The fclk chains hold 1,831 and 1,830 flops.

Hold was not judged: it waits for the clock tree.
