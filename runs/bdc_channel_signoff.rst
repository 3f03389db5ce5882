..
   ============================================================================
   bdc_channel_signoff.rst
   First whole sign-off run of the partition
   ============================================================================

===========================================
Run record: whole sign-off of the partition
===========================================

A whole ``signoff run signoff/bdc_channel.toml --record`` was started on
the partition of the budget record (commit 626b9bb, sources of commit
b1198ef). The groups that had finished when this record was written follow
with their run times; the run takes its clocks, sdc, constrained and
exceptions groups last, and those had not finished.

==============  ======  =============  ================================================
Check           Result  Time (s)       Note
==============  ======  =============  ================================================
lock            PASS    0
design          PASS    104
size            PASS    74
structure       PASS    91
equiv           PASS    446
rtl             PASS    880
gatesim         PASS    2,036          18 runs on both netlists, random and all-ones starts
bench           PASS    867
coverage        PASS    1,058
mutants         PASS    2,127
crossings       FAIL    895            2,160 return FIFO words to the head register unlisted
placement       PASS    52
grid            PASS    136
routing         PASS    1,793
lvs             PASS    395
drc             PASS    2,039
parasitics      PASS    820
corners         PASS    829
slack           PASS    832
electrical      PASS    820
power           PASS    2,583
ir              PASS    2,670
==============  ======  =============  ================================================

The crossing check found the return FIFO's words reaching the new fclk head
register, which the configuration still listed as leaving through
``ret_data``, as before the head was registered. The entry now names them
as a qualified crossing into ``u_ret_fifo.head_data``, and
``--only crossings`` on the same layout then passed 11 of 11 items.

::

   fail unlisted/func_hi: 2160 crossings with no [[crossing]] entry:
        u_ret_fifo.g_word[7].word[9] (mclk_hi) to u_ret_fifo.head_data[9] (fclk)
   PASS  crossings    11 of 11 items passed, 138 s      (after the fix)

Not judged in this record: clocks, sdc, constrained, exceptions, goals,
faults and record, which were still running, so the partition is not
signed off.
