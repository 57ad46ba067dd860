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

The flow's own timing of the finished layout matched the extracted route::

    finish: WNS -75.7 ps, TNS -147.9 ps, hold WNS -19.6 ps

The whole run (``signoff run -j 6 signoff/qlg_top.toml --record``) took 62 minutes beside the partition's touch-up and the CI run, most of it in DRC::

    SIGNOFF FAIL qlg_top (not signed off): 19 passed; failed: equiv, ir; open: rtl, routing, drc, lvs, slack, clocks, electrical, levels

Equivalence failed only on its pending row: it now passes, and the row is removed. IR had no row, since the third route had read 1.88%. The rows were rewritten from this run, and ``signoff run --only lock,equiv,ir`` on them is recorded below.

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off 3 (third route, ``top_route_3.rst``)
     - This run
   * - equiv
     - 48 partition scan inputs differ
     - passes
   * - routing
     - 9,972 violations, 3,526 shorts
     - 113 violations (93 M3 shorts, most to VDD and VSS), 87 shorts
   * - lvs
     - 75 shorts
     - 1 short, joining VDD and VSS through ``attr_word[21]`` and a clock net of the operation dispatch
   * - drc
     - 1,228 markers judged
     - 612 of M4.W.3 (M4 width an even multiple of its minimum) on 160 of 800 windows, first at (216.7, 154.8) um
   * - func setup at SS
     - -67.3 ps
     - -74.5 ps, 4 endpoints (third column's export credit to partition 2's gate enable)
   * - hold at SS, TT, FF
     - -89.9, -113.8, -132.2 ps
     - met, -6.9, -19.6 ps (32 endpoints at FF, operation dispatch to the north broadcast)
   * - shift setup and hold at SS
     - -546 ps and -418 ps
     - setup met; hold met at SS, -6.9 ps at TT and -19.6 ps at FF
   * - clocks
     - port skew 98.0 ps at FF, clock slew 512 ps at TT
     - port skew within its limit; clock slew 144.4 ps at TT on 35 pins (attribute dispatch credit registers)
   * - electrical
     - 768 slew pins at SS, worst 1.90 ns
     - 306 at SS, worst 1.87 ns at the partitions' gate enable logic
   * - ir
     - 1.88%
     - 2.03% on VSS at partition 1, VDD within
   * - rtl
     - 2,005 of 4,730 registers differ
     - 2,505 of 5,650 registers and 12 partition inputs differ, not read item by item

The slew, hold and clock-slew misses are what the routed repair mends on the extracted routes (its repair met setup and hold before its route). The M4.W.3 markers were not in the third route's reading.

With the rows as they stand, ``signoff run -j 4 signoff/qlg_top.toml --only lock,equiv,ir`` (its own output folder)::

    PASS  equiv        6 of 6 items passed, 62 s
    SIGNOFF PARTIAL qlg_top (not signed off): 2 passed; open: ir

The whole run was not repeated for time, so the top's last whole verdict stays SIGNOFF FAIL, on those two rows alone.
