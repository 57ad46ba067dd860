Fourth top route, with the channel guides and the column clock tree
===================================================================

The top was rebuilt from synthesis with every partition's own copy of the broadcast words, the operation and attribute pins spread along the north edge, the channel guides for the dispatch and broadcast copies, the column clock tree with its trunk on M7 under a spacing rule, and the shift-mode constraints fixed at their cause. It was built against the partition's clock tree views of ``quad_route_3.rst`` (gates swapped to ICGx3 SLVT).

Placement and global routing
----------------------------

The first global route of this structure overflowed 4,748 times at the middle column's west end, where the partitions' export pins meet the gather and where 140 cells of the control crossing had drifted. A guide region for the AHB slave, the crossings and the reset control then spanned the whole center channel over the first column. Its design review (R4-1 in the review table) showed that a placement region also keeps every other cell out, so that region pushed the first column's own gather stages, the gate controls of quads 0 and 3 and its reset copy east, into the same spot, and made the second placement diverge (GPL-0307) at the default phi coefficient. The region now ends 36 um from the core's west edge, and the placement checks each channel's fill::

    place: 2770 cells kept to the north channel, 13.6% of its area
    place: 1368 cells kept to the south channel, 6.8% of its area
    place: 858 cells kept to the west channel, 32.4% of its area
    place: 20718 cells, SLVT share 3.2%
    place: WNS 84.4 ps, TNS 0.0 ps

It converged at the default coefficient. The placed cell density (``images/qlg_top_route4_placed.png``, partitions as boxes) and the global-routed layout with the partitions' cells drawn in (``images/qlg_top_route4_grt.png``, grid faint) show the three channels.

.. image:: images/qlg_top_route4_grt.png
   :width: 700 Global routing, with the settings of the third route (adjustment 0.08, 20 congestion iterations), now ends clean in under a minute::

    Total          3809164        661019           17.35%             0 /  0 /  0
    global route: WNS -50.1 ps, TNS -76.7 ps, hold WNS -7.6 ps

A probe with higher adjustments on the lower layers (M2 0.5, M3 0.4, M4 0.3, above 0.15) had not ended its congestion iterations after 20 minutes and was stopped. Binning the placed cell area by 20 um of x shows why. The center channel holds 100 to 152 um2 in each 240 um2 bin (up to 63%), which is the export and LOD gather, the gate controls and the reset copies, against at most 105 um2 in the north channel and 43 um2 in the south one.

Clock tree
----------

The trunk is 293.9 um long with four buffers, and three column taps feed the six partition gates and twelve column copies of the top's gates. The stage balances on a global route and reports, at SS and FF::

    cts: partition insertion at the slow corner 210.6 to 251.8 ps
    cts: sink nets balanced to 532.9 ps
    cts: slow corner, partition clock pins 316.7 to 340.0 ps, skew 23.3 ps
    cts: slow corner, registers of both levels 527.2 to 606.6 ps, skew 79.3 ps
    cts: fast corner, registers of both levels 316.0 to 394.0 ps, skew 78.0 ps
    cts: WNS -50.1 ps, TNS -92.7 ps, hold WNS -7.6 ps

These are estimates. The latest register is one of the top's own (606.6 ps), 6.6 ps over the 600 ps limit, and the partitions' registers end at 591.8 ps. On the partition's earlier views (gates not swapped) the same stage read 535.7 to 606.8 ps.

Detailed routing
----------------

Detailed routing (twelve passes on eight threads, beside the partition's routes) took 2 h 55 min::

    pass        1       2      3      4    5    6    7    8    9   10   11   12
    violations  22,195  6,143  5,499  1,084  523  370  288  217  170  147  127  121
    minutes     45      49     20     15     9    7    6    5    4    4    4    3

The first pass met 22,195 violations against 30,101 on the third route, and the route ended at 121 against 10,172. Of the 121, 93 are M3 shorts and 15 M3 spacings, and 102 involve VDD or VSS. They lie where the cells are densest: 37 in the center channel's east end (x 360 to 400 um, the third column's export gather, whose stages the export pins on the east edge draw together) and 38 in the north channel between x 160 and 240 um (the dispatch)::

    violation type: Short
        srcs: net:u_export_gather/g_column\[2\].u_stage/u_north_buffer/_0619_ net:VDD

Routed repair
-------------

The extracted route read -75.7 ps setup and -19.6 ps hold. The routed repair, now on at the top, inserted 190 slew buffers and 66 hold buffers, resized 11 cells for setup, and met both on the extracted parasitics before its route::

    final |       0 |      66 |            0 |    +0.0% |   5.027 |   0.000 | u_lod_gather/g_column[1].u_stage/u_output_skid/spare_data[21]$_DFF_P_/D
    final |       0 |      11 |        0 |      0 |     0 |    +0.0% |    0.053 |   -28716.6 |        0.0 |      0 | u_attr_dispatch/_1130_/ENA

It then dropped the routes of 317 nets and routed them again incrementally. Twice the router stopped about 30 minutes in with DRT-1231 on a scan-enable pin of an export gather register that no repaired cell had touched::

    [ERROR DRT-1231] Pin u_export_gather/g_column\[2\].u_stage/u_south_buffer/entry_data\[1\]\[31\]$_DFF_P_/SE does not have access point
    eco: routes of net4742 dropped for u_export_gather/g_column\[2\].u_stage/u_south_buffer/entry_data\[1\]\[31\]$_DFF_P_/SE, route attempt 2

The stage drops that net's routes and starts the route again, and its third attempt was stopped for time. Fill, GDS, the top's views and its whole sign-off run have therefore not been run, the top has not been judged on this layout, and flat timing has not been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third route
     - Fourth route
   * - global route overflow
     - 2,284
     - 0
   * - global route WNS, hold
     - -46.1 ps, -118.6 ps
     - -50.1 ps, -7.6 ps
   * - violations after the detailed route
     - 10,172 (five passes)
     - 121 (twelve passes)
   * - extracted WNS, hold, before any routed repair
     - -67.4 ps, -132.2 ps
     - -75.7 ps, -19.6 ps
   * - hold buffers
     - 3,216
     - 3,523 at the clock tree stage and 66 in the routed repair
   * - insertion and skew at SS, estimated at the clock tree stage
     - 654 ps, 88 ps
     - 606.6 ps, 79.3 ps

The hold buffers did not fall with the column tree. Counted by the register that each buffer drives, 1,857 of the 3,523 stand ahead of the export gather's stages and output skid and 372 ahead of the LOD gather's, which take the partitions' export and LOD words and pass them from column to column. Those paths were not read one by one, so it is not yet known whether the cause is the clock spread between the partitions' output registers and the gather, or the short column-to-column paths at FF.

