Partition placement 3: a partial blockage at the writeback corner, and a strap pair at the column's east edge
===========================================================================================================

Flow of the commit that carries this record. Each trial placed the same power grid database (``make quad-pdn`` of this commit) with ``flow/scripts/place.tcl`` on four threads, and was judged on the placed database before any later stage.

The writeback corner
--------------------

Every detailed route of the partition so far ended with its last violations in the south end of the column between the banks, beside the pin edge of ``u_bank_3`` (quad route 4: 18, at x 60.7 to 66.4 um, y 10.5 to 17.0 um). The writeback drives the write ports of all four banks, so wire length holds it at that end of the column, and padding or a narrower column region spread it by a few percent only (``quad_place_2.rst``).

Placement now accepts partial blockages (``placement_blockages`` in the level's settings: a box in um and a maximum density in percent). Global placement fills that share of the box's sites with fixed dummies, and the blockage is removed before legalization, so no later stage sees it. Three placements of the same grid, the cell area counted clipped to each window (``count.tcl`` below, a scratch script that was not kept):

.. list-table::
   :header-rows: 1

   * - Trial
     - 9 x 8.5 um window (x 60 to 69, y 6.5 to 15)
     - route-4 window (x 60.7 to 66.4, y 10.5 to 17.0)
     - blockage box (x 58 to 70.35, y 6.48 to 17.5)
     - WNS at placement (ps)
   * - no blockage
     - 579 cells, 57.5 um2 (75%)
     - 359 cells, 27.4 um2 (74%)
     - 907 cells, 103.5 um2 (76%)
     - -58.1
   * - blockage at 60%
     - 440 cells, 39.3 um2 (51%)
     - 190 cells, 15.0 um2 (40%)
     - 745 cells, 76.7 um2 (56%)
     - -41.7
   * - blockage at 40% (kept)
     - 350 cells, 29.7 um2 (39%)
     - 120 cells, 8.7 um2 (23%)
     - 628 cells, 63.0 um2 (46%)
     - -47.2

The cells left for the column's west half and the south strip, and no 6 x 6 um bin of the partition grew denser than without the blockage: the densest bins stay those at the west banks' outer halo and the column's west edge (99 to 102%, against 102 to 103%). Setup at placement did not suffer. The 40% blockage is kept, since it clears the window where the violations lay. Whether the router then clears the corner is judged at the partition's next detailed route.

``make quad-place`` with the setting reproduced the kept trial exactly (30,153 cells, WNS -47.2 ps, the same window counts).

The column's east edge
----------------------

Sign-off 6 read the partition's drop at 0.43% on VSS against 0.4%, worst at the root clock buffer at (69.77, 46.44) um. The banks and their halos cut the core's M5 straps, so the rails of the column are fed from one side only near its edges. The column runs from x 52.64 to 70.35 um, and its last strap pair stood at 66.12 um, 3.73 um from the east edge (2.68 um from the first pair to the west edge, where a strap pitch of 5.4 um otherwise leaves at most 2.7 um between a point and a strap on either side).

The power grid stage now adds a pair half a pitch inside any column edge that lies more than half a pitch beyond the nearest pair. For this floorplan that is one pair, at x = 68.82 um (``pdn: a strap pair at x = 68.820 um beside the bank column``), which leaves 1.03 um of one-sided rail at the east edge. The pair takes about 0.5 um of the column's 17.7 um of M5. Its effect on the drop is judged at the partition's next sign-off.
