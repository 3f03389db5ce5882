..
   ============================================================================
   woodstock_bdc_first_place.rst
   Top level through placement
   ============================================================================

======================================
Run record: top-level placement
======================================

The top level ran from its netlist through the floorplan (scan swap,
outline, partitions, SRAM banks, pins, taps), the power grid and
placement, on 8 threads: timing-driven global placement, the scan stitch,
design repair, detailed placement, then setup repair on placed wires and
legalization. Timing was reported for func_hi and func_lo at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, estimated wires, 5% early and late
derates, 10% on the SRAM, and the specification's uncertainty. The
partition was timed by its Liberty view, written at SS from its placed
database.

1. Results
==========

The run times follow.

======================================  ==========
Stage                                   Wall time
======================================  ==========
Synthesis (partition as a box)          28 s
Floorplan, scan swap, pins, taps        9 s
Power grid                              3 s
Placement, stitch and repair            56 s
of which global placement               26 s
of which setup repair                   20 s
Timing, two modes                       4 s
======================================  ==========

The cell counts follow; taps and endcaps are counted apart, and the twelve
macros are left out.

======================  ======  =========  ==========
Stage                   Cells   Registers  Area (um2)
======================  ======  =========  ==========
Synthesis               36,027  8,944      5,298
Scan swap               36,027  8,944      5,949
Placed and repaired     48,637  8,944      7,183
Taps and endcaps        3,200   --         93
======================  ======  =========  ==========

Repair added about 12,600 buffers and inverters. The threshold mix of the
placed top is 78.3% RVT, 11.4% LVT and 10.3% SLVT, within the
specification's 32% SLVT. The eight top chains hold 1,262 to 1,267 flops
on fclk (chains 0 to 6) and 64 on cfg_clk (chain 7).

The timing figures follow.

==============================  =========  =========
Figure                          func_hi    func_lo
==============================  =========  =========
WNS, SS (ps)                    +10.3      +10.3
TNS, SS (ps)                    0.0        0.0
Failing endpoints               0          0
Start utilization (top)         51.9%      --
Placed utilization (top)        57.4%      --
==============================  =========  =========

The two modes give the same figures, because the top has no register on a
channel clock; the channel clocks only pass to the partitions. Before setup
repair the flow's constraints gave a WNS of -213.8 ps and a TNS of
-74.4 ns.

2. Worst paths
==============

The endpoints with under 100 ps of slack after repair follow, by the unit
that they lie in.

==================================  =========  ==========
Unit at the endpoint                Endpoints  Worst
                                               slack (ps)
==================================  =========  ==========
Reservations (``u_reserve``)        25         +10.3
Directory (``u_directory``)         235        +30.6
S4 decode (``u_decode``)            96         +44.5
S1 lookup (``u_lookup``)            24         +48.3
Event counters (``u_counters``)     18         +56.3
Split engine (``u_split_engine``)   2          +67.4
==================================  =========  ==========

The worst path is the S1 decision: from the S0 address register
(``u_l2_port.s0_addr[28]``, buffered to 23 loads) through the tag compare
of 32 entries (XOR, then OR5 and OR4 trees, 330 ps to the hit), the status
decision and the command-entry check into the add of a reservation counter
(``u_reserve.reserved[5]``, a full adder and a majority gate), 927 ps in
all. The directory's endpoints are the same compare into the entry state.
These margins are before the clock tree, which will take from them; the S1
cycle is the first that a slower clock tree or a later RTL change breaks.

The return handshake was the worst path while the partition's
``ret_valid`` and ``ret_pop`` pins stood at the far end of its north edge
from the arbiter (x = 22 um in an unmirrored partition): that run gave
-87.7 ps, all on ``ret_pop`` and on the arbiter's staging registers. In
``bdc_bank_arbiter`` the pop is ``bank_grant[0] | bank_grant[1] |
record_grant``, each a ``pick()`` over requests built from all four heads'
kind (``ret_data[2:0]``) and line bit (``ret_data[8]``), so the path runs
without a register from one partition's output through the top into
another partition's input, across the die. With the pins beside the return
data (x = 82 um) it keeps over 100 ps, but a move of the partition's pins
or a slower ``ret_data`` brings it back. Registering the pop
(a head register for each partition at the top, loaded when it is free,
with the arbiter choosing among the registered heads) would remove it.

3. Not checked
==============

Hold, the clock tree and timing at the fast corner were not run. The RTL
ties every ``scan_out`` low and leaves the partitions' chain outputs
unconnected, so chains 8 to 31 reach no port; the top's own chains 0 to 7
are stitched. The global route of this placement overflows; the route
trial record gives the figures.
