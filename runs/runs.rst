..
   ============================================================================
   runs.rst
   Table of the runs that decided something
   ============================================================================

=========
Run Table
=========

Each row is a run with its own record in this folder. Timing is at SS
(0.63 V, 100 C) with 5% derates and the specification's uncertainty: ideal
clocks up to placement, extracted wires after routing. Hold is at FF and is
only judged once the clock tree exists. Overflow is the global router's
total in tracks, DRC the router's own violation count (sign-off's DRC deck
is listed separately when it has run). Area is the standard-cell area
without macros, fill and taps.

The runs follow, oldest first.

=================================  =============  ==================  ========  =========  ========  ==========  ======  =========
Record                             Level          Stage reached       WNS (ps)  TNS (ps)   Hold      Overflow    DRC     Area (um2)
=================================  =============  ==================  ========  =========  ========  ==========  ======  =========
lane_count                         bdc_channel    synthesis           --        --         --        --          --      4,858
bdc_channel_first_place            bdc_channel    placement           +2.6      0          --        0 (trial)   --      6,573
woodstock_bdc_first_place (1st)    woodstock_bdc  placement           -87.7     -585.3     --        --          --      7,270
woodstock_bdc_route_trial          woodstock_bdc  global route trial  -17.4     --         --        347,235     --      --
bdc_channel_replace                bdc_channel    placement           +26.9     0          --        --          --      --
woodstock_bdc_first_place (2nd)    woodstock_bdc  placement           +10.3     0          --        315,073     --      7,183
bdc_channel_route                  bdc_channel    GDS and views       -89.4     -12,707    +7.0      0           0       --
woodstock_bdc_replace              woodstock_bdc  placement           +35.9     0          --        --          --      --
bdc_channel_budget                 bdc_channel    GDS and views       +0.1      0          +10.8     0           0       --
bdc_channel_signoff                bdc_channel    sign-off, partial   +0.1      0          +10.8     0           0       --
bdc_channel_signoff (third run)    bdc_channel    SIGNOFF PASS        +0.1      0          +10.8     0           0       --
woodstock_bdc_route_trial (100)    woodstock_bdc  global route trial  -21.0     --         --        305         --      --
woodstock_bdc_route                woodstock_bdc  GDS, route dirty    -218.4    -18,708    +8.5      0           9,393   11,296
woodstock_bdc_signoff (1st)        woodstock_bdc  sign-off, FAIL      +14.6     0          +14.6     0           0       --
woodstock_bdc_signoff (2nd)        woodstock_bdc  sign-off, FAIL      +10.5     0          +9.9      0           0       8,506
scan_shift_closure (DFI hold)      woodstock_bdc  route, dirty        --        --         --        0           22,097  --
scan_shift_closure (pin delay)     woodstock_bdc  route, dirty        --        --         --        0           10,494  --
scan_shift_closure (side margin)   bdc_channel    SIGNOFF PASS        +3.8      0          +10.5     0           0       --
scan_shift_closure (new top)       woodstock_bdc  sign-off, FAIL      +49.4     0          +8.8      0           0       --
idle_power_trial (no copies)       woodstock_bdc  GDS, trial          +2.8      0          +16.5     0           0       --
idle_power_trial (two gates)       bdc_channel    GDS, trial          -16.8     -79.3      +9.1      0           0       --
release_signoff                    bdc_channel    SIGNOFF PASS        +3.8      0          +10.5     0           0       --
release_signoff                    woodstock_bdc  sign-off, FAIL      +49.4     0          +8.8      0           0       --
release_signoff (--record)         woodstock_bdc  SIGNOFF PASS        +49.4     0          +8.8      0           0       --
handoff_views                      bdc_channel    hand-off views      +3.8      0          +10.5     0           0       --
handoff_views                      woodstock_bdc  hand-off views      +49.4     0          +8.8      0           0       --
idle_power_trial (root gates)      bdc_channel    GDS and views       +3.3      0          +10.3     0           0       --
idle_power_trial (root gates)      woodstock_bdc  GDS                 +1.5      0          +12.9     0           0       --
idle_power_trial (misses only)     woodstock_bdc  GDS, trial          +53.3     0          +9.5      0           0       --
idle_power_trial (shift 25 ps)     woodstock_bdc  GDS, trial          +47.5     0          +17.3     0           2       --
woodstock_bdc_outline_trial (0)    woodstock_bdc  global route trial  +45.2     0          --        261,303     --      --
woodstock_bdc_outline_trial (25)   woodstock_bdc  global route trial  +79.5     0          --        7,633       --      --
woodstock_bdc_outline_trial        woodstock_bdc  global route        -84.0     -1,083     +4.5      0           --      8,462
closure_signoff (--record)         bdc_channel    SIGNOFF PASS        +12.2     0          +7.1      0           0       --
closure_signoff (--record)         woodstock_bdc  GDS, sign-off run   +2.4      0          +12.8     0           0       --
release_1_0 (offset 50 nm)         woodstock_bdc  GDS, route dirty    +0.7      0          +13.0     0           2       --
release_1_0 (--record)             bdc_channel    SIGNOFF PASS        +12.2     0          +7.1      0           0       --
release_1_0 (--record)             woodstock_bdc  SIGNOFF OPEN        +7.9      0          +12.8     0           0       --
release_1_0 (plain)                bdc_channel    SIGNOFF PASS        +12.2     0          +7.1      0           0       --
release_1_0 (plain)                woodstock_bdc  SIGNOFF OPEN        +7.9      0          +12.8     0           0       --
woodstock_bdc_strip_trial (75)     woodstock_bdc  GDS, sign-off part  -1.2      -1.2       -2.7      0           0       --
woodstock_bdc_strip_trial (ECO)    woodstock_bdc  GDS, trial          -33.0     -457.9     +12.2     0           0       --
woodstock_bdc_strip_trial (hold)   woodstock_bdc  global route        stopped   --         --        0           --      --
release_1_1 (plain)                bdc_channel    SIGNOFF PASS        +12.2     0          +7.1      0           0       --
release_1_1 (--record)             woodstock_bdc  SIGNOFF OPEN        +10.5     0          +13.2     0           0       --
release_1_1 (plain)                woodstock_bdc  SIGNOFF OPEN        +10.5     0          +13.2     0           0       --
release_1_2 (ret_pop 750)          bdc_channel    sign-off, partial   -3.0      -8.7       +6.2      0           0       --
release_1_2 (head gate BUFx4)      bdc_channel    sign-off, partial   +3.2      0          +9.5      0           0       --
release_1_2 (head gate BUFx6f)     bdc_channel    sign-off, partial   -10.6     -40.5      +9.4      0           0       --
release_1_2 (--record)             bdc_channel    SIGNOFF PASS        +34.2     0          +9.2      0           0       --
release_1_2 (--record)             woodstock_bdc  SIGNOFF OPEN        +11.1     0          +7.0      0           0       --
=================================  =============  ==================  ========  =========  ========  ==========  ======  =========

The woodstock_bdc_strip_trial rows are the top on a strip of 75 um: the
build with the ECO's fix for removed buffers (the flow's final setup, and
the sign-off's hold in scan shift from its slack check, which passed
setup), the same with an ECO hold floor of 5 ps, and the same without hold
repair under the flow constraints, whose first scan-shift pass stopped at
the buffer limit. None was adopted. The release_1_1 rows are the top on the strip of 86 um
built from a clean checkout of the release commit, the partition's plain
whole run (its figures those of release 1.0), the top's recording run and
its plain whole run on the same build;
the sign-off rows give the sign-off's slack. The release_1_0 rows are ``make signoff`` from a clean checkout of the
release commit, each level's sign-off with ``--record`` and then without
it on the same build, and before them the
top's first build with the core two rows above the south edge, whose M6
track offset lay 2 nm off the centre of the offsets that fit (two
end-of-line faults on M6). The sign-off rows give the sign-off's slack.
The woodstock_bdc_outline_trial rows are the top on the 52% outline: the
landed flow (attempt 0) and the adopted floorplan (attempt 25) in the route
trial, and the flow through the global route and its repair passes by
mode, whose WNS and TNS are the worse of the func_hi and func_lo passes and
whose hold is that of the last scan shift pass. The handoff_views rows are the release
layouts rebuilt at four threads, byte for byte, with their hand-off views
and the views' own check. The release_signoff rows are ``make signoff`` from a clean checkout; the
top's verdict failed on its record check alone (a power figure that an earlier run had recorded without the partitions), and a whole run
with --record on the same build then passed. The
idle_power_trial rows are the top rebuilt without copies of its leaf
clock gates (16.24% idle over full-load power) and the partition with two
more clock gates (17.25%), neither adopted, then both levels with a
root gate for each unit (11.52%, adopted; four threads, not signed off),
and two top builds that kept hold repair off the return paths, not
adopted since the flat timing failed scan_shift hold on each. The
scan_shift_closure rows are the two withdrawn top routes (DFI hold
repaired in the flow's multi-corner sessions, and a delay at the
partitions' scan_clk pins), the partition with its side margin, and the
top built on it. The sign-off rows give the flow's routed setup and hold; the first is the
layout with the crosstalk buffers gone and the M6 tracks moved, the second
the layout with the DFI port rows, grid and bump changes. The route trial
row marked 100 is the adopted 100 um strip of the route trial
record; the route row's WNS and hold are those of the func_hi pass at
global route, and its overflow counts gcell edges short of tracks. The
second top-level placement ran on the partition's views of the
revised RTL; its route trial row is the one at the 52% outline in the
route trial record. The first top-level placement's -87.7 ps was the
return loop through the bank write arbiter, which the RTL then cut.

The release_1_2 rows are the partition of the mended RTL: with ``ret_pop``
at 750 ps in its sign-off configuration (slack and electrical checks
only), then two trials with a delay buffer ahead of the return FIFO head
gates' clock pins, neither adopted, and the release build from a clean
clone, with ``ret_pop`` at 730 ps, and the top built on it
(runs/release_1_2.rst, section 2).
