..
   ============================================================================
   integration.rst
   Notes for chip integration
   ============================================================================

=================================
Woodstock-BDC Integration Notes
=================================

Woodstock-BDC is a hard block that sits between one L2 slice and four HBM3E
pseudo-channels. The GPU places 64 instances, one per four pseudo-channels,
with the south edge facing the HBM beachfront and the north edge facing the
L2 slice. The block contains four copies of the hardened channel partition
``bdc_channel`` along its south edge and eight ``fakeram_256x64`` SRAMs in
the strip above them.

The figures below belong to release 1.2: the layout built from a clean
checkout of the release commit, unless a row names another run. Runs are
named as in the Record column of the Run Table, and ``release_1_2`` is
that build. Earlier builds, such as ``release_1_1``, ``release_1_0``, ``release_signoff``
(RTL frozen at commit a9ad731) and ``closure_signoff``, are named where a
figure compares with them.

1. Outline and Placement
========================

The block's outline and the macros inside it are given below.

=========================  ==============================================  ================
Item                       Value                                           Run
=========================  ==============================================  ================
Die                        413.1 x 191.43 um (79,080 um\ :sup:`2`),         release_1_2
                           origin at the lower left corner
Core                       x = 0 to 413.1 um, y = 0.54 to 190.35 um        release_1_2
Aspect ratio               2.16:1 (planned about 3:1)                      release_1_2
Die area goal              at most 64,120 um\ :sup:`2`, not met            release_1_2
Partitions ``u_ch0`` to    101.628 x 101.52 um each, R0, lower left        release_1_2
``u_ch3``                  corners at x = 0, 103.824, 207.648 and
                           311.472 um, y = 2.70 um
Channels between           2.196 um, hard placement blockage               release_1_2
partitions
SRAMs                      16.72 x 42 um each, lower edge at y =           release_1_2
                           148.272 um; bank 0 from x = 107.27 to
                           195.75 um, bank 1 from x = 217.35 to
                           305.83 um
=========================  ==============================================  ================

The SRAMs must not be turned by 90 degrees in a FinFET kit, so an instance of
the block may be placed R0, MX, MY or R180, never R90 or R270. The block
routes signals on M1 to M7 (M1 for pin access only) and carries its supply
mesh on M8 and M9. It uses every routing layer of the kit, so no chip-level
wire may cross it.

Every shape of the layout lies within the die: the GDS's extent equals the
DEF's die area at both levels (hand-off check). The core starts two rows
(0.54 um) above the south edge, so that the bottom row's rails and cells
and the straps' vias stay inside; with rows on the edge, the GDS of
``release_signoff`` and ``closure_signoff`` reached 23 nm below it.

2. Pins
=======

The ports are specified in the Interface Datasheet, section 2. The table
below gives the edge, count and layers of the 3,648 pins on the layout of
release 1.2, where the floorplan stage places them and no later stage
moves them. Positions are pin centres. No pin stands on the east edge.

=====  ==========================================  =====  ===================  ======================================
Edge   Ports                                       Pins   Layers (pins)        Span
=====  ==========================================  =====  ===================  ======================================
North  ``l2_*`` (1,151), ``fclk``, ``f_rst_n``     1,153  M5 (689), M7 (464)   L2 ports at x = 11.63 to 360.46 um;
                                                                               ``fclk`` (M7) at 204.56 um,
                                                                               ``f_rst_n`` (M5) at 204.59 um
South  ``dfi0_`` to ``dfi3_`` (586 each),          2,347  M5 (2,346), M7 (1)   ``dfin_`` below partition *n*: x =
       ``mclk_hi``, ``mclk_lo``, ``m_rst_n``                                   10.57 to 89.77, 114.40 to 193.60,
                                                                               218.22 to 297.42, 322.04 to 401.24 um;
                                                                               the clocks and ``m_rst_n`` at x =
                                                                               205.45 to 207.63 um
West   Register port (79), ``cfg_clk``,            148    M4 (89), M6 (59)     y = 104.24 to 190.39 um
       ``cfg_rst_n``, ``scan_in`` (32),
       ``scan_out`` (32), ``scan_clk``,
       ``scan_mode``, ``scan_en``
=====  ==========================================  =====  ===================  ======================================

The L2 ports may stand anywhere in x = 11.55 to 401.55 um, which the
floorplan reserves for them, and the L2 slice's pins must face that span,
since its 400 ps budget assumes an adjacent slice. Each DFI port stands on
the die edge below the partition pin that it feeds, on the same layer and
track, with a buffer of its own in the rows between them.

3. Supply
=========

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at
the slow corner. Its mesh is fed only at the bump sites below, which the
top's power-grid script places and the sign-off's IR-drop check uses.

====  ==============  ===========================================  =====  ==================================
Rail  Pad             Centres (um)                                 Bumps  Feed points
====  ==============  ===========================================  =====  ==================================
VDD   16 x 16 um, on  x = 25 + 50\ *i* (*i* = 0 to 7),             32     Three on each of the two M9 VDD
      M9              y = 8.215 + 50\ *j* (*j* = 0 to 3)                  straps under the pad, 192 in all
VSS   16 x 16 um, on  x = 50 + 50\ *i* (*i* = 0 to 7),             32     Three on the M9 VSS strap under
      M9              y = 33.215 + 50\ *j* (*j* = 0 to 3)                 the pad, 96 in all
====  ==============  ===========================================  =====  ==================================

Each VSS bump stands between four VDD bumps, and the rows are centred on the
die's height. The straps that carry the supply from the bumps are listed
below.

=====  ==========  ===============  ===========================================  =======================
Layer  Direction   Width            Place (each rail every pitch)                Level
=====  ==========  ===============  ===========================================  =======================
M9     vertical    1.6 um           VSS at x = 12.5\ *k* um, VDD 6.25 um east    Top, 32 a rail
                                    of each, pitch 12.5 um
M8     horizontal  1.6 um           VDD at y = 5.94 + 10.8\ *k* um, VSS 5.4 um    Top, 18 VDD and 17 VSS
                                    north of each, pitch 10.8 um
M5     vertical    0.12 um          Pitch 4.32 um in the top's rows, 2.16 um     Top
                                    over the SRAMs
M5     vertical    0.12 um          VDD and VSS in pairs, pitch 5.4 um           Partition, its supply
                                                                                 pins
M1/M2  horizontal  18 nm            Along every row                              Both levels, cell rails
=====  ==========  ===============  ===========================================  =======================

The static IR-drop limit of 3% is shared between the levels, since a
partition cell's supply passes through the top's mesh and then the
partition's grid. The shares and the drops measured with 5 mW in each SRAM
follow. Any drop in the chip's supply ahead of the bump sites is outside the
block's budget.

=========  =======  ===================  ================
Level      Share    Measured             Run
=========  =======  ===================  ================
Top        2.5%     2.46% (17.2 mV)      release_1_2
Partition  0.5%     0.21% (1.5 mV)       release_1_2
Block      3.0%     2.67% at most
=========  =======  ===================  ================

4. Clocks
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

The chip balances its L2 and PHY trees against the block's insertion
delays, which are measured below at SS in func_hi on the final netlists and
parasitics of both levels (flat timing).

=============================================  ==========  ========  ================
Figure                                         Measured    Limit     Run
=============================================  ==========  ========  ================
``fclk`` insertion, pin to flop, both levels   547.1 ps    600 ps    release_1_2
Channel clock insertion, pin through the mux   462.6 ps    600 ps    release_1_2
``fclk`` skew within the top                   53.5 ps     80 ps     release_1_2
``fclk`` skew across top and partitions        70.2 ps     100 ps    release_1_2
Skew within the partition (sign-off, SS)       26.3 ps     80 ps     release_1_2
=============================================  ==========  ========  ================

Inside each partition the clocks reach the registers after the mean
insertion below, from the partition's clock pin. The top's constraints add
it to the arrival at the partition's pin, where the PHY's tree must meet
the DFI registers. The hand-off's insertion files carry the same figures.

===========  =========  =========  =========  ================
Clock        SS (ps)    TT (ps)    FF (ps)    Run
===========  =========  =========  =========  ================
``fclk``     286.9      210.1      166.4      release_1_2
``mclk_hi``  276.8      208.2      170.1      release_1_2
``mclk_lo``  278.8      209.5      171.2      release_1_2
===========  =========  =========  =========  ================

Each partition selects its channel clock with a glitch-free mux of two ICG
cells and an OR cell, behind a test mux on each source. The select
``rate_lo`` (CONTROL bit 0) is synchronized inside each mux into both source
domains, and a side's enable rises only after the other side's has been seen
low, so no output pulse is shorter than a phase of either source. The
shortest, 500 ps, was measured in a rate switch with beats in the FIFOs, on
RTL and on the routed netlists, with no beat lost or repeated
(release_1_2). All four channels switch together, by this procedure
(Interface Datasheet, section 5):

1. The memory controller stops DFI traffic on all four channels and waits
   for outstanding read beats. Beats in the block's FIFOs may stay there.
2. The host writes ``rate_lo`` in CONTROL.
3. The host polls STATUS until bits 3:0 equal ``rate_lo`` on every channel.
4. The memory controller resumes traffic at the new rate. Each channel's
   PHY and scheduler run on the source that the select picked.

``m_rst_n`` returns every mux to ``mclk_hi`` and clears ``rate_lo``.
``mclk_hi`` must run during ``m_rst_n``, since the channels' reset
synchronizers take their edges from it.

5. Resets
=========

The three resets are active low, asserted asynchronously and released
synchronously inside the block. Their minimum lengths, from the Interface
Datasheet, section 6, and the clocks that must run while they are low, are
given below.

=============  ====================  ========================================  =======================
Reset          Minimum length        Clocks running                            Pin
=============  ====================  ========================================  =======================
``f_rst_n``    16 ``fclk`` cycles    ``fclk`` and the selected channel clock   North edge, centre
               (16 ns)
``m_rst_n``    8 ``cfg_clk`` cycles  ``fclk``, ``mclk_hi`` and ``cfg_clk``     South edge, between
               (80 ns)                                                         partitions 1 and 2
``cfg_rst_n``  8 ``cfg_clk`` cycles  ``cfg_clk``                               West edge
               (80 ns)
=============  ====================  ========================================  =======================

At power-up all three are held low with their clocks running for at least
these lengths and may then be released in any order. Each domain leaves
reset within eight cycles of its slowest clock after the release. The
channel's scheduler and PHY must be reset with ``m_rst_n``, because the
block's DFI queues and its count of owed read beats are cleared only by that
reset. The block accepts its first request when ``l2_req_ready`` rises, and
STATUS bits 7:4 and 8 show which domains are still in reset. The resets are
asynchronous inputs: inside the block each reaches its synchronizers within
a bound of 1 ns.

6. Port Timing
==============

Every budget counts from the mean clock arrival at the block's port
registers, so that the chip's trees meet the block's registers rather than
its pins. The outside delays that the block's constraints allow are listed
below, with the reference of each.

======================  ============  ============  =========  ==================================================
Ports                   Mode          Clock         Outside    Reference
======================  ============  ============  =========  ==================================================
``l2_*``, in and out    func_hi,      ``fclk``      400 ps     Mean ``fclk`` arrival at the top's port registers
                        func_lo
``dfin_*``, in and out  func_hi       ``mclk_hi``   500 ps     A clock per partition at the arrival of the
                                                               channel clock at partition *n*'s pin plus the
                                                               partition's mean insertion (section 4)
``dfin_*``, in and out  func_lo       ``mclk_lo``   833 ps     As in func_hi
``cfg_*``, in and out   func_hi,      ``cfg_clk``   5,000 ps   Mean ``cfg_clk`` arrival at the register port's
                        func_lo                                registers
``scan_in``             func_hi,      none          none       None: held at a constant (section 7), which
                        func_lo                                ``scan_en`` keeps from every register
``scan_out``            func_hi,      none          none       No clock: a bound of 1 ns inside the block, since
                        func_lo                                the tester samples ``scan_out`` in shift only
Every port              scan_shift    ``scan_clk``  5,000 ps   Mean ``scan_clk`` arrival at the top's registers;
                                                               the DFI ports take it as a number
======================  ============  ============  =========  ==================================================

The minimum outside delay of every port is 0 ps against the same reference.
The inside of each budget is the period less the outside delay and the
setup uncertainty (3% of the period): 570 ps on the L2 ports and 470 or 783
ps on the DFI ports. The constraints drive every input with
``BUFx4_ASAP7_75t_R`` and load every output with 5 fF, and the DFI outputs
with 10 fF, since they cross the beachfront. A stronger driver or a smaller
load at the chip leaves more margin. With the timing closed on these
budgets, release_1_2 measured a setup slack of +11.1 ps at SS and a hold
slack of +7.0 ps at FF at the top (sign-off), +34.2 ps and +9.2 ps in the
partition (sign-off), and +14.4 ps and +8.0 ps in flat timing across both
levels.

The L2 slice sees one rule at the request port beyond the handshake: a
WRITE's command record crosses the bus to the partitions in two beats, so
``l2_req_ready`` is low in the cycle after each accepted write, whatever
its status (Interface Datasheet, sections 2.1 and 4.3). The figures that
the slice must allow for follow; the bench measures the first three in
every workload run.

===========================================  ===============================  ================
Figure                                       Value                            Run
===========================================  ===============================  ================
Writes accepted, any 1,000 ``fclk`` cycles   at most 500 (RETRY and BYPASS    bench, workload
                                             writes included)
ACKed writes, fewest over 1,000 cycles,      500 with ``mclk_hi``, 500 with   bench, workload
writes spread over four channels             ``mclk_lo`` (Specification 5.3)
Read hits, fewest over 1,000 cycles          1,000 lines (one a cycle)        bench, workload
A request behind an accepted write           waits one cycle                  bench, every run
``l2_req_ready`` low in a row outside reset  at most two cycles, only when    bench, every run
                                             the split engine's claim meets
                                             an accepted write
===========================================  ===============================  ================

7. Scan
=======

The block has 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``, each of at
most 2,000 flops, shifted by ``scan_clk`` at up to 100 MHz. Chains 0 to 7
belong to the top and chains 8 + 6\ *n* to 13 + 6\ *n* to partition *n*, as the
Interface Datasheet, section 2.4, lists. With ``scan_mode`` high every clock
root of the block takes ``scan_clk``, and ``scan_en`` high shifts. In
functional operation ``scan_mode`` and ``scan_en`` are tied low, ``scan_in``
may be left at any constant and ``scan_out`` must not be sampled. The chain
lengths are those of the stitched hand-off netlist, and a shift through
every chain passed on the routed netlists of release_1_2.

8. Hand-off Views
=================

``make handoff`` builds both levels from a clean checkout to GDS, with their
final timing reports, and copies every view into build/handoff/, with a
folder for each level and a checksum of every file in
build/handoff/SHA256SUMS. ``make own-handoff`` then holds each view to the
level that it came from: the top cell's name, the ports of the LEF, Liberty,
DEF and SPEF against the final netlist, the GDS's extent against the DEF's
die area, each Liberty file's voltage and temperature against its corner,
and each mode's SDC against the files that the sign-off reads. The views of
each level are listed below.

=============================  =========================================================  =========
File (in build/handoff/LEVEL)  Content                                                    Levels
=============================  =========================================================  =========
LEVEL.odb, LEVEL.def           Final database (the router's) and its DEF                  both
stages/                        1_synth.v, then the database and DEF after each stage:      both
                               floorplan, power grid (at the top; the partition's comes
                               with its floorplan), placement, clock tree, global route
                               with the passes by mode, detailed route
LEVEL.gds                      Layout, with the partitions' GDS merged into the top;       both
                               the SRAM, whose kit has no layout, is an empty cell
LEVEL.v                        Final netlist without taps and fillers; the top's keeps    both
                               each partition as an instance of ``bdc_channel``
LEVEL_SS.spef, _TT, _FF        Extracted parasitics of each corner                        both
sdc/                           ``func_hi.sdc``, ``func_lo.sdc`` and ``scan_shift.sdc``,    both
                               with the files that they source, as the sign-off reads
                               them
bdc_channel.lef                Abstract with pins, obstructions and the M5 supply pins    partition
bdc_channel_SS.lib, _TT, _FF   Timing model of each corner                                partition
bdc_channel_SS_insertion.tcl,  Mean clock insertion inside the partition (section 4)      partition
_TT, _FF
=============================  =========================================================  =========

The corners of the views follow. Sign-off times every mode at all three
corners; setup binds at SS and hold at FF, and the clock-pin slew is held
at TT.

======  ========  ===========  ================================================
Corner  Supply    Temperature  Use
======  ========  ===========  ================================================
SS      0.63 V    100 C        Setup, IR drop, insertion and skew
TT      0.70 V    25 C         Clock-pin slew; typical figures
FF      0.77 V    0 C          Hold
======  ========  ===========  ================================================

The partition's timing models are written one corner a session, so that no
other corner's delays enter their arcs, from its flow constraints without
the port driver, since the top gives its own drivers. The SPEF files are
extracted from the handed-over final database. The kit has one set of
extraction rules, so the three files of a level hold the same parasitics,
and only the cells' corner differs. The SRAM has a typical view
only, which the constraints derate by 10%, so every figure that times an
SRAM path is an estimate.

The SDC files are Tcl and read two things from their surroundings: the
sign-off's helper for the mean clock arrival (``/opt/signoff/sdc.tcl``), and
at the top the partition's insertion files, from the folder that
``PARTITION_VIEWS`` names (build/handoff/bdc_channel), for the corner in
``SIGNOFF_CORNER``.

The top has no LEF or Liberty view yet. Chip integration can place it from
its DEF or GDS, whose die area section 1 gives, and time it flat from the
netlists, SPEF and SDC of both levels, as the project's flat timing check
does.

9. Changes from Release 1.1
===========================

Chip integration may hold views of release 1.1 (commit 02353ae). Release
1.2 differs from it in four mended faults, in the place of the register
and scan pins, and in the layouts of both levels, which were built anew;
the outline, the SRAMs' and partitions' places and the bump rows are those
of release 1.1. Release 1.1's own notes (at commit 02353ae, section 9)
list its changes from release 1.0.

==================================  ====================================  =================================
Item                                release_1_2                           release_1_1
==================================  ====================================  =================================
``l2_req_ready`` at a reset         Falls after the second ``fclk`` edge  Fell with the reset's assertion
                                    after ``f_rst_n`` or ``m_rst_n`` is
                                    asserted (Interface Datasheet,
                                    section 6)
``cfg_ack`` at ``cfg_rst_n``        Falls after the third ``cfg_clk``     Fell with the reset's assertion
                                    edge
CONTROL write under ``m_rst_n``     Waits until the ``cfg_clk`` copy of   Acknowledged at once; ``rate_lo``
                                    ``m_rst_n`` leaves reset, then loads  was lost in the first cycles after
                                    both fields                           the reset
``mclk_lo`` after a reset it did    May start at any time                 Could drive the channel clock
not clock                                                                 together with ``mclk_hi``
Register and scan pins              All 148 on the west edge              ``scan_in`` and ``scan_out`` bits
                                                                          20 to 31 on the east edge
``scan_out`` in func_hi, func_lo    1 ns bound inside the block, met      The same bound
                                    from the west edge
North pins                          ``fclk`` on M7 at x = 204.56 um; L2   ``fclk`` on M7 at x = 205.20 um;
                                    ports to x = 360.46 um                L2 ports to x = 360.49 um
Partition's ``ret_pop`` budget      730 ps outside, 240 ps inside         750 ps outside, 220 ps inside
Top cells (without fill)            77,624, 23,269 of them hold buffers   76,501, 22,938 of them hold
                                                                          buffers
==================================  ====================================  =================================

10. Open Items
==============

The items below are open. Each stands in the sign-off's pending list with
this figure.

========================  ==========================================  ===========================================  ========================
Item                      Figure                                      Cause                                        Run
========================  ==========================================  ===========================================  ========================
Die area                  79,080 um\ :sup:`2` against at most         The 52% outline routes globally with no      release_1_2,
                          64,120 um\ :sup:`2`                         edge short of tracks but misses setup by     outline trial record,
                                                                      84.0 ps on partition 0's return paths        strip trial record
                                                                      after its repair passes, and did not route
                                                                      in detail; a 75 um strip (74,507
                                                                      um\ :sup:`2`) routes clean but its die
                                                                      holds three VSS bump rows, and VSS drops
                                                                      3.15%; the 86 um strip is the smallest
                                                                      tried that closes
Top utilization at start  31.2% against 52%                           The same strip of 86 um                      release_1_2
Outline aspect            2.16:1 against about 3:1                    The same strip of 86 um                      release_1_2
========================  ==========================================  ===========================================  ========================
