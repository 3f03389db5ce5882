..
   ============================================================================
   integration.rst
   Notes for chip integration
   ============================================================================

=================================
Woodstock-BDC Integration Notes
=================================

1. Placement
============

Woodstock-BDC is a hard block of 413.1 x 154.98 um (about 2.7:1), which the
hand-off LEF gives (the Specification, section 12.1). Its south
edge carries the DFI ports of its four pseudo-channels, each with a buffer of
its own in the rows just inside the edge, and faces the HBM beachfront; its
north edge faces the L2 slice. The GPU places 64 instances, one per four
pseudo-channels.

The block contains eight SRAM macros that must not be turned by 90 degrees in a
FinFET kit. An instance may therefore be placed R0, MY, MX or R180, never R90
or R270. The block uses routing layers M1 to M7 for signals. M8 and M9 carry
its supply mesh, and chip-level routing may cross the block only on layers that
its LEF leaves free.

2. Pins
=======

The ports are specified in the Interface Datasheet, section 2. They sit on the
edges below.

===========  ==========================================================  ==========
Edge         Pins                                                        Layers
===========  ==========================================================  ==========
North        L2 request and response over x = 93 to 320 um,              M5, M7
             ``fclk`` and ``f_rst_n`` at the centre; the L2 slice's
             pins must cover that span, since its 400 ps budget
             assumes an adjacent slice
South        ``dfi0_`` to ``dfi3_`` under partitions 0 to 3, west to     M5
             east, and ``mclk_hi``, ``mclk_lo`` and ``m_rst_n`` in the
             gap between partitions 1 and 2
West         Register port, scan ports but those of chains 20 to 31,     M4, M6
             ``cfg_clk``, ``scan_clk``, ``cfg_rst_n``
East         ``scan_in`` and ``scan_out`` bits 20 to 31 (the chains of   M4, M6
             partitions 2 and 3)
===========  ==========================================================  ==========

The L2 ports get 400 ps of external delay in each direction, since the slice
next to the block drives and samples them. The DFI ports get half a
channel-clock period for the PHY on the far side of the beachfront, and the
register and scan ports get 5 ns. Each budget counts from the mean clock
arrival at the block's port registers; for the DFI ports these are the
channel registers inside each partition, which the PHY's tree must be
balanced with. In scan shift every port faces the tester with 5 ns on each
side of ``scan_clk``, counted from the mean arrival of ``scan_clk`` at the
top's registers, the DFI ports too; the channel registers behind the DFI
ports are reached 8 to 14 ps after that mean.

3. Clocks
=========

The block takes five clocks, all asynchronous to each other.

============  =========  ===============================  =====================================
Clock         Frequency  Source                           Notes
============  =========  ===============================  =====================================
``fclk``      1.0 GHz    GPU fabric PLL                   Shared with the L2 slice
``mclk_hi``   1.0 GHz    Memory PLL (8.0 Gb/s, 1:8 DFI)   Runs the channels after reset
``mclk_lo``   600 MHz    Auxiliary PLL (4.8 Gb/s)         Needed only for the 4.8 Gb/s rate
``cfg_clk``   100 MHz    Register port                    Clocks CONTROL and ``rate_lo``
``scan_clk``  100 MHz    Tester                           Scan shift only
============  =========  ===============================  =====================================

Each channel's DFI ports run on the source that the rate select picks, and the
PHY and scheduler of that channel must run on the same source. Inside the
block, the clock trees add at most 600 ps from the ``fclk`` pin to its flops,
and the same from each channel clock pin through the mux, so that the chip can
balance them against the L2 and PHY trees. The block's flops of one level see
at most 80 ps of skew.

4. Resets
=========

The three resets are active low, asserted asynchronously and released
synchronously inside the block. At power-up all three are held low with their
clocks running for at least the minimum lengths of the Interface Datasheet,
section 6 (16 ``fclk`` cycles, 16 ``mclk_lo`` cycles and 8 ``cfg_clk`` cycles),
and may then be released in any order. A reset acts only while the clocks that
it reaches are running. These are ``fclk`` and the selected channel clock for
``f_rst_n``, ``fclk``, ``mclk_hi`` and ``cfg_clk`` for ``m_rst_n``, and
``cfg_clk`` for ``cfg_rst_n``.

Each channel's scheduler and PHY must be reset together with ``m_rst_n``,
because the block's DFI queues and its count of owed read beats are cleared
only by that reset. After ``m_rst_n`` all channels run from ``mclk_hi``. The
block accepts its first request when ``l2_req_ready`` rises, and STATUS shows
which domains are still in reset. What each reset alone loses is given in the
Interface Datasheet, section 6.

5. Rate Switch
==============

All four channels switch rate together, by one register write. The memory
controller first stops DFI traffic on all four channels and waits for the
outstanding read beats. The host then writes ``rate_lo`` in CONTROL, polls
STATUS until every channel reports the new source, and the memory controller
resumes traffic at the new rate. The procedure is given in full in the
Interface Datasheet, section 5.

6. Scan
=======

The block has 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``, each of at
most 2,000 flops, shifted by ``scan_clk`` at up to 100 MHz. Chains 0 to 7
belong to the top and chains 8 + 6\ *n* to 13 + 6\ *n* to partition *n*, as the
Interface Datasheet, section 2.4, lists. With ``scan_mode`` high every clock
root of the block takes ``scan_clk``, and ``scan_en`` high shifts. In
functional operation ``scan_mode`` and ``scan_en`` are tied low and ``scan_in``
may be left at any constant. The chain lengths are those of the stitched
hand-off netlist.

7. Supply
=========

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at the
slow corner. Its mesh on M8 and M9 is fed at bump sites that the top level's
power-grid script states. They are listed here when the grid is final. The
block's static IR drop from those sites is at most 3% of the supply (2.5% in
the top mesh and 0.5% inside a partition), with 5 mW per SRAM macro. Any drop
in the chip's supply ahead of those sites is outside the block's budget.

8. Hand-off Views
=================

The Makefile builds the views below from the final routed database. Figures
that depend on the SRAM's typical-only timing model are estimates.

=============  ===============================================================================
View           Content
=============  ===============================================================================
GDS            Full layout, partitions and SRAMs merged
LEF            Abstract with outline, pins, routing obstructions and supply pins
Liberty        Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
Netlist        Verilog of the top with the partition netlists and stitched scan chains
SPEF           Extracted parasitics of every level
SDC            One file per mode (``func_hi``, ``func_lo`` and ``scan_shift``)
=============  ===============================================================================
