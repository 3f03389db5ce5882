..
   ============================================================================
   handoff_views.rst
   Hand-off views built and checked on the release layouts
   ============================================================================

=====================================
Run record: hand-off views
=====================================

Both levels were rebuilt from an empty build folder at four threads
(``make bdc_channel-layout woodstock_bdc-layout THREADS=4``, 28 minutes),
then ``make handoff`` wrote the views of both levels into build/handoff/
(23 s, 61 files, 2.3 GB) and ``make own-handoff`` checked them (27 s). The
sources are those of commit 280b1da with the hand-off targets added; the
RTL, constraints and layout scripts are those of the release run.

1. Layouts
==========

The rebuild reproduced the release run's layouts byte for byte, so the
thread count does not change them.

==============================  ============  ============
File (sha256, first 12)         Release run   This run
==============================  ============  ============
bdc_channel/6_final.def         3e878a85f4f2  3e878a85f4f2
bdc_channel/views SS Liberty    f37c4d1f6cf3  f37c4d1f6cf3
woodstock_bdc/6_final.def       9b946142d610  9b946142d610
woodstock_bdc/6_final.spef      606360a0177d  606360a0177d
==============================  ============  ============

The flow's own figures equal the release run's: setup +3.8 ps (partition)
and +49.4 ps (top) at SS in func_hi, hold +10.5 ps and +8.8 ps at FF, no
router violation at either level.

2. Parasitics of each corner
============================

The new stage reads each level's final database and writes one SPEF a
corner. The kit has one set of extraction rules, so the three files of a
level are equal. Against the SPEF that the finish stage wrote from the
database in memory, they differ on a few nets only: the node numbers of
some coupling capacitances (1,605 of 1,809,748 lines in the partition), and
the last digit of one net's total (0.00755935 against 0.00755936 pF). The
saved database lacks the router's patches that the finish stage still
holds, as that stage's own comment says.

::

   corner_spef: SS from rcx_patterns.rules
   [INFO LPN-0001] extract_parasitics: wall 6.03 s, cpu 19.62 s, peak 787 MB

3. Check
========

The partition passed 28 of 28 items and the top 17 of 18. The top's GDS
reaches 23 nm below its die:

::

   FAIL  woodstock_bdc  gds   woodstock_bdc spans (0.000, -0.023) to (413.100, 204.930) um,
                              the DIEAREA (0.000, 0.000) to (413.100, 204.930) um
   handoff woodstock_bdc: 17 of 18 items passed

The top's rows start on the die's south edge (the DFI port rows), so the
first row's rails and cells, and the M5 and M9 straps that end on that
row's rail, stand half their width below it. By layer, the shapes reach
below y = 0 by 23 nm (M5), 22 nm (the cells' gate cuts), 17 nm (M3), 12 nm
(M4 and the vias V3 and V4) and 9 nm (M1, M2, M9 and V1, V2). The GDS of
the release run, read the same way, reaches 23 nm too. The partition's
rows keep 1.08 um from its edges, and its GDS spans exactly its die.
Sign-off's DRC deck ran on 177 of the top's 882 windows and raised
nothing there. The miss stands in the pending list as handoff_gds_outline;
moving the first row up, or the core's south edge, changes the floorplan
and is left to the floorplan's next revision.

The bad input (``make own-handoff-fault``), the partition's hand-off with
the scan_en pin taken out of its abstract and the GDS top cell renamed,
failed the check for both reasons and passed the rest (26 of 28 items).

4. Not checked
==============

No sign-off run read the hand-off folder; sign-off reads the build
folders, which hold the same files. The top has no LEF or Liberty view,
so no check covers them. The partition's timing views were not compared
with a flat timing of its netlist beyond what the top's sign-off and the
flat check of the release run did.
