..
   ============================================================================
   woodstock_bdc_replace.rst
   Top level placed again from one commit
   ============================================================================

=====================================
Run record: top level from one commit
=====================================

The top level was rebuilt through placement in a fresh clone of commit
667253e with ``make woodstock_bdc-timing woodstock_bdc-image``, on the
partition's views of that commit's placed partition, so that every figure
of this record comes from one state of the sources. The flow, the
constraints and the floorplan are those of the first placement record.

The figures follow.

================================  ======================  ======================
Figure                            First placement         This run (667253e)
================================  ======================  ======================
Synthesis cells                   36,027                  35,857
Registers                         8,944                   8,944
Die (um)                          412.992 x 154.980       412.992 x 154.980
Strip above the partitions (um)   52.38                   52.38
Cell area at the floorplan (um2)  5,949                   5,922
WNS, SS, func_hi (ps)             +10.3                   +35.9
WNS, SS, func_lo (ps)             +10.3                   +35.9
TNS, SS (ps)                      0                       0
================================  ======================  ======================

The worst paths now start at the channel status register ``channel_up``
and end in the RETRY counter (+35.9 ps), followed by the S1 lookup from
``u_l2_port.s0_addr`` into a directory entry's state (+41.2 ps). The
return loop through the bank write arbiter, which failed the first
placement at -87.7 ps, no longer appears among the worst paths, because
the partition now drives ``ret_data`` from a register. The figures are
with ideal clocks; the clock tree, hold and the global route's overflow
(recorded in the route trial) are not part of this run.
