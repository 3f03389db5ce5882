..
   ============================================================================
   bdc_channel_budget.rst
   Partition routed again with the widened return budgets
   ============================================================================

============================================
Run record: partition with return budgets
============================================

The routed partition of the route record failed sign-off's setup check
only on its return port: ``ret_pop`` to the return head's clock-gate enable
(-38.5 ps) and ``ret_valid`` and ``ret_data`` from the head register
(-66.6 ps), in func_hi and func_lo at SS. Two causes stood behind them. The
head gate's clock is a subtree earlier than the registers that set the
port budgets' mean arrival, and scan shift's tester budget (an output hold
of 0 ps from the mean arrival, the least the specification allows) puts two
hold buffers on each return output. Neither is a fault of the layout, so
the fix went into the partition's shares of the fclk cycle: 220 ps for
``ret_pop`` (from 170) and 230 ps for ``ret_valid`` and ``ret_data`` (from
150), which leaves the top 750 and 740 ps. The top's placed run had
+35.9 ps with the older shares, and its return loop was not among its
worst paths.

The partition was rebuilt from synthesis to GDS and views with
``make bdc_channel-layout`` on commit 626b9bb (8 threads), and sign-off's
slack and electrical groups were run on the result.

The figures follow (ps; the flow's own reports are on extracted wires, one
mode a session).

=================================  ===============  ===============
Figure                             Route record     This run
=================================  ===============  ===============
Flow, setup WNS, SS, func_hi       -89.4            +0.2
Flow, setup WNS, SS, func_lo       -89.4            +0.2
Flow, hold WNS, FF, func_hi        +11.1            +10.9
Flow, hold WNS, FF, scan_shift     +7.0             +11.3
Sign-off slack, setup              -66.6            +0.1
Sign-off slack, hold               --               +10.8
Sign-off slack group               FAIL 53 of 57    57 of 59 pass
Sign-off electrical group          PASS             PASS
=================================  ===============  ===============

The two slack items that did not pass were the pending rows of the
return-port misses, which nothing failed under any more; they were then
removed. The setup margin is a tenth of a picosecond, so the return port
stays the partition's critical interface. Sign-off's lines follow.

::

   PASS  electrical   19 of 19 items passed, 351 s
   FAIL  slack        57 of 59 items passed, 353 s
         fail pending/setup/*/SS: nothing fails under the pending row ...
         fail pending/output_setup/*/SS: nothing fails under the pending row ...
   figures: period_ns=1 setup_slack_ns=0.000117 hold_slack_ns=0.010809

The other groups were not rerun in this record; a whole sign-off run of
the partition follows it.
