..
   ============================================================================
   woodstock_bdc_route.rst
   First route of the top level to GDS
   ============================================================================

=====================================
Run record: top level to GDS
=====================================

The top was taken from synthesis through the clock tree, global route with
repair in each mode, detailed route, fill and GDS on the 100 um strip that
the route trial record chose. Each of the first attempts stopped at a fault
that the next one fixed; the figures below are those of the run that
reached GDS.

1. Faults met and fixes
=======================

DFI budgets. At the top the DFI ports are the partitions' own pins, and
their registers lie inside the partitions, so ``at_mean_arrival`` found no
register and counted the budgets from an ideal clock. Once the tree stood,
the partitions' arcs (which carry their own 264 ps of insertion) and the
top's 150 ps to their clock pins missed the 500 ps outside budget by 311 ps
at dfi0_wrdata[1]. Each partition's DFI ports now count from a virtual
clock at the arrival of its clock pin plus the partition's mean insertion,
which the partition's views give for each corner (constraints, DFI
ports). With several corners in one session a clock has one latency, so
the flow's sessions use the slow corner's and leave DFI hold to sign-off;
before that, hold repair at FF against the slow latency had put eight
buffers (200 ps) on dfi0_wrdata_en. In scan shift the same holds against
the tester: the DFI outputs missed hold by 42 ps against the top's mean
scan_clk arrival, with no room at the top to add delay, since the top's
pin is drawn over the partition's.

Partition pins off the tracks. The detailed router found no access point
for 1,714 partition pins: the M5 pins of partition 1 (at 103.788 um) and
the M3 or M5 pins of the mirrored partitions 2 and 3 stood off the top's
tracks. A mirrored partition cannot have both layers on track, so all four
stand upright at multiples of 0.144 um, and the floorplan fails on any pin
off its tracks.

Scan outputs in the functional modes. The chains of partitions 2 and 3
ended on the west edge, across the die, and their outputs missed the
functional modes' 1 ns bound by up to 208 ps. Their scan ports moved to the
east edge.

Clock root. The placer left the S2 to S5 root gate 400 ps down the fclk
tree, and the datapath registers, the command register among them, came
about 200 ps after the other registers; the command bus to partitions 0
and 3 then missed setup by up to 246 ps. The fclk test mux and the root
gate now stand in a region under the fclk pin.

SRAM clocks. Measured on fclk alone, the tree builder clocked the SRAMs
within 10 ps of the registers' mean; the flow's check keeps them within 15
ps, and moved one by 17 ps.

2. Results
==========

The stages of the run that reached GDS follow, at SS for setup and FF for
hold. Hold at CTS and in the flow constraints reads -4.9 ns at the fclk
and cfg_clk test muxes, a clock-gating check against scan_mode that the
flow constraints leave free and no sign-off mode has.

====================  =========  ==========  ==========  =====================================
Stage                 Setup WNS  Setup TNS   Hold WNS    Note
                      (ps)       (ps)        (ps)
====================  =========  ==========  ==========  =====================================
Placement             +59.7      0           --          ideal clocks
Clock tree            +30.4      0           --          flow constraints
Global route          -277.2     -54,166     --          flow constraints, after repair
scan_shift pass       --         --          +10.1       hold repair
func_hi pass          -218.4     -18,708     +8.5        setup and hold repair
func_lo pass          -204.6     -15,635     +10.3       setup and hold repair
scan_shift pass       --         --          +11.3       hold repair
Detailed route        --         --          --          9,393 violations left, no SPEF
====================  =========  ==========  ==========  =====================================

The global route of every stage ended within the capacity left for the
detailed router. The worst setup paths run from the return FIFOs of
partitions 0 and 3 into the bank write arbiter (u_arbiter) and back as
ret_pop, and from the command register to partitions 0 and 3, all 150 to
250 um long now that every partition stands upright. An earlier run of
the same flow with different partition views read -60 ps in func_hi, so
these figures move with the global route by more than 100 ps.

Clock tree: the top's registers average 442 ps of fclk insertion at SS
(the latest 497 ps), the partitions' clock pins 186 to 195 ps, so their
registers, 268 ps further in, average 454 to 463 ps, 12 to 20 ps after the
top's. The SRAM clock pins came within 22 ps of the registers' mean.

Detailed route: 9,393 violations remained after two starts, 2,454 of them
end-of-line keep-out on M2 and 1,563 on M4, in the band 120 to 130 um high
between x = 150 and 300 um. 16,714 cells stand in that band, 11,670 of them
slew buffers that design repair put on the buses to the partitions; the
extractor then refused 1,764 shorts, so the top has no SPEF.

A second run of the same flow lifted the band above the partitions after
global placement, so that repair buffers could spread into it. They did
(13,756 cells then stood between y = 100 and 131 um and x = 150 and 300
um, 7,227 of them in the former band), and the violations followed them:
9,940 were left, 8,113 of them between y = 100 and 110 um, and setup at
global route read -184 ps in func_hi. The change was taken back. What
crowds that region is the wiring of the buses themselves, the 907-bit
command bus to all four partitions and the four 270-bit return buses,
with the buffers that repair puts on them; fewer and stronger buffers on
those nets, or narrower records between the levels, are the next steps.

A third trial, outside the committed flow, barred the two weakest buffers
(BUFx2, BUFx3) from design repair at placement. Slew buffers at placement
fell from 1,476 to 514, but setup at global route read -282 ps in func_hi,
and its detailed route still had 54,249 violations after two passes when
it was stopped; the flow was left as it is.

Sizes: the top grew from 36,865 cells after synthesis to 95,964 after the
route (58,464 repair buffers, 8,944 registers), 32.3% of them SLVT. The
top utilization at the end is 40.2% by the plan's measure.

3. Not checked
==============

No sign-off run has read the top. Flat timing across the levels, the
top's IR drop and idle power with the top's parasitics need a SPEF, which
the shorts prevent. The GDS was merged with the partition's own GDS and has
not been through DRC or LVS.

4. Continued
============

The causes of the violations and of the setup miss were found afterwards:
the router's own buffering against crosstalk put the 11,700 buffers on the
buses, and the kit's M6 tracks left the vias to the partitions' M5 pins
partly outside them. Both are fixed, and the top routes with no violation;
runs/woodstock_bdc_signoff.rst records those runs and the top's sign-off.
