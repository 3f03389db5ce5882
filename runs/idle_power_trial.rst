..
   ============================================================================
   idle_power_trial.rst
   Idle standard-cell power: where it goes, and the attempts to lower it
   ============================================================================

=====================================
Run record: idle power of both levels
=====================================

The own idle-power check read 18.94% of full load (6.604 of 34.864 mW)
on the final netlists and parasitics of both levels, against the
specification's 15%. This record splits that figure by level and cell
group, and gives the attempts at the target: the top's clock trees built
without copies of the leaf clock gates, two more clock gates in the
partition, and a root gate for each unit in each domain (section 5), which
meets it at 11.52% with setup and hold met at both levels. Every layout
here was made at eight threads unless a row or section says otherwise.

1. Where the idle power goes
============================

The split comes from a session of the router's timing engine that reads
what the own check reads (both final netlists with the hierarchy kept, the
top's SPEF and the partition's SPEF under each of the four instances, the
func_hi constraints, and the check's pin activity of each window at TT),
and sums each standard cell's power by level and by group. Clock buffers
are the cells that the tree builder named (``clkbuf*``, ``clkload*``);
flops are every DFF, SDF and latch cell. The layouts are those of commit
42cb888 (the same DEF, netlists and parasitics as commit 078e162); the sum
of the groups equals the check's figures.

==========================  =======  ==========  ===============
Group                       Cells    Idle mW     Full load mW
==========================  =======  ==========  ===============
Partitions, clock buffers     1,084       2.360            4.055
Partitions, flops            46,148       0.823            4.753
Partitions, clock gates       1,136       0.239            0.948
Partitions, other cells      98,256       0.289            7.247
Top, clock buffers              329       2.041            2.739
Top, flops                    8,944       0.391            3.908
Top, clock gates                621       0.211            0.663
Top, other cells             57,883       0.250           10.552
All                                       6.604           34.864
==========================  =======  ==========  ===============

Clock buffers take 4.40 of the 6.60 mW in idle. At the top, 172 of them
form the fclk tree behind the test mux (1.87 mW in idle), and 542 of the
top's 621 clock gates (152 in the synthesized netlist, the rest copies
made by the tree builder) hang on that ungated tree; only 79 sit behind the
S2 to S5 root gate. In each partition the channel clock's tree above the
root gate and the leaf gates that stand beside it takes 0.32 mW (30
buffers, 76 leaf gates and the root gate on it), the fclk tree 0.18 mW (17
buffers, 34 gates of the command FIFO words and the return FIFO head);
171 of the partition's 284 gates (the return FIFO words, re-encoder,
split queue and fill parser) sit behind its datapath root gate. The partition's fclk side has no root gate: the
specification (Clock Gating) places root gates in the partitions' channel
domains only, where the plan asks for one in each partition domain.

To reach 15%, power that switches in both windows must fall by at least
1.62 mW (with idle I and full load F, (I - d) / (F - d) <= 0.15).

2. Second attempt: the top's trees without gate copies
======================================================

The first attempt, in the record of the top's first sign-off runs, built
both levels without copies: 14.93%, but routed setup fell by 26 ps at the
top and 15 ps in the partition, below what the partition's sign-off
passed with. The top now has more setup margin (+49.4 ps in the flow's
final report, +56.7 ps at sign-off), so the second attempt left the
partition as built and rebuilt only the top without copies (a worktree of
commit 42cb888 with the clock-tree options hook returning no copy option;
placement onwards at four threads, so the placement is not the flow's).

=================================  ===============  =================
Figure                             Flow of 42cb888  Top without copies
=================================  ===============  =================
Top clock gates                    621              152
Top clock buffers                  329              551
Idle / full load, mW               6.604 / 34.864   5.499 / 33.855
Idle over full load                18.94%           16.24%
Top clock buffers in idle, mW      2.041            1.134
Setup at global route, func_hi SS  +39.6 ps         +37.1 ps
Setup, final report, func_hi SS    +49.4 ps         +2.8 ps
Hold, final report, FF             +8.8 ps          +16.5 ps
Router violations                  0                0
=================================  ===============  =================

Without copies the top's clock power in idle falls by 0.9 mW and its gates'
by 0.15 mW, and the ratio falls to 16.24%, still 1.24 points over the
limit. The routed setup margin goes almost entirely: the worst paths run
from the partitions' return words into the bank write arbiter's stage
registers (``u_ch3`` to ``u_arbiter.g_bank[1].stage_slot[111]``, +2.8
ps), whose gate no longer stands beside them. This is not adopted: the
ratio stays over the limit and the setup margin left (2.8 ps in the flow)
is below what the flat check costs a path across the levels.

3. What limits it, and the next attempt
=======================================

After the top's copies, the partitions' clock buffers (2.36 mW in idle)
are the largest share, and a partition rebuilt without copies lost 15 ps
of setup, which its sign-off slack (+4.7 ps) cannot give. The remaining
0.5 mW or more has to come from gating above the trees rather than from
the trees' shape. Three places stand out: the channel side's leaf gates
that sit beside the root gate instead of behind it (DFI command queue
words, DFI write data words and output register, DFI read capture: 76
gates with their copies in each partition, which a root enable that also
covers queued commands, pending write data and outstanding reads would
take behind the root gate); a root gate on the partition's fclk side over the command FIFO's
word gates (as the plan's clock-gating section asks for each partition
domain); and a leaf gate for the DFI command address register, which
stays ungated. Each is an RTL change after freeze, with this record and
the own idle-power check as its reason, and each needs the partition's
sign-off again. The last two were tried (section 4); the first was not.
Until one closes the target it stays open at 18.94% (signoff/pending).

4. Third attempt: two gates in the partition
============================================

A worktree of commit 407d152 changed two partition files and rebuilt both
levels from synthesis at eight threads, leaf gate copies kept at both
levels: the command FIFO's four word gates moved behind a gate on fclk
whose enable is the push (the union of theirs), and the DFI command
queue's port register (command and address, 37 bits) moved behind a leaf
gate enabled by its load, with its valid bit left on the ungated clock.
Every bench run of the local set passed on that RTL (9 of 9). The change
was not committed.

=================================  ===============  ====================
Figure                             Flow of 42cb888  Two partition gates
=================================  ===============  ====================
Idle / full load, mW               6.604 / 34.864   5.887 / 34.121
Idle over full load                18.94%           17.25%
Partition flops in idle, mW        0.823            0.648
Partition clock buffers in idle    2.360            2.309
Top clock buffers (cells, idle)    329, 2.041 mW    204, 1.528 mW
Partition fclk insertion, SS       267.7 ps         287.5 ps
Partition setup, final, func_hi    +3.8 ps          -16.8 ps
Top setup, final, func_hi          +49.4 ps         +0.8 ps
=================================  ===============  ====================

The port register's gate saves 0.18 mW in the partitions' flops; the
command FIFO's root gate saves little (0.05 mW of the partitions' clock
buffers), since the tree still runs to it and to the return FIFO head's
gates. The larger part of the fall, 0.51 mW, is the top's fclk tree,
which came out with 125 buffers fewer: the root gate made the partition's
fclk insertion 20 ps longer, and the top's tree, which places the
partitions' clock pins by that insertion, then needed fewer buffers to
balance its own registers against them. The partition misses setup by
16.8 ps in its flow, on ret_pop into the return FIFO head's gate copies
(the path that the gate copies were made for), and the top keeps 0.8 ps.
Not adopted.

Taken together, the three attempts show where the figure can still
move: the top's fclk tree (0.5 to 0.9 mW, by its balance against the
partitions and by its gate copies) and the partition's ungated flops and
channel-side gates; each step so far has cost the setup margin of the
return paths (ret_pop into the head gate in the partition, the return
words into the bank write arbiter at the top).

5. Fourth attempt: a root gate for each unit
============================================

Every leaf gate of the earlier layouts hung from an ungated tree, so each
copy that the tree builder made stood on it too, and the trees ran to the
leaves. The fourth attempt gives each unit in each domain a root gate and
hangs the leaf gates behind it, where their copies are stopped with the
unit:

- Top, request pipeline: S1 (lookup), the directory and the base file,
  opened by ``s0_valid``, ``s1_valid``, a return staged or recorded in the
  bank write arbiter, or a channel not up.
- Top, bank write path: the arbiter's stage and record gates, opened by any
  valid return FIFO head.
- Top, split engine: every register of the engine, opened while a split
  waits or runs or the wait count is not zero, and by a SPLIT record.
- Partition, fclk side (no root gate before): the command FIFO's word gates
  and the return FIFO's head gate, opened by a push or a stored record.
- Partition, channel side: the root gate now also covers the DFI command
  queue words, the write data words and output register, and the read
  capture, with the write data requests in flight and the owed read beats
  added to its enable.

Each enable term is a register, or a few gates behind registers, of the
cycle in which the loads are decided: ``s0_valid`` is the S0 accept
registered a cycle ahead of the directory's allocation and pending updates,
and the owed-beat count is registered a cycle after each read command and
ahead of its data. None of the gates' early clocks therefore needed a
further register. The enable slack at the final layouts, func_hi at SS, is
+243 ps (request pipeline), +212 ps (bank write path, from the partitions'
``ret_valid``), +292 ps (split engine), +239 ps (partition channel) and
+96 ps (partition fclk, from the ``cmd_push`` port). Assertions beside the
gates hold each enable to the loads behind it in every bench run
(``request_root_covers`` and ``write_root_covers`` at the top,
``loads_covered`` and ``format_covered`` in the split engine,
``dfi_loads_covered`` in the partition). They first stood in the bench as
bound checkers, which the sign-off's design check refuses (bench/inside).
Seen to fail: without the owed beats the partition's check fails in the
reset run (make bench-root-gates-fault), and without the arbiter's term
the request pipeline's fails in the workload, split, reset and random
runs.

The floorplans hold the new gates with the existing ones: the partition's
fclk root gate with the clock mux cells beside the clock pins, the top's
in the clock root region under the fclk pin. The clock tree options are
unchanged, copies of leaf gates included; no root gate was copied. The
ungated trees now reach 24 clock gates at the top (the four root gates,
and the event counters' and the S0 request capture's gates with their
copies) and 4 in each partition (the two root gates and the clock mux's
two), against 542 and 113.

The RTL is that of commit 688d6c9 merged with main's WRITE record in two
beats; the layouts were made at four threads, the partition at commit
ec2660d and the top at commit 3630541, whose partition netlist is the same
byte for byte. A first build of the top at commit 3bf298a, with the split
engine's root gate in the top module rather than in the engine, gave the
same figures; its netlist differs from the final one in that gate's
instance name alone. The check and the flat timing ran on the final
layouts.

=================================  ===============  ====================
Figure                             Flow of 42cb888  Root gates (3630541)
=================================  ===============  ====================
Idle / full load, mW               6.604 / 34.864   3.460 / 30.045
Idle over full load                18.94%           11.52%
Partition setup, final, func_hi    +3.8 ps          +3.3 ps
Partition hold, final, FF          +10.5 ps         +10.3 ps
Top setup, final, func_hi          +49.4 ps         +1.5 ps
Top hold, final, FF                +8.8 ps          +12.9 ps
Flat setup, func_hi SS             +49.4 ps         +2.2 ps
Flat hold, func_hi SS / FF         +19.8 / +8.8 ps  +31.1 / +11.4 ps
Flat hold, scan_shift FF           +8.8 ps          +1.0 ps
fclk insertion, flat               507.1 ps         508.9 ps
fclk skew, top / across levels     45.5 / 69.6 ps   54.8 / 79.7 ps
Channel clock insertion, flat      470.3 ps         472.2 ps
Partition fclk insertion, SS       298.4 ps         307.8 ps
Router violations                  0                0
=================================  ===============  ====================

The own check's verdict on the final layouts::

  window      length ns  cells mW sequential combinational   clock  SRAM mW  pins with activity
  full load     15254.1    30.045      7.795        15.592   6.658   22.911              99.97%
  idle           2000.1     3.460      1.035         0.358   2.068   22.555              99.99%
  idle_power_ratio_pct 11.52 (idle 3.460 mW over full load 30.045 mW, limit 15%)
  IDLE POWER PASS

Its bad input, the same netlists with every root gate held open, reads
30.45% (9.917 of 32.572 mW) and fails as expected.

By group, from the same kind of session as section 1 on these layouts, the
idle clock buffers fall from 4.40 to 1.91 mW and the clock gates from 0.45
to 0.08 mW.

==========================  =======  ==========  ===============
Group                       Cells    Idle mW     Full load mW
==========================  =======  ==========  ===============
Partitions, clock buffers     1,164       1.261            3.261
Partitions, flops            46,152       0.830            4.751
Partitions, clock gates       1,332       0.064            0.834
Partitions, other cells      93,632       0.269            7.078
Top, clock buffers              269       0.651            1.962
Top, flops                    8,948       0.204            3.044
Top, clock gates                446       0.014            0.523
Top, other cells             52,669       0.165            8.591
All                                       3.460           30.045
==========================  =======  ==========  ===============

The merged RTL halves the command bus (907 to 454 bits) and closes the L2
port for a cycle after each write, so the workload's full-load window runs
from 4,840 to 20,094 ns instead of 16,863 ns, and the top's other cells
draw 8.6 instead of 10.6 mW at full load. No layout of the merged RTL
without the root gates was made, so the share of the fall in full-load
power that the merge causes is not measured.

The top's setup margin fell from +49.4 to +1.5 ps, on the return paths as
in every attempt: the worst is ``u_ch3`` to
``u_arbiter.g_bank[0].stage_slot[71]``, and eight of the nine worst top
paths end in the arbiter's stage and record registers. The cause is not the
gate's clock (the stage registers' clock arrives at 404 ps, against 401 ps
in the flow of 42cb888) but six hold buffers, 180 ps at SS, on the stage
register's D pin. A replay of the global route stage in a trial folder
found none after the route's own repair and the first three mode passes,
and all six after the last scan_shift hold pass. At the end that pin keeps
+99.6 ps of scan_shift hold at FF, +271 ps at SS and +134 ps of func_hi
hold, so the pass padded a path that shift never uses: in shift the scan
enable holds every scan flop on its scan input. In the flow of 42cb888 the
same pin had +195 ps of setup and no hold buffer. Section 6 finds why
the pass padded a pin that met its margin, and what keeping the padding
off costs.

The function checks of both levels (lock, design, bench, mutants,
coverage) pass on commit 3630541, and every bench run passes. The top's
mutant run leaves seven survivors; among them ``busy`` of the DFI read
path stuck at 1, which holds the channel root gate open and changes no
output, so only the idle power check sees it. The sign-off command was not
run on these layouts.

6. Setup margin on the return paths: two builds not adopted
===========================================================

The replay of section 5 went on from the state before the last
scan_shift pass: there the stage register's D pin met scan_shift hold by
+20.4 ps at FF and +103 ps at SS, against a margin of 10 ps, so the pass
padded an end that already met it. The router's hold repair keeps slack in
hand at such ends unless it is told to pad only the ends that miss. The
same pass with that option added 93 hold buffers instead of 715, none on
that pin, and the top's func_hi setup at the global route read +4.5 ps
instead of -37.9 ps, with scan_shift hold at +10.9 ps.

Two top builds followed at four threads on the partition of section 5,
each from the floorplan on.

=================================  ================  ================  ================
Figure                             3630541           c7a8869           6b1ee10
                                   (section 5)       (misses only)     (and 25 ps in
                                                                       scan_shift)
=================================  ================  ================  ================
Top setup, final, func_hi SS       +1.5 ps           +53.3 ps          +47.5 ps
Top hold, final, func_hi FF        +12.9 ps          +9.5 ps           +17.3 ps
Top hold, final, scan_shift FF     +12.9 ps          +3.1 ps           +15.9 ps
Router violations                  0                 0                 2
Flat setup, func_hi SS             +2.2 ps           +53.3 ps          +47.5 ps
Flat hold, scan_shift FF           +1.0 ps           -1.4 ps           -3.4 ps
Idle over full load                11.52%            11.73%            not run
=================================  ================  ================  ================

Padding only the ends that miss (commit c7a8869, a hook of the tools
folder and the top's mode passes) gave back the margin of the return
paths, with about 4,700 fewer hold buffers, but the flat timing failed
scan_shift hold at FF on the output ``l2_rsp_status[1]`` (-1.4 ps) and
``l2_rsp_status[0]`` (0.0 ps). The tester's budget of an output counts
from the mean register arrival, which the flat timing takes over both
levels and finds later than the top's own flow does, and without padding
the top's passes left it a few ps. Its idle figure was 11.73% (3.443 of
29.353 mW: fewer hold buffers lower the full-load power more than the
idle), and the bad input of the check read 31.05%.

A wider scan_shift margin on top of that (25 ps, commit 6b1ee10) lifted
the outputs, but its detailed route ended with two end-of-line
violations on M6 at partition 2's return pins, left by the router's
repair round, and the flat timing failed scan_shift hold at FF by up to
3.4 ps on 15 paths in partition 0, from the return FIFO words (channel
side) into the head register (fclk side). Those paths lie between the two
clocks that the top's trees bring to a partition in shift; they read
+1.0 ps in the build of section 5 and move by a few ps between builds, so
their margin is thin in all three.

Neither build is adopted: the flow and the tools folder are back at the
state of commit 3630541, whose layouts pass every check. Rebuilt at
commit 9d9e139, the top came out as in section 5 (setup +1.5 ps, hold
+12.9 ps, 11.52%, flat timing passing). Padding only the
ends that miss is still the way to the return paths' margin; it needs the
flat timing's reference for the tester budgets in the top's own scan_shift
passes, and more margin between the clocks of a partition's two sides in
shift.
