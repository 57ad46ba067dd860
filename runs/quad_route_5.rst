Partition route 5 and sign-offs 7 and 8
=======================================

The partition was rebuilt from synthesis with the flow of a7237e9: the strap pair at the bank column's east edge and the partial blockage at the writeback corner (``quad_place_3.rst``). Figures are from each stage's log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - placement
     - 30,153 cells, WNS -47.2 ps
     - 2 min
   * - clock tree
     - sink nets balanced to 254.5 ps, 985 tree cells; WNS +25.8 ps, hold +4.6 ps (setup margin 60 ps)
     - 8 min
   * - global route
     - WNS -96.2 ps, hold -26.3 ps
     - 9 min
   * - detailed route
     - 0 violations after the 14th pass (quad route 4 ended with 18 in the writeback corner after 24)
     - 20 min
   * - routed repair and whole reroute
     - extracted before it: WNS -129.1 ps, hold -22.0 ps; 58 slew buffers, 276 hold buffers, 62 cells resized; 0 violations; after it WNS -30.5 ps, hold -29.0 ps
     - 29 min
   * - touch-up and whole reroute
     - 210 cells swapped to SLVT (16.3%); 0 violations; WNS -17.5 ps, hold +8.2 ps
     - 28 min
   * - routing fix
     - no violations, layout passed on unchanged
     - 1 min

The corner between the south banks routed clean for the first time.

.. image:: images/qlg_quad_route5_final.png
   :alt: final layout of quad route 5 (sign-off 8), grid faint, cells by density, banks in green, clock nets in cyan

With the writeback's cells thinned there, the router needed 14 passes instead of ending its 24 with violations, and neither the routed repair's nor the touch-up's whole reroute left one.

Sign-off 7
----------

``signoff run -j 6 signoff/qlg_quad.toml --record`` took 6 minutes::

    FAIL  lvs          7 of 8 items passed, 87 s
            fail pending/*: nothing fails under the pending row qlg_quad:lvs: remove the row
    OPEN  electrical   7 of 13 items passed, 94 s
            fail slew/func/SS: 54 pins over; worst u_fma_1/f1_multiplicand[19]$_DFF_P_/D 0.4098 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 94 s
            fail setup/func/SS: -0.019333 ns (at least 0), op_data[94] to u_op_queue/boundary_op[73]$_DFF_P_/D; 4 of 8899 endpoints miss
    FAIL  routing      6 of 7 items passed, 171 s
    FAIL  ir           2 of 3 items passed, 312 s
    FAIL  drc          3 of 4 items passed, 356 s
    SIGNOFF FAIL qlg_quad (not signed off): 22 passed; failed: routing, ir, drc, lvs; open: slack, electrical

Routing, LVS, DRC and IR fail only because their pending rows expected a miss that is gone, and those rows were removed:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off 6 (quad fix 2, 0119faa)
     - Sign-off 7 (quad route 5, a7237e9)
   * - routing
     - 30 violations, 8 shorts, in the writeback corner
     - 0 violations, 0 shorts, 0 of 34,309 nets open
   * - LVS
     - 7 shorts between signal nets of the writeback
     - 0 shorts, 0 of 34,311 nets open
   * - DRC (judged)
     - 4 markers at the routing violations
     - 0
   * - static drop
     - 0.43% on VSS at the root clock buffer
     - 0.341% on VDD (2.39 mV) and 0.304% on VSS, both at ``clkbuf_1_0__f_core_clk`` (53.19, 48.87 um)
   * - setup at SS
     - -18.2 ps, 3 endpoints (tag pipe to subtractor 1)
     - -19.3 ps, 4 endpoints (input ``op_data[94]``)
   * - slew over 0.32 ns at SS
     - 13 pins
     - 54 pins (62 at FF)

Two causes remain. The input ``op_data[94]`` reaches ``u_op_queue/boundary_op[73]`` through two HB4xp67 hold buffers (378 ps at SS), and the flow timed that path at +3.8 ps while sign-off read -19.3 ps. The port budgets count from a register at the mean clock arrival, which the constraints choose when they are read, and the repair stages read them before they load the extracted wires. Their reference register then clocked at 233.9 ps, against 257.1 ps for sign-off's. The repair stages now read the constraints again after extraction. The slew misses are mostly on the scan-enable nets of the attribute FIFO, the operation queue and the issue unit in the north strip. The touch-up repairs slew with a 20% margin (0.256 ns), and its whole reroute then took the worst pins to 0.41 ns, 1.6 times that. The touch-up now repairs slew with twice the routed repair's margin where every net is routed again, as it already did for hold.

Sign-off 8
----------

With the constraints read again after extraction and the touch-up's slew margin at 40% (commit b0c0a1d), ``make quad-final`` ran again from the routed repair. The routed repair read the same extracted layout at -129.1 ps and inserted 218 hold buffers (276 before), and its reroute ended at 0 violations, WNS -36.6 ps and hold -17.7 ps. The touch-up swapped 265 cells to SLVT (16.5%), found 172 slew violations at its margin and inserted 145 buffers on 103 nets and 609 hold buffers. Its whole reroute again ended with 0 violations, at WNS -2.7 ps and hold -5.3 ps. The chain took 64 minutes, and the views and the sign-off run 15 minutes beside the top's detailed route::

    OPEN  electrical   7 of 13 items passed, 157 s
            fail slew/func/SS: 51 pins over; worst u_fma_1/_11084_/A 0.4289 ns (at most 0.32)
            fail slew/func/TT: 29 pins over; worst u_issue/op_immediate[0]$_DFF_P_/SE 0.3493 ns (at most 0.32)
            fail slew/func/FF: 36 pins over; worst u_issue/op_immediate[0]$_DFF_P_/SE 0.3651 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 157 s
            fail setup/func/SS: -0.002696 ns (at least 0), u_tag_pipe/out_tag[19]$_DFF_P_/QN to u_deriv/u_sub_1/d1_far_magnitude[25]$_DFF_P_/D; 2 of 8899 endpoints miss
            fail hold/func/FF: -0.005252 ns (at least 0), u_writeback/deferred_data[42]$_DFF_P_/QN to u_writeback/write_data[42]$_DFF_P_/D; 2 of 8899 endpoints miss
    SIGNOFF OPEN qlg_quad (not signed off): 26 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off 7 (a7237e9)
     - Sign-off 8 (b0c0a1d)
   * - setup at SS
     - -19.3 ps, 4 endpoints (input ``op_data[94]``)
     - -2.7 ps, 2 endpoints (tag pipe to subtractor 1)
   * - hold
     - met at every corner
     - -5.3 ps at FF, 2 endpoints in the writeback
   * - slew over 0.32 ns (SS, TT, FF)
     - 54, 49 and 62 pins, worst 0.410 ns
     - 51, 29 and 36 pins, worst 0.429 ns
   * - static drop (VDD, VSS)
     - 0.341% and 0.304%
     - 0.364% and 0.322%
   * - routing, LVS, DRC
     - clean
     - clean

The input path now meets, and what is left of setup and hold is a few picoseconds that the touch-up's own whole reroute moved after its repair. The slew misses fell at TT and FF but not at SS, where ``pipe_a[63]`` reaches 0.43 ns at ``u_fma_1``. That net is driven by an INVx1 (``u_collector/_2180_``) from the column into the east flank, over a box of 17.8 by 9.5 um. As long as the last repair is followed by a whole reroute, its margins only guess at the wires that follow. The next step is a last repair on the routed layout that routes only the nets that it changes, now that the layout routes clean.

A last repair that routes only its changes
------------------------------------------

A stage after the routing fix was tried that times the extracted layout of sign-off 8, repairs it (the flow counted 58 pins over the slew limit, and repair_design found 11 nets at its 20% margin: 6 buffers, 5 hold buffers and 2 cells resized, 19 changed cells in all) and routes only the changed cells' nets, their neighbors' and those of the cells on their new nets (859 nets), keeping every other route. The first attempt stopped on a pin without an access point at ``u_attr_fifo/entry[0][46]`` (scan enable) and the retry dropped its nets too. The route then went from 4,654 violations after its first pass to 1,431 after its twelfth and stayed there for three passes::

    4654 1879 1747 1517 1501 1488 1464 1441 1441 1432 1431 1431

It was stopped, and the stage was not kept. A copy of the stage in a scratch folder, on the same database with three passes, ended at 1,517 violations (616 shorts, 589 end-of-line keep-outs, 110 spacings) on M2 to M4 all over the north strip and the south ends of the flanks, not in any one corner. The nets most often named were ``u_writeback/_0039_`` (56), ``net708`` (35) and two clock nets of the operation queue (21 each): the repair's six slew buffers sit on scan-enable and writeback control nets of a few hundred pins each, so the cells on their new nets reach across the partition, and the 859 dropped nets are routed again between kept wires in the densest parts. That copy read WNS -11.2 ps and hold +8.0 ps after its route. Incremental routes on the partition had stalled the same way before (at about 3,500 and at 1,946 violations), which is why its repairs reroute every net, so the cause lies with routing beside kept wires on this layout, not with the corner that the blockage cleared. The slew misses are more likely met at their source, with a slew limit below sign-off's in the flow's own constraints, so that every repair from placement on keeps a margin that a whole reroute does not use up.
