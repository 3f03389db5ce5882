..
   ============================================================================
   bdc_channel_replace.rst
   Channel partition placed again on the revised RTL
   ============================================================================

==============================================
Run record: channel partition on revised RTL
==============================================

The partition was synthesized, floorplanned, placed and reported again on
the RTL that reads the command head in place, with the return FIFO head
registered at the output. The constraints of the same build give the
return port 150 ps inside the partition (``ret_data`` and ``ret_valid``
from the head register) and 170 ps for ``ret_pop``. All stages ran on 8
threads, and the equivalence checks on 4.

1. Outline
==========

The revised netlist has 24,661 cells, 11,537 registers and 4,826 um2 of
cell area. Under the old outline (106.704 x 106.650 um core) the placement
started at 50.4% and the floorplan check failed its band of 58 +/- 3%. The
core is now 99.468 x 99.360 um (1,842 sites by 368 rows), with the same
1.08 um margin, so the die is 101.628 x 101.520 um. The top reads the
partition's size from its abstract, so its outline follows.

The figures of the check follow.

==============================  ===========  ===========
Figure                          Old outline  New outline
==============================  ===========  ===========
Core (um2)                      11,380       9,883
Start utilization               50.4%        57.7%
Placed utilization              52.8%        60.8%
North pins over the edge        96%          96%
SLVT share, placed              11.9%        6.5%
Floorplan check                 FAIL         pass
==============================  ===========  ===========

The chains hold 1,967 and 1,967 flops on fclk and 1,896, 1,896, 1,896 and
1,893 on the channel clock, all within 2,000.

2. Margin for the clock tree
============================

Placement ran design repair only, and the first run of the revised RTL
left 38.7 ps at SS with ideal clocks, on ``ret_pop`` to the read pointers
and ``read_select`` to ``ret_data``. A second synthesis with 50 ps more
setup uncertainty on every functional clock, at medium and at high effort,
gave the same structure on these port paths and 37.0 ps after placement,
so it was not kept. Setup repair at placement with a margin of 60 ps gave
77.2 ps on the same netlist, and the placement stage now runs it.

With the return-port budgets of the current constraints (170 ps and
150 ps inside the partition) the placed slack is 26.9 ps in both modes, on
``ret_pop`` to ``u_ret_fifo.read_gray`` and then ``head_data`` to
``ret_data`` (31.7 ps). No margin at synthesis or placement reaches 50 ps
there, because the paths are a port, one or two gates and a register.

==========================  ========  ========
Placed WNS at SS (ps)       func_hi   func_lo
==========================  ========  ========
Without placement repair    38.7      38.7
Repair, margin 60 ps        77.2      77.2
Current return budgets      26.9      26.9
==========================  ========  ========

3. Equivalence
==============

The synthesized netlist and the placed netlist with its chains (shift held
off, scan outputs removed) were both proved equal to the RTL. One earlier
run reported a difference at ``ret_valid``: the RTL of the return FIFO had
changed between synthesis and the check, and the rerun on one state of the
sources passed.
