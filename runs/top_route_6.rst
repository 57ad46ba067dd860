Top route 6: the top's registers clustered by distance
======================================================

Top route 5 split the top's register tree into a branch per channel of each column, but the tree builder does not cluster branches of 25 to 40 registers, and its leaves still joined registers up to 106 by 70 um apart. The clock tree stage now cuts each branch's registers, taken in order of x, into clusters of at most 16 that span at most 30 um each way, and gives each cluster a branch buffer at its centroid, at the same depth as before (commit 94f0632). The top was rebuilt from synthesis against the clock-tree views of partition route 5 (``quad_route_5.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 5,660 flops, 72 clock gates, SLVT 4.3%
   * - placement
     - 19,661 cells, SLVT 3.5%, WNS +77.5 ps
   * - clock tree
     - 297 registers in 34 clusters, the widest 28.7 um across; 407 delay cells; 3,668 hold buffers; WNS -87.7 ps, hold -2.2 ps
   * - global route
     - no overflow, WNS -87.7 ps, hold -2.2 ps

The widest leaf of a register tree is now 49.4 by 4.6 um (``clknet_3_0__leaf_u_attr_dispatch/_0613__column_1``, six registers behind a gate), against 106 by 70 um in top route 5. The widest clock net with flops or gates as its sinks is a gate branch of four clock gates (``clknet_2_0_0_clknet_top_gates_1``, 70.8 by 92.1 um).

The clock tree stage estimated, on a global route, at SS and FF:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - the six partitions' clock pins
     - 319.9 to 353.9
     - 187.5 to 224.0
   * - the partitions' registers (pins plus 205.1 to 256.3 ps of insertion at SS)
     - 525.0 to 610.2
     - 320.0 to 393.8
   * - the top's 5,575 registers
     - 549.8 to 588.3 (38.4)
     - 312.3 to 368.6 (56.3)
   * - registers of both levels
     - 525.0 to 610.2 (skew 85.2)
     - 312.3 to 393.8 (skew 81.5)

The top's own registers now lie within the partitions' spread. The latest register is a partition's: ``g_quad[2]`` (east column, row N) has its clock pin at 353.9 ps, 34 ps after the earliest pin, and the partition's own tree spreads over 51 ps at SS. Both add up to the 85 ps of skew and to the 610 ps of insertion, which misses the 600 ps limit before routing.

The worst setup path at the clock tree stage and at global route is the one of top route 5, from the attribute dispatch's read pointer through an OAI21x1 (284.5 ps) and ten wire buffers across the partitions to ``u_south_broadcast/attr_data[112]``, whose capture clock arrives 48.5 ps before the launch clock.

Detailed route
--------------

The first detailed route (``route_passes`` 12 on seven threads, iterations 0 to 12 in the router's count) went from 20,854 violations after iteration 0 to 82 after iteration 10 and 92 after iteration 11::

    [INFO DRT-0199]   Number of violations = 82.
    [INFO DRT-0195] Start 11th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 92.
    [INFO DRT-0195] Start 12th stubborn tiles iteration.
        elapsed time = 00:06:01, memory = 38040.47 (MB).

Its 12th iteration, the stubborn-tile pass, grew to 49 GB and the kernel killed it for memory (``Out of memory: Killed process 10002 (openroad.bin) ... anon-rss:49025152kB``), about 75 minutes after the route started, so no routed database was written. The route now stops after iteration 11 (``route_passes`` 11), and the routed repair takes what is left.

The second detailed route (``route_passes`` 11, seven threads, beside the partition's repair stages) took 64 minutes and ended with the same 92 violations as the first at that pass, so the stubborn-tile pass is all that the change gave up::

    detail route: 92 violations

Of the 92, 66 are shorts, 16 metal spacings and 10 rechecks. 85 lie on M3 and 7 on M2, and 78 name VDD or VSS. 37 of them lie in 40 um of the north channel (x 160.7 to 198.2 um, y 187.6 to 195.0 um), above the middle column, where the operation and attribute dispatch and the middle column's broadcast registers are placed. This is the class that top sign-off 5 left (63 M3 shorts, most against the supply): signal wires on M3 between the channel grid's M2 to M7 via stacks, which stand every 5.4 um. The routed repair of this layout, a whole reroute, was started after it.

The routed repair (``make top-eco``, seven routing threads beside the partition's trials) read the extracted layout at -121.6 ps setup and -22.5 ps hold, inserted 189 slew buffers on 151 nets and 221 hold buffers, resized 73 cells, and routed every net again. It took 70 minutes and ended with 84 violations::

    eco: 84 violations
    eco: WNS -10.0 ps, TNS -10.0 ps, hold WNS -30.2 ps

All 84 lie on M3 (70 shorts, 14 spacings), 82 of them against VDD or VSS, 20 in the same 40 um of the north channel. As on the partition, the whole reroute moved hold after the repair had met it (+10.0 ps before the route). The touch-up was started after it.

The M3 misses of every route of the top point to the channel grid, which joins every M2 rail to every M7 strap with a via stack through M3 to M6. Each strap pair then leaves a column of stacks across the channel, one every 0.54 um along the strap, and M3 runs in the same direction beside them. The markers bear this out: 83 of the routed repair's 84 lie under an M7 strap or within 0.3 um of its edge (median distance 0), measured against the strap positions of the top's power grid database. The next change is at the top's grid, with fewer such stacks in the channels, judged by a detailed route.
