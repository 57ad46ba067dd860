Top grid 5: the partitions' middles halfway between two M7 pairs
================================================================

The top was rebuilt from its synthesis on clean build 3's partition (flow of 2eb7e02, partition sign-off 14), which was not rebuilt, with one change to its grid (commit 9542367). Each tool ran on four threads, and the top's detailed route and every stage after it on fourteen.

Clean build 3 drew one set of M7 pairs every 2.69 um across the top with a pair centred on each partition's middle. The partitions' side edges lie 61.56 um from their middles, 0.31 um from the centre of the 23rd pair out, so a strap stood astride every side edge: at the east edge of partitions 2 and 5 (x 390.384 um) the VSS strap ran from x 390.294 to 390.582 um, and the routing fix's whole route shorted ten M6 wires to those partitions at x 389.0 to 389.3 um. The pairs now stand half a pitch further, with each middle halfway between two pairs, so every side edge lies 1.035 or 1.655 um from a pair's centre and every strap clears it by 0.635 um.

.. list-table::
   :header-rows: 1

   * - Top grid
     - Drop from the partitions alone, VSS partition 1 / VDD worst (mV)
     - Strap astride a side edge
   * - clean build 3 (a pair centred on each middle)
     - 9.15 / 9.23
     - every side edge
   * - this build (each middle halfway between two pairs)
     - 11.32 / 11.46 (partition 4)
     - none

``scripts/grid_drop.tcl`` solves the power grid stage with only the six partitions' power (42.733 mW each). The drop rises by about 2 mV, because the partition's current is drawn at the middle of its M6 straps and now runs 1.345 um on them to the nearest pairs. Any position that clears both side edges by 0.5 um puts the nearest pair at least 1.21 um from the middle.

Layout
------

The build started at 04:44 with the partition's views of clean build 3. The top's stages up to the routing fix ran with the settings of commit 9542367. Commits 132c283 and 5623f2e add settings that only the Vt-swap stage reads, and edit comments in the top's settings file, which every top stage reads; so that the earlier stages were not run again, the Vt-swap stage and those after it were run by make with ``-o`` on the earlier stages' files. A build of 5623f2e from an empty folder runs every stage again, which has not been done.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Ended
   * - synthesis to placement
     - 19,614 cells, SLVT share 3.7%; WNS +73.4 ps (clean build 3's figures)
     - 04:45
   * - clock tree
     - partition clock pins 289.6 to 296.2 ps at SS (304.3 to 307.5 ps in clean build 3); top registers 500.5 to 529.0 ps (513.1 to 618.4 ps); registers of both levels 494.7 to 552.5 ps at SS and 286.3 to 351.9 ps at FF; 346 balancer delay cells (453), 3,595 hold buffers; WNS -46.0 ps, hold +3.9 ps
     - 04:47
   * - global route
     - no overflow, M7 11.0% used; WNS -46.0 ps (clean build 3: -112.5 ps)
     - 04:48
   * - detailed route
     - 1 violation (M5 spacing of ``net1191`` to partition 4's south edge at y 12.0 um)
     - 05:26
   * - routed repair, whole reroute
     - partition clock entries 276.8 to 300.8 ps extracted, no delay cell swapped; 208 slew buffers, 84 hold buffers; 3 violations (an M5 spacing at partition 3's south edge, and a short of ``net1542`` on M6 with partition 0 and its VSS 1.1 um inside its east edge); WNS -28.0 ps, hold -11.1 ps; entries 274.1 to 298.7 ps on the new route (spread 24.5 ps)
     - 06:06
   * - touch-up
     - passed on
     - 06:07
   * - routing fix
     - 8 drivers moved to their loads (two ``test_mode`` feeds at 630 ps of slew among them), 813 delay cells on hold endpoints; whole route 0 violations; 39 repeaters, 0 violations after their route; WNS -15.8 ps, hold -6.2 ps; every net of two or more pins has a wire
     - 07:12

The routed repair is timed here with the clock trees on the extracted route, and its flow figures are the flow's own, not sign-off's. The stage times ran on fourteen threads: the routed repair took 40 minutes and the routing fix 66, against 119 and more than 100 on ten threads beside CI in clean build 3.

The first Vt-swap stage swapped 45 cells to SLVT for setup (WNS +49.9 ps) and 2 drivers for slew, and left hold at -2.0 ps on two endpoints, ``u_attr_dispatch/entry_data[0][113]`` and ``[1][113]``. It gave each a delay cell and then routed every signal net again, as the top's routing fix does: that route left one M5 spacing at partition 3's south edge (``net2589``, y 12.0 um) and read setup -7.6 ps, hold -28.6 ps and 22 pins over the slew target, with no stage after it to repair them. The Vt-swap stage now routes only the nets of its delay cells and of the cells beside them (commit 132c283), and was run again on the same routing fix.

Vt-swap stage, second run
-------------------------

On the same routing fix, the stage made the same swaps and the same two delay cells, and then routed only their nets and those of the six cells beside them (11 nets). The incremental route stopped three times on a pin without an access point (DRT-1231: the scan-enable pins of ``u_north_broadcast/attr_data[163]``, of an export gather register and of ``u_attr_dispatch/entry_data[0][31]``, none of them changed), and each restart dropped that cell's nets; the last attempt ended after its passes with 333 router violations on a few nets in the north channel (y 192 um: ``net390``, ``u_attr_dispatch/_0375_``, ``net4811`` and others). The stage read setup +49.9 ps, hold +10.2 ps and 2 pins over the slew target. Its final stage and views ended at 08:37.

Top sign-off 10 (``make signoff-top``, ``signoff run -j 8``, 25 minutes, with ``--record``) on that layout::

    SIGNOFF FAIL qlg_top (not signed off): 25 passed; failed: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 2 pins over; worst wire4850/A 0.3313 ns (at most 0.32), g_quad[0].u_gate_control/fix_repeater9607/A 0.3257 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row qlg_top:routing: remove the row
    fail pending/*: nothing fails under the pending row qlg_top:drc: remove the row
    fail pending/*: nothing fails under the pending row qlg_top:lvs: remove the row

Sign-off's routing check looked again at the tiles of the router's markers and found no violation, and drc and lvs found none, so routing, drc and lvs fail only on their pending rows, which are removed. Every other check passes: setup +49.9 ps at SS, hold +10.2 ps at FF, the drop 1.644% on VDD (11.5 mV at partition 4) and 1.629% on VSS (11.4 mV at partition 1) against 2.0%, as ``scripts/grid_drop.tcl`` foresaw from the grid alone. The slew misses are two wires that the routing fix made long:

- It moved ``wire4850``, the BUFx16f that the ``test_mode`` port drives, to the centroid of its loads, 151 um from the port, since its own output's slew was set by its wire. Its input then read 331 ps.
- Its repeater on ``arriving[0]`` went to the site nearest both the driver and the loads, which lay beside the loads, 84 um from the OR4x1 that drives it (326 ps).

Neither has a driver that a Vt swap can strengthen. The Vt-swap stage now gives each pin still over the target a stronger twin of its driver, or a buffer halfway from a port that drives it, before its route (``vt_eco_slew_buffer``, commit 5623f2e). Run on the same routing fix, it put ``vt_eco_slew9615`` (BUFx8) at (75.53, 188.99) um on ``test_mode`` and resized ``_047_`` to OR4x2, which left no pin over the target.

Vt-swap stage, third run, and top sign-off 11
---------------------------------------------

The third run (flow of 5623f2e, started 08:56 beside the last steps on top sign-off 10's layout) made the same swaps and delay cells, the buffer and the resize, and routed their nets and their neighbors'. The route stopped on the same three pins without an access point and ended with 391 router violations in the north channel; the stage read setup +49.9 ps, hold +10.2 ps and no pin over the slew target (09:56). The final stage and views ended at 09:59.

Top sign-off 11 (``make signoff-top``, ``signoff run -j 8``, 29 minutes, with ``--record``)::

    figures: ... synth_cells=14826 die_area_um2=79720 core_area_um2=78389 cell_area_um2=4258.7 wire_length_um=3.9024e+05 power_mw=262.42 period_ns=1.25 setup_slack_ns=0.049883 hold_slack_ns=0.010178 timed_endpoints=25893 exceptions=11 excepted_endpoints=652 max_delays_ns=11.25 fma_per_quad_cycle=2
    SIGNOFF PASS qlg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst slew is 297.7 ps against 320 ps, and the drop 1.644% on VDD and 1.629% on VSS. Sign-off's routing check looked again at the tiles of the router's markers and found no violation, and drc and lvs found none.

On the same layout, ``make check-scan-top-final`` and ``make check-gating-vt-final`` pass with top sign-off 10's figures, power run 10 gives power run 9's figures (it fails on the drop at 1.25 times full load, the listed miss), and flat timing 11 gives flat timing 10's figures, all listed above. ``make check-targets`` gives the same three misses on both layouts (targets 9 and 10: the skew at SS and at FF and the drop at 1.25 times full load), and ``make handoff`` wrote all 24 views of both levels (PASS). ``make signoff`` as one command was not run: its steps ran one by one.

Project checks on the layout of top sign-off 10: ``make check-scan-top-final`` shifts all 16 top chains (1,944 to 2,037 cycles) exactly as reported, and ``make check-gating-vt-final`` counts 94.0% of the top's flops gated and 9.7% of its cells SLVT (both levels 94.8% and 15.6%). Power run 9 (``make power-scenarios``) reads 171.5 mW of standard-cell power at full load, idle at 5.31% and two quads at 36.98% of it, no SRAM enable in an idle partition, and both levels at 1.25 times full load at 4.386% on VDD and 4.397% on VSS against 3% (partition 2.053% and 2.069%, top 2.333% and 2.328%), a miss, up from 3.94% and 3.92% on top grid 4 because the top's share rose with the M7 pairs off the partitions' middles.

.. image:: images/qlg_top_grid5_final.png

The final layout of top sign-off 11, drawn by ``scripts/layout_image.py`` with the grid faint.
