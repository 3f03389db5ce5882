..
   ============================================================================
   closure_signoff.rst
   Both levels with the two-beat command record and the root clock gates
   ============================================================================

==========================================================
Run record: closure build with two beats and root gates
==========================================================

Both levels were built from the RTL with the WRITE record in two beats
over a 454-bit command bus (and the L2 port closed for the cycle after
each write), a root clock gate for each unit in each domain, and the
partitions' pins on M5, at commit 1b20c16, in one build folder at 8
threads, every stage rerun (the RTL and the flow stamps had changed).
The top keeps its 100 um strip (runs/woodstock_bdc_outline_trial.rst,
section 6). The sign-off command then ran on each level with
``--record``, since the power, slack and cell figures of runs/signoff.csv
had moved with the RTL: a run with ``--record`` renews them and therefore
leaves its record check not applicable. The later commits change reports
(cell counts by origin), the records and the documents only; a rebuild
from them, a clean-checkout build, and a plain whole run that compares
with the renewed figures were not run.

1. Layout
=========

Setup at SS and hold at FF from the flow's final reports (extracted
wires, one session a mode).

=============  ======================  ==========  =========  ==================  ======================
Level          Stage                   Setup (ps)  Hold (ps)  Scan shift hold     Router
=============  ======================  ==========  =========  ==================  ======================
bdc_channel    Final, func_hi/func_lo  +4.5        +11.2      +5.9                0 violations
woodstock_bdc  Mode passes (grt)       +44.0       +10.6      +5.3                0 short edges
woodstock_bdc  Final, func_hi/func_lo  +2.4        +12.8      +12.8               0 violations
=============  ======================  ==========  =========  ==================  ======================

The ECO stage (5_eco) measured each sign-off mode on the extracted wires
of both routed databases and found nothing to repair at either level. On
an earlier build of the same top (commit b49bc4f, before the root gates),
it closed the last endpoint, the reservation count fed by partition 0's
``cmd_space``, from -10.2 to +0.4 ps by removing five hold buffers whose
98.7 ps of hold slack no longer needed them.

Cells (standard cells without fill, the top's 12 macros aside): the
partition grew from 24,486 synthesized to 36,030 routed (1.47 times), the
top from 35,754 to 72,762 (2.04 times), 26,916 of them repair buffers and
4,876 repair inverters on the buses that run along the strip.

2. Own checks
=============

``make -k own-checks own-faults`` on the final netlists and parasitics:

==================================  ==============================================  ======
Check                               Result                                          Status
==================================  ==============================================  ======
Reset x-check (four-state)          XCHECK PASS                                     pass
Rate switch, RTL (3 seeds) and      RATE PASS                                       pass
netlist
SLVT share                          8.2% partition, 5.2% top (limit 32%)            pass
Scan shift, placed, final, top      32 of 32 chains                                 pass
Flat timing across the levels       setup +2.4 ps (func_hi, SS), hold +29.2 (SS),   pass
                                    +11.2 (FF), scan_shift hold +9.2 (FF);
                                    fclk insertion 496.6 ps, skew within the top
                                    50.2 ps, across levels 48.0 ps at most
Idle over full-load power           11.20% (3.239 of 28.917 mW)                     pass
Top utilization at start            26.9% against 52%                               fail
Hand-off views                      partition 28 of 28; top 17 of 18, its GDS       fail
                                    23 nm below the die's south edge
Every bad input                     fails as it must                                pass
==================================  ==============================================  ======

The two failures are listed in signoff/pending (top_utilization,
handoff_gds_outline).

3. Sign-off
===========

The partition's run (``signoff run signoff/bdc_channel.toml --record``):
SIGNOFF PASS, 26 checks passed, none failed; not applicable: frozen,
macros, antenna, rebuilt, levels, goals, faults, record. Setup +12.2 ps,
hold +7.1 ps, power 3.44 mW, gatesim 18 of 18, mutants and coverage
passed, drc, lvs, ir and sdc passed. Its report is what the top's levels
check reads (build/signoff/bdc_channel).

The top's run (``signoff run signoff/woodstock_bdc.toml --record``):
it had not ended when this record was written (its timing audits run
longest). The 22 checks it had finished had passed and none had failed:
lock, size, structure, design, bench, coverage, equiv, rtl, crossings,
gatesim (18 of 18), mutants, placement (4 of 4), lvs, power, grid, macros,
drc, parasitics, electrical, slack (66 of 66; setup +15.5 ps at SS in
func_hi, hold +12.5 ps at FF), corners and ir (2.42% on VDD, 2.15% on
VSS, limit 2.5%). Not reported: clocks, sdc, constrained, exceptions,
routing, antenna, levels, goals, faults, record. The goals check cannot
pass while the die area goal (84,657 against 64,120 um2) is missed; it is
listed in signoff/pending, so the verdict can at best be SIGNOFF OPEN.

4. Not run
==========

No clean-checkout build and no plain whole run of either level on this
build; the top's own flat timing, idle power and scan checks ran on this
build, the protocol models and CI on the commits that follow it.
