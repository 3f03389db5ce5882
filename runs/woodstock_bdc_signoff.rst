..
   ============================================================================
   woodstock_bdc_signoff.rst
   Top level: clean route and whole sign-off runs
   ============================================================================

==========================================
Run record: top level, route and sign-off
==========================================

The top of the route record reached GDS with 9,393 router violations and
missed setup by 218 ps. This record follows it from there to a clean route
and two whole sign-off runs. Every layout run below used the partition's
final views and GDS (those of its SIGNOFF PASS run), eight threads and the
same synthesized netlist (36,865 cells, 8,944 registers), unless the row
says otherwise.

1. Causes found and changes made
================================

Crosstalk buffering. The router's repair also buffers nets into and over
hardened blocks against crosstalk, which no limit of the specification and
no check of the sign-off asks for. At the global route it found 16,269 such
nets and put 40,396 buffers on 33,904 nets; repair then took 19,894 out
again to recover 1.2 ns of setup, and the rest crowded the buses along the
partitions, where the detailed route left its violations. With that
buffering turned off (a hook of the tools folder), the same flow reached
+13.8 ps of setup in func_hi at global route instead of -218.4 ps, and the
top ended with 62,001 cells instead of 95,964.

Partition pins on M5. The detailed route then left 687 violations, all on
M5 at the partitions' north edges: the router reaches each 84 nm pin with
a via from an M6 track, and on the kit's M6 tracks the via's M5 plate stood
7 nm below the pin, in the partition's obstruction. The M6 tracks now take
an offset that puts a track through the middle of every M5 pin on the
partitions' north and south edges, and the floorplan fails where no offset
does (seen with an offset of 48 nm).

DFI ports. The first whole sign-off run (section 2) failed electrical, as
2,354 DFI ports met a partition pin and 16 register-port ports met logic
with no buffer, and parasitics, as the 2,344 DFI nets, whose ports were
drawn straight over the partition pins, had no wire. The partitions now
stand 2.16 um above the die edge; the rows below them (four rows and the
1.08 um that rows keep from a macro) hold a buffer for each DFI port, and
every port gets one (3,592 in all). In a first trial the router reached 26
of the partitions' south pins from M7 with a jog on M6 along the edge,
where neighbouring jogs broke the end-of-line rules; keeping these nets to
M2 to M5 did not help, because the M5 straps of the rows below ended under
the pins. The straps there now stop 1 um short of the partitions, and the
route had no violation.

Supply grid. The same run failed drc on the stacks from the M5 straps to
the M8 mesh, whose V6 cuts stood 34 nm apart (50,534 markers, the rules ask
45 nm) and whose M6 plates ran 1.57 um across (798 markers, 640 nm
allowed), and ir on VSS: 3.70% at the north edge, 53 um from the last of
only three VSS bump rows. The stacks now use cuts 80 nm apart in at most
six rows (V6 cuts 48 nm apart, M6 plates 0.45 um), and the bump rows are
centred on the die's height, four for each rail.

Configuration. The 35 unread inputs of the first run are bits that the
interface leaves unread (the byte offsets of the register port and of the
line, and write-data bits without a register field) and are listed; the
scan inputs of the partitions, which the functional constraints leave
untimed, are listed as crossings, and the entry for the return data, which
the partition's final views time from fclk alone, was taken out.

Rate select. Flat timing of both levels missed the rate select's
one-period bound into each partition by 5.9 ps, since the top took the
whole period to the partition's pin; the top now takes 750 ps and leaves
250 ps inside (the partition's part is at most 210 ps).

2. Runs
=======

Setup is at SS in func_hi, hold at FF, both from the flow's own reports
(global route after the passes by mode, then extracted wires).

==========================================  ========  =========  ==========  ========  ======
Run (commit of the flow)                    Setup,    Setup,     Hold,       Router    Cells
                                            global    routed     routed      viol.
                                            route
==========================================  ========  =========  ==========  ========  ======
Route record's run (e0f6746)                -218.4    --         --          9,393     95,964
Crosstalk buffering off (843b69e)           +13.8     +22.1      +8.4        687       62,001
M6 tracks moved (1d694d3)                   +13.8     +14.6      +14.6       0         65,497
DFI port buffers, grid, bumps (97f6d37)     +41.1     +10.5      +9.9        0         64,545
==========================================  ========  =========  ==========  ========  ======

In the last run the top has 11,447 hold buffers and 3,592 port buffers,
13.4% of its cells are SLVT, and its utilization by the plan's measure is
27.0% at the floorplan and 32.9% at the end. The die is 413.1 x 204.93 um.

3. First whole sign-off run
===========================

Run on the layout of commit 1d694d3 with the configuration of that commit.
Passed: lock, size, design, bench, coverage, equiv, rtl, gatesim, placement,
grid, mutants, lvs, power, macros, corners, routing (6 of 6) and slack (66
of 66 items). Failed, with the first lines of each:

::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  crossings    8 of 11 items passed
         fail unlisted/func_hi: 24 crossings with no [[crossing]] entry: scan_in[27] (asynchronous) to u_ch3.scan_in[1] (fclk)
         fail other/u_ch*.ret_data: matches no crossing that an earlier entry has not taken
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.6984 % (at most 2.5), 25.9 mV at clkbuf_leaf_76__10561_ (235.224, 201.42)
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 798 of 'Max. vertical width of M6 : 640nm'
         fail rule/V6.S.1-2-3: 50534 of 'Min. spacing between V6 : 45nm'
         note: the deck ran on 177 of the die's 882 windows
   FAIL  parasitics   0 of 3 items passed
         fail SS: 2344 of 70465 loaded nets have no or partial parasitics (unrouted or open?): dfi0_cmd_addr[0] ...
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 2374 ports meet logic with no buffer or pad between: cfg_ack, cfg_addr[10] ...

The run was stopped after the routing check, once the revised layout was
being built; clocks, sdc, constrained, exceptions, levels, goals, faults
and record did not run on that layout.

4. Own checks on the last run
=============================

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
SLVT share                 PASS: 13.4% of 64,533 top cells, 9.3% of 35,781 in the
                           partition
Scan shift, every chain    PASS: 32 chains on the routed netlists
Rate switch, netlists      PASS
Top utilization            27.0% at the floorplan (FAIL against 52%), 32.9% at the end
Idle over full-load power  FAIL: 19.28% (6.517 of 33.801 mW), limit 15%
Flat timing                FAIL: func_hi and func_lo meet setup (+11.1 ps) and hold
                           (+9.9 ps); scan_shift misses hold by 28.1 ps at SS and
                           17.8 ps at FF inside the partitions; insertion and skew
                           within the limits (fclk 515.4 ps, top skew 48.9 ps, across
                           levels 91.2 ps at most)
=========================  ==========================================================

Flat timing in scan shift. The misses lie on paths between each
partition's channel side and its fclk side (return FIFO head data and the
pointer synchronizers' first stages), which scan shift times as one clock
reaching the partition at two pins: scan_clk, and fclk behind the top's
test mux and tree. The partition's own shift constraints put both pins at
one time and keep only a few ps of hold in each direction. A trial that
delayed each scan_clk pin to follow its fclk pin by 6 to 20 ps moved the
misses to the paths the other way (-19.9 ps at FF, -7.6 ps at SS), so no
single arrival at the top closes both directions; the fix is a hold margin
on these paths inside the partition (for instance a second shift clock on
its fclk pin with an inter-clock hold uncertainty), which reruns the
partition. These are D-pin paths, which shift does not capture, but the
partition's constraints time them and so does this check.

Idle power. Clock buffers above the leaf clock gates take most of the
idle figure (4.9 mW of 6.5 at the top and partitions together). A trial
that built both levels' trees without copies of the leaf gates read 14.93%
(4.713 of 31.574 mW), within the limit, but the top's routed setup fell by
26 ps and the partition's by 15 ps, below what the partition's sign-off
passed with; the copies stay, and the target is open.

5. Second whole sign-off run
============================

Run with --record on the layout and the configuration of commit 97f6d37; it took 6,135 s on a machine shared with CI and own
checks. The verdict:

::

   SIGNOFF FAIL woodstock_bdc (not signed off): 27 passed; failed: placement, sdc;
   not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, structure (7 of 7), design, bench, coverage, equiv,
crossings (11 of 11), rtl, gatesim, mutants, lvs, grid, macros, parasitics
(3 of 3), electrical (19 of 19), slack (66 of 66), corners, power, drc (3 of
3; the deck ran on 177 of the die's 882 windows), ir (2 of 2), exceptions,
clocks (21 of 21), constrained, routing (6 of 6), levels and goals. Its
main figures: setup slack +15.0 ps (SS, func_hi and func_lo), hold slack
+10.0 ps (FF), IR drop 2.39% (16.8 mV), clock latency 538 ps and skew 64 ps
among the top's own registers, 0 router violations, 1,124 mm of signal wire,
64,533 placed cells, 135,387 cells over both levels. The failures:

::

   ERROR placement    3 of 4 items passed
         error legal: check_placement gave no verdict; see .../placement/legal.log
         (the log: RESULT 1 vector::_M_range_check: __n (which is 736) >= this->size() (which is 373))
   FAIL  sdc          34 of 36 items passed
         fail input_delay/scan_shift: dfi0_cmd_ready, dfi0_rddata[0], dfi0_rddata[100] and 256 more:
              [0.007491, 5.007] ns against the mean clock arrival at SS (min at most 0, max at least 5); ...
         fail output_delay/scan_shift: dfi0_cmd_addr[0], dfi0_cmd_addr[10], dfi0_cmd_addr[11] and 324 more:
              [-0.007491, 4.993] ns against the mean clock arrival at SS (min at most 0, max at least 5); ...

Placement. OpenROAD's check_placement, run alone on the final DEF, stops
with the same message; the rows of this layout jump from y = 0.81 um (the
DFI port rows) to 104.76 um (the strip) across the whole die, and the
message counts 373 row heights, which is how many distinct heights the rows
have. On the earlier layout, with the partitions on the die edge, the check
passed. The router's own check_placement on the same database reports no
violation. The item stands in signoff/pending as a tool fault, with that
check in its place; keeping a row piece at every height (for instance in
the channels between the partitions) would avoid the fault and was not
tried.

Sdc. In scan shift each partition's DFI ports count from its scan_clk pin
plus the channel clock's mean insertion inside the partition (the
partition's views give none for scan_clk), which lies 7.5 to 9.9 ps after
the mean arrival that sign-off takes for them. The functional modes pass
the same items. Both items stand in signoff/pending; the fix gives the
partition's views the insertion of scan_clk, which reruns them.

6. Not checked
==============

The whole run was not repeated on this layout with the pending rows. The
two scan-shift items of this record (sdc, and the flat check's hold
between each partition's sides) are followed in runs/scan_shift_closure.rst,
where both levels were rebuilt and signed off again.
