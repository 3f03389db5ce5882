..
   ============================================================================
   bdc_channel_route.rst
   Channel partition from placement to GDS and views
   ============================================================================

=============================================
Run record: channel partition clock and route
=============================================

The placed partition of the revised RTL went through the clock trees, a
global route, repair in each sign-off mode, the detailed route on M2 to
M5, fill, extraction, the GDS merge and the views for the top. The whole
flow from synthesis to views took 15 minutes on 8 threads. Timing below is
from the flow's own sessions on extracted wires, one mode a session, setup
at SS and hold at FF, with 5% derates and the specification's
uncertainty.

1. Clock trees
==============

The first tree gave fclk 150 to 190 ps of latency and the channel clock
280 to 350 ps (SS, derates included). In scan shift scan_clk drives both
trees, so every path from the fclk side into the channel side (the
command FIFO words into the re-encoder) and back met the 150 ps between
them: hold repair then inserted 5,796 buffers, reached its limit, and left
scan shift at -65 ps. The tree stage now delays the fclk root with
buffers until its mean arrival meets the channel tree's (four BUFx4, 280
against 292 ps), after which the hold buffers of the tree stage fell to
4,330 and scan shift missed hold only at the raw resets.

The leaf gate of the return FIFO head takes its enable from ``ret_pop``
and reached its clock 133 ps before its registers. Letting the tree
builder copy leaf gates beside their registers and size them (172 copies)
brought that to 81 ps and the channel tree from 316 to 294 ps.

The final trees follow (SS, derates included, func_hi).

=============================  ==============  ===========
Clock                          Insertion (ps)  Spread (ps)
=============================  ==============  ===========
fclk, port to register         253 to 302      49
Channel clock, through mux     252 to 318      66
Channel clock, mux alone       85 to 101       --
=============================  ==============  ===========

The tree builder reported 8 ps of skew for fclk and 14 ps for the channel
tree before routing; the spreads above hold the 5% derates on both sides.
On the extracted final layout, one corner a session, the registers'
clock arrivals are measured as follows (late arrivals, func_hi, gates and
mux flops left out of the spread).

=========  ====================  ====================  ====================
Corner     fclk spread (ps)      Channel spread (ps)   Clock pin slew (ps)
=========  ====================  ====================  ====================
SS         7.9                   20.8                  60.8
TT         8.3                   15.7                  44.9
FF         9.3                   15.9                  37.4
=========  ====================  ====================  ====================

The fclk tree has 85 buffers and 4 delay buffers, the channel tree 242
and the mux 11. scan_en reaches every scan flop and gate over 552
buffered nets in 13 levels, at most 44 loads a net.

2. Repair in each mode
======================

The flow constraints time all modes at once, but the DFI inputs on their
mclk_hi budget also reach the registers that mclk_lo clocks through the
mux (a path of no mode, -100 ps), the raw resets have no hold check, and
the outputs in scan shift count from fclk. The first routed run therefore
met hold in both functional modes but missed removal at the reset
synchronizers in scan shift by 86 ps at SS, as sign-off also found. The
global route stage now adds repair passes in the sign-off modes: hold in
scan shift, setup and hold in func_hi and func_lo, and scan shift's hold
again. Setup repair closes every end within reach (the mux path aside),
and a last repair on extracted wires follows the detailed route.

==============================  ===========  ===========  ===========
Final, extracted (ps)           func_hi      func_lo      scan_shift
==============================  ===========  ===========  ===========
Setup WNS, SS                   -89.4        -89.4        +4346
Setup TNS, SS                   -12,707      -12,707      0
Hold WNS, FF                    +11.1        +11.1        +7.0
Hold TNS, FF                    0            0            0
==============================  ===========  ===========  ===========

Every setup miss is on the return port: the 270 ``ret_data`` bits and
``ret_valid`` from the head register (-89 ps), and ``ret_pop`` to the
enables of the head gate and its copies (-39 ps), to the read pointer's
Gray code (-15 ps) and to ``head_valid`` (-5 ps). The channel clock meets
setup by 73 ps. Two causes stand behind the misses:

- In scan shift the outputs are held against the tester from the mean of
  both trees, without the common clock path that fclk shares in the
  functional modes. The scan shift passes put two hold buffers on most
  ``ret_data`` outputs (about 70 ps at SS), and 150 ps inside the
  partition do not hold a register, an inverter, the port buffer and
  those. Without them, a head register of drive 4 gave +19 ps.
- The head gate checks its enable against its own clock, which is a
  subtree earlier than the registers that set the port budgets' mean.
  In the first routed run, of the 170 ps for ``ret_pop`` the gate's setup
  took 39 ps and its early clock 75 ps.

3. Route and layout
===================

The global route ended with no overflow (6 gcell edges over the adjusted
capacity, all with free tracks). The detailed route finished with no
violation in its own check, no antenna violation (the technology file
has no antenna rules and the kit no diode) and no open or dangling wire.

=============================  ==========
Figure                         Final
=============================  ==========
Cells (no fill, no taps)       37,089
Registers                      11,537
Hold and repair buffers        10,588
Clock gates (with copies)      209
Utilization (cells, taps)      69%
Threshold mix (L, R, SL)       7.3, 82.3, 10.4%
Wire, M2 to M5 (um)            256,121
Vias                           379,125
Router violations              0
Rows filled                    368 of 368
=============================  ==========

The GDS was merged by KLayout from the final DEF with the platform's
layer map and the cell layouts of the three thresholds (55 MB). The views
for the top are the abstract LEF (101.628 x 101.520 um), one Liberty view
for each of SS, TT and FF written in its own session from the flow
constraints with the port driver skipped, the netlist and the SPEF. The
picture ``bdc_channel_route.png`` shows the routed partition from the
final DEF, fill and taps hidden.

4. Sign-off
===========

The sign-off command ran on the final DEF and GDS with ``def`` and
``gds`` added to the partition's ``[files]``. Its results follow.

==========  =======  ===================================================
Group       Result   Items
==========  =======  ===================================================
slack       FAIL     53 of 57: setup in func_hi and func_lo at SS only
electrical  PASS     19 of 19
placement   PASS     4 of 4
grid        PASS     7 of 7
routing     PASS     6 of 6
drc         PASS     3 of 3 (14,806 markers of rules that stock blocks
                     break, not judged)
lvs         PASS     7 of 7
power       PASS     6 of 6, 3.14 mW (clock 0.96 mW, leakage 0.06 mW)
ir          PASS     2 of 2, 0.20% (1.4 mV) against 0.5%
antenna     N/A      the kit has no antenna rules
==========  =======  ===================================================

The slack items that fail read as follows.

::

   fail setup/func_hi/SS: -0.038501 ns, ret_pop to clone_4_u_ret_fifo_u_head_gate_u_icg/ENA;
        15 of 23258 endpoints miss, by 0.3207 ns in all
   fail output_setup/func_hi/SS: -0.066568 ns, u_fclk_reset_sync.async_stage2$_DFF_PN0_/QN
        to ret_valid; 268 of 609 endpoints miss, by 7.701 ns in all

The same two fail in func_lo. Every hold, removal and gating check passes
in all three modes at SS, TT and FF. The clocks group had not ended
55 minutes after the others, in three sessions that audit the
constraints pin by pin, so its verdict is not recorded here; the clock
figures of section 1 were measured by the flow. The first routed run had
also failed removal in scan shift at all three corners (-86 ps at SS),
which the passes in each mode removed.

5. Open items
=============

The return port misses setup as described above. Either the head
register loads through a plain enable instead of a clock gate, so that
``ret_pop`` meets a register's setup behind the clock mean, or the return
budgets inside the partition grow (about 210 ps for ``ret_pop`` and 220 ps
for ``ret_data`` with the scan shift hold as it stands). Holding the
outputs in scan shift against a budget that follows fclk, as the
functional modes do, would take the two hold buffers off each
``ret_data`` output. Hold buffers are about 7,700 of the 10,588 repair
buffers, most of them on scan chain links and on ports held at 0 ps from
the mean arrival.
