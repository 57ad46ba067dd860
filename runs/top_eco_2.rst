Top routed repair: the DRT-1231 stops
=====================================

The top's routed repair of top route 4 (``top_route_4.rst``) met setup and hold before its route, whose incremental route then stopped twice on a pin without an access point (DRT-1231). These runs read the same routed layout (``routed.odb`` of f11ce55: 121 violations, -75.7 ps setup and -19.6 ps hold extracted) and the same repair: 190 slew buffers and 76 resized cells, 66 hold buffers, 11 cells resized for setup::

    final |       0 |      11 |        0 |      0 |     0 |    +0.0% |    0.053 |   -28716.6 |        0.0 |      0 | u_attr_dispatch/_1130_/ENA

Each run takes about 20 minutes up to the route, and the route's first pass about 33 minutes.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Change
     - Result
   * - top ECO 5, 0f5388a
     - changed cells legalized with a free site on each side; the routes of their row neighbours' signal nets dropped too (338 changed cells, 849 beside them, 1,901 nets)
     - DRT-1231 at 60 to 70% of the first pass, on the scan-enable pin of ``u_export_gather/g_column[2].u_stage/u_south_buffer/entry_data[1][31]``, the same pin as in top route 4's repair; stopped
   * - top ECO 6, e4672ba
     - every cell on a new cell's net gets its access points chosen again and its other signal nets' routes dropped
     - stopped by a Tcl error in that step (a list membership test written as a command), fixed in ffd6b25
   * - top ECO 7, ffd6b25
     - as ECO 6: 801 cells on the new nets, 3,379 more nets, 5,280 in all
     - DRT-1231 on the same pin in the first attempt; the retry, which also drops that cell's clock net and its neighbours' nets, passed it and stopped on ``g_column[0] ... entry_data[1][50]`` (SE), as in top route 4's repair; the third attempt passed the first pass
   * -
     -
     - 41,043 violations after that pass, since each stopped attempt left its part-routed nets in the database (9,161 at 60% of the first, 22,686 at 90% of the second); the second pass ran at about 3.5 minutes for each tenth, so twelve passes could not end in the session, and the run was stopped to give its cores to the partition's touch-up

Both stopping cells are scan flops of the export gather's south buffers (``SDFHx1_ASAP7_75t_L``, R0) on scan-enable nets that the slew repair buffered anew. ``entry_data[1][31]`` lies under the VDD via stack from M5 to M7 at x = 311.6 to 312.1 um on its top rail, and its scan-enable access point is at x = 312.2 um, just east of it. ``entry_data[1][50]`` has no via stack over it (VSS M8 and M9 straps above). Freeing the cells on the new nets without their clock nets did not clear the first pin, and the retry that drops the clock net too did; the touch-up stage (c9d11c4) frees those cells with their clock nets. The cause inside the router is not pinned down.

The top therefore has no routed repair on the current flow. Its sign-off below reads top route 4's routed layout finished without it.

Sign-off of top route 4 without its routed repair
-------------------------------------------------

To judge the top whole on the current structure, top route 4's routed database was finished by the flow's own fill and stream script (``finish.tcl``) and view script (``abstract.tcl``) in a scratch folder, outside make, and the results put where sign-off reads them. It carries the partition's layout of sign-off 4.
