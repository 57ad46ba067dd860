Partition placement trials at the writeback corner, and the banks' supply bars
==============================================================================

The partition's last routing violations (quad fix 2, ``quad_fix_1.rst``) lie in the lower end of the column between the two south banks, at x = 60 to 69 um and y = 6.5 to 15 um, beside the pin edge of ``u_bank_3``. Counted in that 9 by 8.5 um window on the placed database, the placement of the flow of 0119faa puts 578 cells there (428 of the writeback, 150 of the derivative network) with 70.0 um2 of cell area, against 76.7 um2 of window; cells on the window's edges count whole, so the figure reads high, but the corner is the densest part of the column.

Two placement changes were tried through ``make quad-place``, each judged by the same count before any later stage, and neither was kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells in the window
     - Cell area (um2)
     - Placement WNS (ps)
   * - baseline
     - flow of 0119faa
     - 578 (428 writeback, 150 derivative)
     - 70.0
     - -58.1
   * - padding
     - one free site on either side of every cell of the writeback and the derivative network, for global placement and legalization
     - 558 (407, 151)
     - 69.0
     - -69.4
   * - column region
     - the column's placement region cut to the height of the flank slices, so that the column's box and the boxes of the north and south parts no longer overlap
     - 590 (402, 188)
     - 66.0
     - -79.1

Neither spread the corner by more than a few percent, and both cost setup at placement. The writeback drives the write ports of all four banks, which lie on the two pin edges of the column, so the placer's wire length term holds it at the column's end whatever the density around it. The corner stays as it was; the fix stage's whole reroute is what clears most of its violations.

The banks' supply bars
----------------------

Top sign-off 5 marked 612 edges of M4.W.3 (an M4 vertical width that is an even multiple of the minimum) inside the partitions, in 0.096 um edges every 0.384 um. The register file has no layout of its own, only its abstract, whose VDD and VSS pins are M4 bars 0.096 um high across the macro every 0.384 um. Each via from a bank's M5 straps to a bar therefore stands on a bare M4 patch in the GDS, 0.216 um (the strap's width) by 0.096 um, and both of its vertical edges break the rule. The power grid stage now draws each bar on its own net, exactly over the macro's pin shape (352 bars over the four banks), and checks that the drawn bars span the pin, so the vias' patches merge into bars that run the macro's width. Whether the rule is then clean is judged at the next sign-off of both levels.

With this change the partition is rebuilt from its power grid (``make quad-pdn`` onward, flow of the commit that carries it); its clock tree stage had been out of date since an earlier settings change, so it would have run again in any case.
