Partition touch-up after the reroute
====================================

Sign-off 4 (``quad_route_3.rst``) left the partition at -52.0 ps setup at SS, on the derivative subtractors' paths into the writeback, and -20.0 ps hold at FF, on scan paths whose launch and capture clocks the whole reroute after the routed repair had moved apart. A new stage, ``touchup`` (``flow/scripts/touchup.tcl``), now follows the routed repair at both levels. It reads the extracted routes of the repair's layout, swaps the cells of failing setup paths to their SLVT twins, repairs slew, hold and setup, and routes again. The runs below read the partition's layout of sign-off 4 (``eco.odb`` of be7ed89), on seven routing threads beside the top's runs (the Makefile's eight would have oversubscribed the machine).

Setup: SLVT swap
----------------

The worst path of sign-off 4 ran through 24 cells, 14 of them LVT or RVT, the launch and capture flops among them (``SDFHx1_ASAP7_75t_L``), while the SLVT share of the partition stood at about 10%. An SLVT cell has the footprint and pins of its LVT and RVT twins, so the swap moves no cell and no wire. The stage takes the worst path to each endpoint under its 10 ps margin, swaps its data cells (no clock tree cell), and times again::

    touchup: extracted WNS -52.0 ps, hold WNS -20.0 ps
    eco: round 1, 44 failing endpoints, 268 cells swapped to SLVT, worst slack -22.2 ps
    eco: round 2, 6 failing endpoints, 1 cells swapped to SLVT, worst slack -20.2 ps
    eco: round 3, 5 failing endpoints, 1 cells swapped to SLVT, worst slack -19.4 ps
    eco: round 4, 5 failing endpoints, 0 cells swapped to SLVT, worst slack -19.4 ps
    eco: 270 cells swapped to SLVT, SLVT share 16.4%

The five endpoints left run through SLVT cells only. The resizer then took the worst to -10.1 ps with 31 cells (28 of them further Vt swaps) and could buffer no driver on those paths (RSZ-0075), as in the routed repair.

Touch-ups 1 and 2: incremental route
------------------------------------

The first form routed only the changed cells' nets and those of their row neighbours, after 9 slew buffers and 101 hold buffers (margin 5 ps): 143 changed cells, 497 beside them, 1,208 nets. Its first pass stopped with DRT-1231 on the scan input of ``u_deriv/t1[25]``, a flop that the repair had not touched, behind a new hold buffer. The retry, which chooses that cell's and its neighbours' access points again and drops their routes with the clock net, passed it. The route then stood still, as the routed repair's incremental route had at about 3,500::

    pass        1      2      3      4      5      6      7      8      9      10
    violations  2,923  2,532  2,153  2,114  2,055  2,010  1,979  1,977  1,958  1,948

It was stopped at the eleventh pass. (Touch-up 1, the same run before the swapped cells' access points were cleared, met the same pin and was stopped at its retry to add that clearing.) The incremental global route, which counts every kept wire as a blockage, ended with congestion (GRT-0115), so the changed nets' guides lie through full tiles.

A probe on the layout of sign-off 4 put one buffer ahead of ``u_deriv/t1[25]/SI``, with and without its access points cleared, and ran one pass of detailed routing: neither stopped. A single new buffer does not reproduce DRT-1231, and its cause is not pinned down. Clearing the access points of every swapped cell is needed all the same: the database keeps each pin's access point on the pin of the master that it was chosen for.

Touch-up 3: every signal net again, clock wires kept
----------------------------------------------------

The partition's touch-up now routes every signal net again from a fresh global route (``eco_reroute all``, as the routed repair does there), keeps the clock nets' wires, and repairs hold to 10 ps, twice the routed repair's margin. It inserted 491 hold buffers, 9 slew buffers and resized 31 cells. The route took 1 h 37 min::

    pass        1       2      3      4      5    6    7    8    9    10   11   12
    violations  18,562  3,400  2,433  1,147  815  610  534  444  409  387  381  349
    pass        13   14   15   16   17   18   19   20   21   22   23   24
    violations  262  232  207  148  145  184  107  106  96   68   58   58

    touchup: 58 violations
    touchup: WNS -17.4 ps, TNS -24.9 ps, hold WNS 7.7 ps

Hold held its margin through the reroute (+7.7 ps on the extracted routes, against -20.0 ps after the routed repair's reroute, which had rerouted the clock nets too). All 58 violations lie in the writeback beside the VDD strap, between x = 60 and 70 um and y = 5 and 20 um (27 end-of-line keep-outs, 14 metal spacings, 9 end-of-line spacings, 5 shorts, 3 cut spacings), the spot where the routed repair's reroute left its 25.

That database was lost. The stage script had been edited while the run was in progress, and OpenROAD reads a script line by line: after saving the layout and reporting the figures above it read the edited file's tail from its old offset, failed on a fragment of a comment, and make deleted the saved target. The run was repeated from the same scripts as touch-up 4. No script is edited while a run of it is in progress.

Touch-up 4
----------

Touch-up 4 repeated touch-up 3 on the same inputs and scripts (commit c9d11c4, whose later changes touch only the top's branch of the stage), with seven routing threads as before, beside the top's sign-off and flat timing. It gave the same figures pass for pass, in 1 h 47 min of routing::

    touchup: 58 violations
    touchup: WNS -17.4 ps, TNS -24.9 ps, hold WNS 7.7 ps

The final stage (fill, stream, extraction) read the same timing, with 5,783 um2 of cells at 60% of the core::

    finish: WNS -17.4 ps, TNS -24.9 ps, hold WNS 7.7 ps

and the three views were written, one corner a session.

Sign-off 5
----------

The whole run (``signoff run -j 12 signoff/qlg_quad.toml --record``) took 9 minutes::

    SIGNOFF FAIL qlg_quad (not signed off): 22 passed; failed: lvs; open: routing, ir, drc, slack, electrical

LVS failed on the router's 5 shorts in the writeback, which had no pending row (the reroute before had none); the row is added. With the rows as they stand, ``signoff run -j 8 signoff/qlg_quad.toml --only lock,lvs,routing,drc,slack,electrical,ir`` (its own output folder) reads::

    SIGNOFF PARTIAL qlg_quad (not signed off): 1 passed; open: routing, ir, drc, lvs, slack, electrical

The whole run was not repeated for time.

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off 4 (``quad_route_3.rst``)
     - Sign-off 5
   * - setup at SS
     - -52.0 ps, 26 endpoints
     - -17.4 ps, 3 endpoints (tag pipe to subtractor 1's first stage)
   * - hold
     - -3.6 ps at SS, -13.1 ps at TT, -20.0 ps at FF
     - met at every corner
   * - routing
     - 25 violations
     - 58, all in the writeback beside the VDD strap
   * - lvs
     - passes
     - 5 shorts between writeback signal nets
   * - drc, markers judged
     - 5
     - 6 (M4.S.2 four times, M5.S.2 twice), at those violations
   * - slew over 0.32 ns at SS
     - 13 pins
     - 7 pins (worst 0.419 ns)
   * - static drop
     - 0.44% on VSS
     - 0.44% on VSS
   * - rtl, equiv, clocks
     - pass
     - pass

The touch-up closed hold and most of setup. What stays is the writeback's routing spot beside the VDD strap, where each reroute of this layout has left its violations, and the three subtractor paths, which are SLVT throughout.
