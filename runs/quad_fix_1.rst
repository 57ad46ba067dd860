Partition routing fix: the writeback corner
===========================================

Touch-up 4 left all 58 of the partition's routing violations in one corner of the writeback, between x = 60 and 67 um and y = 8 and 19 um (``quad_touchup_1.rst``). That corner lies between the two lower banks (``u_bank_2`` ends at x = 51.56 um and ``u_bank_3`` starts at x = 71.43 um, both from y = 6.48 um), next to the left edge of ``u_bank_3``, where the register file has all of its pins. Binned in 6 um squares, with the macros' cover taken off each bin's area, the placed cells fill 104% of the bin at x = 61 to 67 um and y = 13 to 19 um, and 90 to 92% of the bins around it, against 60% over the partition::

    x  55.1 y   7.1 92%, 283 cells
    x  55.1 y  13.1 92%, 297 cells
    x  61.1 y   7.1 90%, 341 cells
    x  61.1 y  13.1 104%, 375 cells

The north strip is as dense in places (102 to 103%) and routes clean, so density alone does not explain the corner. A global route of every signal net of the touch-up's layout overflowed twice, both elsewhere (x = 44.5 um, y = 5.7 and 78.7 um), so the global router does not see the corner either, and the fix could not be judged at global route.

Fix stage
---------

A new stage (``flow/scripts/fix.tcl``, ``make quad-fix`` and ``top-fix``) follows the touch-up. It reads the violations that the touch-up passed on, gives every movable cell within 0.5 um of them two free sites on each side, legalizes only those cells with every other cell held, drops the routes of their nets (clock nets too), of their row neighbors' signal nets and of the nets that the violations name, and routes again. Cells that drive a clock net stay. On the partition, 193 cells lay under or beside the 58 violations; 188 of them moved, 0.03 um on average and 13.3 um at most, for 1% more wire length.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Route
     - Result
   * - quad fix 1, 0119faa (script before its last edit)
     - incremental: the 1,124 nets of the moved cells, their neighbors and the violations, six routing threads
     - 9,501, 3,182, 2,412, 1,783, 1,542 and 1,375 violations after the first six passes; stopped, as the partition's earlier incremental routes had stalled at 1,946 and about 3,500
   * - quad fix 2, 0119faa
     - every signal net again (32,965 nets), the clock wires of unmoved cells kept, as the touch-up does; seven routing threads beside the top's routes, 2 h 5 min
     - 30 violations after 24 passes, all in the same corner (8 shorts, 12 end-of-line keep-outs, 7 metal spacings); setup -18.2 ps, hold +7.2 ps on the flow's own extraction

The passes of quad fix 2::

    19315 3700 2664 1324 987 798 661 562 470 394 362 284 212 133 106 99 98 109 109 108 107 60 30 30

The violations halved, but they stay in the corner, at the bank's pins::

    violation type: Short
        srcs: net:u_writeback/_1823_ net:u_writeback/_1827_
        bbox = (65.2990, 10.6380) - (65.3360, 10.6560) on Layer M2

Moving the cells nearest to the violations helps the router but does not remove the cause, which lies in how much of the writeback the placement puts against the bank's pin edge. That is a placement change (a keep-out or a lower density in the channel beside each bank's pin edge), which reruns the partition from placement.

Sign-off 6
----------

The fix's layout went through the flow's final stage and views by make (flow of 0119faa), and ``signoff run -j 6 signoff/qlg_quad.toml --record`` judged it whole in 16 minutes, beside the top's finish::

    SIGNOFF OPEN qlg_quad (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off 5 (touch-up 4)
     - Sign-off 6 (quad fix 2)
   * - routing
     - 58 violations, 5 shorts
     - 30 violations, 8 shorts, in the same corner
   * - lvs
     - 5 shorts (no row: FAIL)
     - 7 shorts
   * - drc
     - 6 markers
     - 4 markers (M4.S.2 twice, M5.S.2 twice)
   * - setup at SS
     - -17.4 ps, 3 endpoints
     - -18.2 ps, 3 endpoints, same path
   * - hold
     - met at every corner
     - met at every corner (4.6 ps at FF)
   * - slew over 0.32 ns
     - 7 pins at SS, 4 at TT and FF
     - 13 at SS (0.363 ns in the first FMA pipe), 18 at FF (the attribute FIFO's scan-enable pins, 0.326 ns), none at TT
   * - ir
     - 0.44% on VSS
     - 0.43% on VSS

The slew misses moved with the reroute: the repair before it met the limit on the extracted wires of the touch-up's layout, and the fix stage repairs nothing. The last setup path is all SLVT, and its capture clock arrives 46 ps before its launch clock, because the tag pipe's gated branch carries three delay buffers from the tree's balancing; delaying the capture register's clock by one buffer was tried on the touch-up's layout in a scratch session and rejected, since its hold slack at FF (19.1 ps) leaves less room than the 10 ps hold margin that the reroute needs.

With the partition's rows rewritten from this run, ``signoff run -j 2 signoff/qlg_quad.toml --only lock,routing,lvs,drc,ir,slack,electrical`` (its own output folder) reads each of them open on its row::

    SIGNOFF PARTIAL qlg_quad (not signed off): 1 passed; open: routing, ir, drc, lvs, slack, electrical
