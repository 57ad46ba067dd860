Third partition route, with faster clock gates
==============================================

The partition was rebuilt from its RTL with the constant pipeline bits removed, the full-load bench workload, the redrawn grid over the banks and the tree balanced on global routes, and then with its 61 clock gates swapped from the RTL's ICGx1 RVT to ICGx3 SLVT ahead of the tree. The flow ran on eight routing threads and four for every other stage.

Clock tree
----------

A probe of the first tree of this run (``cts.odb`` before the gate swap, arrivals on a global route) listed 464 sink nets between 250 and 298 ps, and 448 of them behind a gate. Every one of those paths ran root, two BUFx12, BUFx8, the gate, and two or three BUFx12::

    298.4  clknet_3_1_0_u_op_queue/_1617_   BUFx12>BUFx12>BUFx8>ICGx1_R>BUFx12>BUFx12
    295.6  clknet_4_6__leaf_u_attr_fifo/_1288_   BUFx12>BUFx12>BUFx8>ICGx1_R>BUFx12>BUFx12>BUFx12

The RTL's gate takes about 90 ps at SS against about 30 ps for ICGx3 SLVT, so the gate set the target that every other branch was padded to. With the swap::

    cts: 61 clock gates swapped to ICGx3_ASAP7_75t_SL
    balance: 464 sink nets from 142.6 to 249.6 ps
    cts: sink nets balanced to 249.6 ps
    cts: WNS 29.4 ps, TNS 0.0 ps, hold WNS 3.9 ps

Routing
-------

Global routing ended with 18 overflows (72 before the swap) and the stage's own timing at -102.0 ps setup and -38.1 ps hold. A probe on a fresh global route of the same database read -34.6 ps on the same path, from the tag pipe into subtractor 1's first stage, with the launch clock at 264.6 ps and the capture clock at 223.7 ps. The path's own logic runs about 1,200 ps, through the derivative operand select (an AOI21x1 driving 15 fF at a slew of 163 ps) and the subtractor's alignment.

Detailed routing took 76 minutes and 24 passes, from 17,239 violations after the first pass to 1 (an M3 spacing to VDD at ``u_writeback/_0456_``). The routed repair then read the extracted routes at -85.0 ps setup and -30.0 ps hold, inserted 45 slew buffers and 207 hold buffers, and resized 172 cells for setup::

    final |       0 |     172 |        0 |      0 |     0 |    +0.0% |  -65.315 |   -21631.2 |     -415.0 |     13 | u_deriv/u_sub_1/d1_far_magnitude\[25\]$_DFF_P_/D

The resizer could not buffer the drivers on that path (RSZ-0075 on ``u_deriv/u_sub_1/_4457_`` and six others). The subtractor's second stage is also short (-39.0 ps at global route from ``d1_far_magnitude[7]`` to the writeback), so delaying the capture clock of the first stage would only move the miss.

Route after the repair
----------------------

The repair's incremental route dropped the routes of 701 nets and the router then stood still::

    pass        1      2      3      4      5      6      7      8      9      10
    violations  8,141  4,152  3,969  3,664  3,558  3,547  3,518  3,518  3,513  3,513

It was stopped, and the routed repair now routes every signal net again from a fresh global route on the partition (``eco_reroute all``), while the top keeps the incremental route of the changed nets. That route took 2 h 6 min for its 24 passes, beside the top's route. It held at 116 violations for four passes, on about one thread each, and then fell to 25::

    pass        1       2      3      4      5    6    7    8    9    10   11   12
    violations  17,500  5,517  4,652  1,204  751  513  354  314  269  213  182  177
    pass        13   14   15   16   17   18   19   20   21   22   23   24
    violations  125  116  116  116  116  708  334  181  126  96   32   26 -> 25

The repair's hold buffers were chosen on the first route's parasitics, and the new route moved every wire, so hold came back::

    eco: 25 violations
    eco: WNS -52.0 ps, TNS -486.4 ps, hold WNS -20.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed repair 1 (``quad_eco_1.rst``)
     - This run
   * - balanced insertion on global routes
     - 273.9 ps (second tree, before the gate swap)
     - 249.6 ps
   * - global route overflow
     - 72
     - 18
   * - violations after the first route
     - 2
     - 1
   * - extracted setup, hold before the repair
     - -35.7 ps, -16.5 ps
     - -85.0 ps, -30.0 ps
   * - setup, hold after the repair and its route
     - -26.1 ps, +4.9 ps
     - -52.0 ps, -20.0 ps
   * - violations after the repair's route
     - 0
     - 25

A whole reroute after the repair therefore costs the repair's hold fixes, and an incremental one stalls. The next run repairs hold again after the reroute, or keeps the incremental route and drops the wires of the stalled region alone. The subtractor's two stages remain the setup limit on both layouts.

.. image:: images/qlg_quad_route3_final.png
   :width: 600

Sign-off
--------

The whole run (``signoff run -j 12 signoff/qlg_quad.toml --record``) took 8 minutes::

    SIGNOFF FAIL qlg_quad (not signed off): 22 passed; failed: rtl, routing, drc; open: ir, slack, electrical

The register-by-register comparison now passes, since the RTL no longer holds the constant pipeline bits, and it failed only on its pending row, which is removed. Routing and DRC failed on the 25 violations of the reroute, which had no row. Both now have rows, and the run was repeated with the rows as they stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 2 (``quad_eco_1.rst``)
     - This run
   * - rtl
     - 152 registers differ
     - passes
   * - static drop
     - 0.60% on each rail
     - 0.44% on VSS, VDD within 0.4%
   * - power over the full-load window, TT
     - 39.5 mW (earlier bench window)
     - 42.6 mW (macros 29.9 mW)
   * - setup at SS
     - -26.1 ps, 7 endpoints
     - -52.0 ps, 26 endpoints (subtractor 0 to the writeback)
   * - hold at FF
     - +4.9 ps
     - -20.0 ps, 32 endpoints (export buffer scan inputs)
   * - routing, DRC markers judged
     - 0, 0
     - 25, 5 (all in the writeback at x 58 to 66 um, y 11 to 15 um)
   * - slew over 0.32 ns at SS
     - 14 pins
     - 13 pins
   * - clock latency, skew, port skew
     - 225 ps, 76 ps, 39 ps
     - 241.5 ps, 64.9 ps, 19.5 ps

The grid with straps over every bank takes VDD within the limit and VSS to 0.44%, with the worst point at the root buffer of the register tree (``clkbuf_0_core_clk_regs``), not at a bank.

The repeat, with the rows as they stand, took 9 minutes::

    SIGNOFF OPEN qlg_quad (not signed off): 23 passed; open: routing, ir, drc, slack, electrical

