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

Detailed routing (eight threads, beside the partition's routes) was still running when this record was written::

    pass    violations   time
    1       22,195       45 min
    2        6,143       49 min
    3        5,499       20 min

The first pass met 22,195 violations against 30,101 on the third route, mostly shorts and end-of-line keep-outs on M2 to M4. The later passes fall slowly, as on the third route. The dense center channel is the likely cause, and was not confirmed, since the router writes its marker file only at its end.
