Top placement and the reset path
================================

The first placement of ``qlg_top`` with eight partitions (commit 37b479b) missed setup by 399 ps::

    place: 22220 cells, SLVT share 4.0%
    place: WNS -399.3 ps, TNS -26261.4 ps

    Startpoint: u_reset_control/core_reset_hold$_DFF_P_
    Endpoint: u_export_gather/g_column[3].u_stage/north_credit$_SDFF_PN0_
                                -399.3   slack (VIOLATED)

The synchronous core reset left one register at the west end of the center channel and reached every gather stage and gate control across the die through one buffer tree. The partitions already took a copy registered beside their column. The fix (commit f307f79) hands the same column copies, and a column copy of the gating window, to the gathers' column stages and the gate controls. The reset then crosses the die in a register stage of its own. The same commit narrowed the LOD gather to the 30 defined bits, because the gather registers for the zero field had no timed path.

.. list-table::
   :header-rows: 1

   * - Run
     - Partitions
     - Cells
     - WNS
     - TNS
   * - before, commit 37b479b
     - 8
     - 22,220
     - -399.3 ps
     - -26,261 ps
   * - after, commit f307f79
     - 6
     - 16,113
     - -48.5 ps
     - -410 ps

The change to six partitions came at the same time, so the two effects are not separated.
