..
   ============================================================================
   scan_shift_closure.rst
   Both levels: scan-shift budgets of the DFI ports and hold between the
   partition's two clock sides
   ============================================================================

==============================================
Run record: scan shift across the two levels
==============================================

The top's second whole sign-off run (runs/woodstock_bdc_signoff.rst) left
two scan-shift items open besides the placement check's tool fault: the
DFI ports' budgets (sdc) and, in the project's flat timing check, hold on
paths between each partition's channel side and its fclk side. This record
follows both from there. Every run used eight threads; figures are from
the flow's own reports unless a row names sign-off or the flat check.

1. DFI budgets in scan shift
============================

The sign-off's sdc check judged the DFI ports in scan_shift against the
mean arrival of scan_clk at the top's registers (538.4 ps at SS, the
reference register u_counters.g_count[0].value[26]), while the
constraints counted them from a virtual clock at each partition's scan_clk
pin plus mclk_hi's mean insertion inside the partition, 545.9 ps for
u_ch0: 7.5 to 9.9 ps later at SS, so input delays of [0.0075, 5.007] ns
and output delays of [-0.0075, 4.993] ns missed the limits' [0, 5]. The
partition's views could not have mended this: their scan_clk clock-tree
path mixes both pins (at SS its minimum, 244 to 257 ps by slew, is capped
by the fclk side's).

The lock's scan-shift entry says that every port faces the tester. The
constraints first gave the DFI ports the same reference as every other
port, at_mean_arrival of scan_clk (commit 4e88500). A sign-off run on the
rebuilt layout of commit cdbeca4 then missed hold in scan_shift by 12.2 ps
at FF and 8.9 ps at TT (647 and 4 of 23,703 endpoints, dfi2_cmd_ready into
u_ch2 the worst): the reference is a register pin, whose early arrival
(318.4 ps at FF against a mean of 342.0) carries the derates of the top's
tree, and the DFI inputs are captured at the partitions' late clock pins,
whose channel registers lie 8 to 14 ps after the mean. The second run had
measured that hold at +25.6 ps (FF) against the old reference. The DFI
ports now count from a virtual clock whose latency is mean_clock_arrival of
scan_clk, the figure that the sdc check compares with (commit 078e162);
the other ports keep at_mean_arrival. That run was stopped after its slack
check; its other checks had passed up to then.

The flow's sessions load SS and FF together. Timed there, the DFI ports'
hold in shift drew 5,128 and 1,520 hold buffers in the two shift passes
(3,075 and 685 without it), most of them into the DFI port rows under the
partitions, and the detailed route ended with 22,097 violations, 19,204 of
the sampled ones below y = 5 um. As the functional modes already did, the
flow's multi-corner sessions now leave the DFI ports' hold to sign-off, and
the top flow then rebuilt the layout of commit cdbeca4 bit for bit (DEF,
netlist and SPEF identical).

2. Hold between the partition's two clock sides
===============================================

In scan shift one clock reaches each partition at two pins: scan_clk, and
fclk behind the top's test mux and fclk tree. The partition's sign-off
constraints put both at one time; the flat check times the real arrivals
with the constraints' 5% derates on both trees. Flat timing of the routed
layouts of commit cdbeca4 gave each partition's worst hold slack, in ps,
from its channel side to its fclk side and back:

=========  ==============  ==============  ==============  ==============
Corner     u_ch0           u_ch1           u_ch2           u_ch3
=========  ==============  ==============  ==============  ==============
FF         -0.5 / +11.8    -17.8 / +29.0   -11.1 / +21.1   -8.5 / +19.1
SS         -0.6 / +70.2    -28.1 / +96.5   -21.0 / +88.2   -4.3 / +73.7
=========  ==============  ==============  ==============  ==============

The partition alone, with its two pins as two clocks at one time, had
+15.4 ps (FF) and +30.9 ps (SS) from the channel side to the fclk side, and
+23.1 and +79.5 ps back. The misses end on the return FIFO's head data and
on its write pointer synchronizer's first stages, all D-pin paths, which
shift does not capture but every timer here checks.

Three attempts:

1. Previous record: delaying each scan_clk pin at the top so that it
   follows its fclk pin by 6 to 20 ps moved the misses to the paths the
   other way (-19.9 ps at FF, -7.6 ps at SS).
2. A delay in front of each scan_clk pin sized to the middle of each
   partition's window at FF (6.1, 23.4, 16.1 and 13.8 ps aimed; 9.0, 23.1,
   16.1 and 15.2 ps built on placement estimates, 16 to 46 ps at SS). The
   same delay comes off the DFI inputs' hold in shift, counted from the
   tester's reference (section 1): at global route u_ch1's
   dfi_rddata[151] missed by 9.4 ps at FF, hold repair in the shift
   passes put 6,211 buffers in, or 6,248 with a shift margin of 3 ps
   instead of 10, nearly all in the DFI port rows, and the route ended with
   10,494 violations (11,536 of the sampled ones below y = 5 um). From
   sign-off's figures the DFI inputs allow at most 14.4, 19.9, 11.5 and
   14.6 ps of delay at FF while the paths above need at least 0.5, 17.8,
   11.1 and 8.5 ps, which leaves u_ch1 and u_ch2 no room once the router's
   estimates are used. Withdrawn; not committed.
3. A hold margin inside the partition (commit 13ef64d): after the
   partition's mode passes, a last pass gives fclk a shift clock of its own
   (scan_clk stops at that pin), loads the flow constraints for the rest,
   and repairs hold from scan_clk to that clock with an uncertainty of 45
   ps. Before the repair the worst such path stood at -17.9 ps against the
   margin; the pass added 926 buffers and ended at +8.0 ps.

3. Layouts
==========

=========================================  ==========  =========  =========  ======  =======
Run (commit of the flow)                   Level       Setup,     Hold,      Router  Cells
                                                       routed     routed     viol.
=========================================  ==========  =========  =========  ======  =======
DFI hold repaired in shift (uncommitted)   top         --         --         22,097  --
Delay at scan_clk pins (not committed)     top         --         --         10,494  --
Rebuild of cdbeca4's layout (4e88500)      top         +10.5      +9.9       0       64,533
Side margin (13ef64d)                      partition   +3.8       +10.5      0       36,656
Top on the new partition (13ef64d)         top         +49.4      +8.8       0       67,777
=========================================  ==========  =========  =========  ======  =======

Setup is the flow's routed figure at SS in func_hi, hold at FF over the
three modes; cells are placed standard cells without fill and taps. The
partition's layout up to its global route is that of its signed-off run;
the side pass added 926 buffers (RSZ-0064 noted that a few ends kept less
than the flow's 8 ps of hold margin on top of the 45 ps; the worst path
between the sides ended at +8.0 ps). The top was rebuilt on the
partition's new views from synthesis; it routed clean with 23,021 repair
buffers (19,884 before) and 15.2% SLVT cells. The flow of commit 078e162,
whose scan-shift constraints differ from those of 13ef64d only in what
sign-off reads (the flow's sessions leave the DFI ports' hold to sign-off
in both), rebuilt this top bit for bit (DEF, ODB and SPEF hashes equal).

4. Own checks on the new layouts
================================

Run by make own-checks and own-faults on the layouts of section 3
(partition and top of commit 13ef64d, constraints of commit 078e162).

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
Flat timing                PASS: setup +49.4 ps (SS) and hold +8.8 ps (FF) in func_hi
                           and func_lo; scan_shift hold +19.8 ps (SS) and +8.8 ps
                           (FF); fclk insertion 507.1 ps, skew 45.5 ps in the top,
                           69.6 ps at most across levels; channel clock insertion
                           470.3 ps with the mux
SLVT share                 PASS: 15.2% of 67,777 top cells, 8.0% of 36,656 in the
                           partition
Scan shift, every chain    PASS: 32 chains on the routed netlists
Rate switch                PASS: RTL (three seeds) and netlist
Four-state reset check     PASS
Top utilization            26.9% at the floorplan (FAIL against 52%), 33.7% at the end
Idle over full-load power  FAIL: 18.94% (6.604 of 34.864 mW), limit 15%
Bad inputs                 each check's bad input failed, as it must
=========================  ==========================================================

Between the sides, flat timing now gives, from the channel side to the
fclk side and back, +15.1 / +24.6, +18.3 / +21.9, +21.8 / +17.2 and +29.7 /
+9.1 ps at FF for u_ch0 to u_ch3 (+36.0, +36.6, +41.0 and +63.0 ps to the
fclk side at SS). The trial of the side pass, timed with the top of
commit cdbeca4, had given +7.9 ps at FF at worst.

The flat check of the layouts of commit cdbeca4 had also shown 14 L2
outputs missing hold in scan shift by up to 2.7 ps at FF, with the
constraints of both commits alike: the flat session takes scan_clk's mean
arrival over the partitions' registers too, since they are no longer
blocks there, which moves the tester's reference later than sign-off's.
On the new layouts no port misses.

5. Whole sign-off runs
======================

Partition. ``signoff run signoff/bdc_channel.toml --record`` on the
partition of section 3 took 4,278 s:

::

   SIGNOFF PASS bdc_channel: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings (11 of 11), placement, grid, routing (6 of 6), power,
ir, drc (3 of 3; the deck ran on 36 of the die's 121 windows), lvs,
corners, parasitics, slack (57 of 57), clocks (21 of 21), electrical (19 of
19), sdc (35 of 35), constrained and exceptions. Its main figures: setup
slack +4.7 ps (SS, func_hi and func_lo; +0.1 ps on the earlier layout),
hold slack +10.1 ps (FF), +26.9 ps in scan shift at SS, IR drop 0.22%,
utilization 69.2% of the core, 36,656 placed cells, clock latency 290 ps,
skew 29.9 ps, clock-pin slew 42.0 ps, 3.27 mW over the workload.

Top. ``signoff run signoff/woodstock_bdc.toml --record`` on the top of
section 3, with the constraints of commit 078e162, took 8,263 s:

::

   SIGNOFF FAIL woodstock_bdc (not signed off): 27 passed; failed: levels;
   open: placement; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  placement    3 of 4 items passed
         error legal: check_placement gave no verdict [open: tool: OpenROAD's check_placement
         stops with "vector::_M_range_check: __n (which is 736) >= this->size() (which is 373)" ...]
   FAIL  levels       0 of 1 items passed
         fail bdc_channel: no run of its own has judged this GDS; see 'signoff help levels'

Passed: lock, size, structure, design, bench, coverage, equiv, crossings
(11 of 11), rtl, gatesim, mutants, lvs, macros, grid, power, parasitics,
electrical (19 of 19), slack (66 of 66), corners, drc (3 of 3; 177 of the
die's 882 windows), ir (2 of 2), exceptions, clocks (21 of 21), sdc (36 of
36), constrained, routing and goals. Its main figures: setup slack +56.7 ps
(SS, func_hi and func_lo), hold slack +10.4 ps (FF), +19.9 ps in scan shift
at SS and +18.1 at TT, IR drop 2.41% (16.9 mV), clock latency 541 ps and
skew 30.6 ps among the top's own registers, port skew 11.7 ps, 0 router
violations, 1,122 mm of signal wire, 67,777 placed cells, 36,229 cells
after synthesis, 77.3 mW over the workload.

The levels check reads the partition's verdict. This run was started at
23:14, half an hour into the partition's run of the same GDS, which wrote
its PASS at 23:56; ``signoff run signoff/woodstock_bdc.toml --only levels``
afterwards (its own output folder) passed in 38 s: "report.json says
PASS". The placement item is the tool fault of the pending list, the same
message on this layout as on the layout of commit 4e88500. With both, the
run would read OPEN; the top is not signed off while placement stays open.

While this run read the top's files, a make target for the layout picture
rebuilt the top in the same build folder, since the constraints of
commit 078e162, which the run read, had changed the flow's stamps; the
rebuilt DEF, ODB
and SPEF have the hashes that the flow's own stamps had recorded for the
files the run started with, so its inputs did not change.

6. Not checked
==============

make signoff has not run from a clean checkout: the rebuild of both levels
and two whole runs take about five hours here. The top's whole run was not
repeated after the partition's, so its verdict stands as FAIL on levels,
with the levels run passing on its own. The idle power, utilization and
outline targets stay open with the causes of the earlier records.
