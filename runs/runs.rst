Runs
====

Each row is one run of a level's flow. Slack is at SS with 5% derates and 35 ps of setup uncertainty, from the stage's own report (ideal clocks before the clock tree). Area is the placed cell area with the utilization of the core. The records beside this table give the cause and the fix where a run decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - first synthesis (``first_synthesis.rst``)
     - 1ff9007
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 38,620 and 20,004 cells
   * - quad place 1 (``quad_place_1.rst``)
     - 37b479b
     - qlg_quad, 115.3 x 104.8 um
     - global placement
     - -18.1
     - -123.7
     -
     -
     -
     - 6,425 um^2, 55%
   * - top place 1 (``top_place_1.rst``)
     - 37b479b
     - qlg_top, 8 partitions
     - global placement
     - -399.3
     - -26,261
     -
     -
     -
     - 22,220 cells
   * - quad place 2
     - f307f79
     - qlg_quad, 134.8 x 90.7 um
     - global placement
     - -15.4
     - -107.6
     -
     -
     -
     - 6,476 um^2, 55%
   * - top place 2 (``top_place_1.rst``)
     - f307f79
     - qlg_top, 6 partitions
     - global placement
     - -48.5
     - -409.6
     -
     -
     -
     - 16,113 cells
   * - top place 3 (``scan_top.rst``)
     - 7b2e7d0 and later flow settings
     - qlg_top, 6 partitions
     - global placement
     - -2.0
     - -2.3
     -
     -
     -
     - 16,210 cells
   * - quad CTS and global route (``quad_cts.rst``)
     - working flow after 5c6c63c
     - qlg_quad
     - global route, detailed route started
     - -1.8 after the tree, -81.5 at global route
     - -3.9 after the tree
     - 9.7 after the tree
     - 0
     -
     - 43,092 cells
   * - flatten trial (``flatten_trial.rst``)
     - 7c3fd5f with the arithmetic leaves flattened, not committed
     - qlg_quad, 123.1 x 81.8 um
     - floorplan; placement stopped (GPL-0301)
     -
     -
     -
     -
     -
     - 29,415 cells synthesized
   * - quad route 2 (``quad_route_2.rst``)
     - 19cd628
     - qlg_quad, 123.1 x 81.8 um, constants folded
     - placement, clock tree, global route stopped
     - -50.5 placed, -1.0 after the tree
     - -912.9 placed
     - 5.7 after the tree
     - 3,832 in a probe, then not converging
     -
     - 30,276 cells placed
   * - top clock tree (``top_cts.rst``)
     - 74a7633
     - qlg_top, 399.4 x 199.6 um
     - clock tree
     - 1.6
     - 0.0
     - 8.9
     -
     -
     - 16,249 cells placed
   * - quad route 2, second tree (``quad_route_2.rst``)
     - cf90d4f
     - qlg_quad, 123.1 x 81.8 um
     - detailed route, fill, GDS
     - -35.7 extracted (10.0 after the tree, -50.0 at global route)
     - -167.6
     - -16.5
     - 0
     - 2
     - 32,958 cells
   * - top route 1 (``top_route_1.rst``)
     - cf90d4f
     - qlg_top, 399.4 x 199.6 um
     - detailed route (three passes), fill, GDS
     - -165.0 at global route
     - -802.5 at global route
     - -149.4 at global route
     - 46,039
     - 17,543 after the third pass
     - 21,508 cells after the tree
   * - sign-off 1, partition (``signoff_1.rst``)
     - cf90d4f layouts
     - qlg_quad
     - whole ``signoff run``, both modes
     - -35.7
     - -167.6
     - -16.5 at FF
     -
     - 0 judged, 2 routing
     - 32,958 cells, 59.3%
   * - flat timing 1 (``reports/flat_timing.txt``)
     - cf90d4f layouts
     - both levels, flat
     - sign-off's netlists and parasitics
     - -435.5 at SS
     - -49,847
     - -153.3 at FF
     -
     -
     - insertion 762.5 ps, skew 212.3 ps
   * - sign-off 1, top (``signoff_1.rst``)
     - cf90d4f layouts
     - qlg_top
     - whole ``signoff run`` started, verdict not read
     - +291 at SS
     -
     - -153 at FF
     -
     - 17,217 routing
     - 21,508 cells after the tree
   * - top route 2 (``top_route_2.rst``)
     - 79e3720 with the first grid, not kept
     - qlg_top, 399.4 x 199.6 um
     - global route, detailed route stopped in its fourth pass
     - -131.2 at global route
     - -372.8 at global route
     - -84.0 at global route
     - 1,642
     - 8,626 after the third pass
     - 21,508 cells after the tree
   * - sign-off 2, top (``signoff_2.rst``)
     - cf90d4f layouts
     - qlg_top, first route
     - whole ``signoff run``, both modes, SIGNOFF FAIL (ir)
     - -212 at SS
     -
     - -153 at FF
     -
     - 19,229 judged, 17,217 routing
     - 21,508 cells after the tree
   * - top grid 2 (``top_grid_2.rst``)
     - b588fd3
     - qlg_top, power grid only
     - drop analysis of six grids on the first route
     -
     -
     -
     -
     -
     - 4.18% to 1.99% drop for the partitions' power
   * - quad routed repair (``quad_eco_1.rst``)
     - 8357dd1
     - qlg_quad, 123.1 x 81.8 um
     - routed repair, fill, GDS
     - -26.1 extracted
     - -94.8
     - +4.9
     -
     - 0
     - 33,175 cells
   * - sign-off 2, partition (``quad_eco_1.rst``)
     - 8357dd1 layout
     - qlg_quad
     - whole ``signoff run``, both modes, SIGNOFF OPEN
     - -26.1 at SS
     - -94.8
     - +4.9 at FF
     -
     - 0 judged, 0 routing
     - 33,175 cells, 59.5%
   * - top route 3 (``top_route_3.rst``)
     - b588fd3, routed repair held off
     - qlg_top, 399.4 x 199.6 um, second grid
     - detailed route (five passes), fill, GDS
     - -67.4 extracted (-46.1 at global route)
     - -205.9
     - -132.2
     - 2,284
     - 10,172 after the fifth pass
     - 21,508 cells after the tree
   * - sign-off 3, top (``top_route_3.rst``)
     - 7f7faa3 layouts
     - qlg_top, third route
     - whole ``signoff run``, both modes, SIGNOFF FAIL (ir row stale)
     - -67.3 at SS
     -
     - -132.2 at FF
     -
     - 1,228 judged, 9,972 routing
     - 21,505 cells
   * - flat timing 2 (``reports/flat_timing.txt``)
     - 8357dd1 and 7f7faa3 layouts
     - both levels, flat
     - sign-off's netlists and parasitics
     - -171.6 at SS
     - -2,157
     - -132.2 at FF
     -
     -
     - insertion 730.0 ps, skew 171.8 ps
   * - quad route 3 (``quad_route_3.rst``)
     - f11ce55, be7ed89 for the reroute
     - qlg_quad, 123.1 x 81.8 um, gates ICGx3 SLVT
     - detailed route (24 passes), routed repair, reroute (24 passes), fill, GDS
     - -52.0 extracted after the reroute (-65.3 after the repair, -102.0 at global route)
     - -486.4
     - -20.0 after the reroute
     - 18
     - 1 after the first route, 25 after the reroute
     - 32,045 cells after the tree
   * - top route 4 (``top_route_4.rst``)
     - f11ce55
     - qlg_top, 399.4 x 199.6 um, channel guides, column tree
     - detailed route (12 passes), routed repair (its route stopped)
     - -75.7 extracted, +0.05 after the repair (-50.1 at global route)
     - -76.7 at global route
     - -19.6 extracted, +5.0 after the repair
     - 0
     - 121 after the detailed route
     - 20,718 cells placed
   * - sign-off 4, partition (``quad_route_3.rst``)
     - be7ed89 layout
     - qlg_quad
     - whole ``signoff run``, both modes, SIGNOFF OPEN
     - -52.0 at SS
     - -486.4
     - -20.0 at FF
     -
     - 5 judged, 25 routing
     - 33,192 cells, 59.5%
   * - quad touch-ups 1 and 2 (``quad_touchup_1.rst``)
     - 0f5388a, e4672ba
     - qlg_quad
     - touch-up of sign-off 4's layout: SLVT swap, repair, incremental route; stopped at pass 11
     - -19.4 after the swap, -10.1 after the repair
     -
     - +5.1 after the repair
     - congestion (GRT-0115)
     - 1,948 routing, stalled
     - 270 cells swapped, SLVT 16.4%
   * - quad touch-up 3 (``quad_touchup_1.rst``)
     - ffd6b25
     - qlg_quad
     - touch-up with every signal net routed again, clock wires kept; database lost after its save
     - -17.4 extracted
     - -24.9
     - +7.7 extracted
     -
     - 58 routing, writeback beside the VDD strap
     - 491 hold buffers
   * - top ECO 5 to 7 (``top_eco_2.rst``)
     - 0f5388a, e4672ba, ffd6b25
     - qlg_top
     - routed repair of top route 4; route stopped on DRT-1231 twice, then at its second pass for time
     - +0.05 before the route
     -
     - +5.0 before the route
     -
     - 41,043 after the third attempt's first pass
     - 338 changed cells
   * - sign-off 4, top (``top_eco_2.rst``)
     - f11ce55 layout, no routed repair
     - qlg_top
     - whole ``signoff run`` on top route 4's routed layout, finished by the flow's scripts
     - -74.5 at SS
     - -114.2
     - -19.6 at FF
     - 0
     - 612 judged, 113 routing
     - 20,718 cells placed
   * - quad touch-up 4 (``quad_touchup_1.rst``)
     - c9d11c4
     - qlg_quad
     - touch-up 3 repeated, then final layout and views
     - -17.4 extracted
     - -24.9
     - +7.7 extracted
     -
     - 58 routing
     - 5,783 um^2, 60%
   * - sign-off 5, partition (``quad_touchup_1.rst``)
     - c9d11c4 layout
     - qlg_quad
     - whole ``signoff run``, SIGNOFF FAIL on its missing lvs row
     - -17.4 at SS
     - -24.9
     - met
     -
     - 6 judged, 58 routing
     - 60%
   * - quad fix 1 (``quad_fix_1.rst``)
     - 0119faa
     - qlg_quad
     - routing fix, incremental route of 1,124 nets, stopped after six passes
     -
     -
     -
     -
     - 1,375 routing
     -
   * - quad fix 2 (``quad_fix_1.rst``)
     - 0119faa
     - qlg_quad
     - routing fix, 188 cells moved, every signal net routed again
     - -18.2 extracted
     - -27.7
     - +7.2 extracted
     -
     - 30 routing
     - 60%
   * - sign-off 6, partition (``quad_fix_1.rst``)
     - 0119faa layout
     - qlg_quad
     - whole ``signoff run``, SIGNOFF OPEN
     - -18.2 at SS
     - -27.7
     - met
     -
     - 4 judged, 30 routing
     - 60%
   * - top ECO 8 (``top_eco_3.rst``)
     - 0119faa
     - qlg_top
     - routed repair, every net routed again
     - -15.2 extracted
     - -15.2
     - -9.5 extracted
     -
     - 83 routing
     -
   * - top touch-up 1 (``top_eco_3.rst``)
     - 0119faa
     - qlg_top
     - SLVT swap and repair, incremental route stopped in its second pass
     - +12.6 before the route
     -
     -
     -
     - 9,834 after the first pass
     -
   * - top sign-off 5 (``top_eco_3.rst``)
     - 0119faa layout
     - qlg_top
     - whole ``signoff run`` on top ECO 8's layout, finished by the flow's scripts, SIGNOFF OPEN
     - -15.2 at SS
     - -15.2
     - -9.5 at FF
     -
     - 612 judged, 78 routing
     - 79,720 um^2 die
   * - top route 5 (``top_route_5.rst``)
     - 2f504df and the commit of its record
     - qlg_top
     - synthesis without read-port merging, test_mode buffered, register branches split by channel; global route, detailed route started
     - -37.0 at global route
     - -37.0
     - +5.2
     - 0
     -
     - 19,609 cells placed
   * - quad route 4 (``quad_place_2.rst``)
     - 2f504df
     - qlg_quad
     - supply bars drawn over the banks; rebuilt from the power grid, detailed route started
     - -102.0 at global route
     - -2,132.5
     - -38.1
     - 18
     -
     - 30,144 cells placed
   * - quad place 3 (``quad_place_3.rst``)
     - the commit of its record
     - qlg_quad
     - strap pair at the column's east edge; partial blockage at the writeback corner; placement
     - -47.2
     - -1,261.9
     -
     -
     -
     - 30,153 cells placed
   * - quad route 5, sign-off 7 (``quad_route_5.rst``)
     - a7237e9
     - qlg_quad
     - rebuilt from synthesis; detailed route, routed repair, touch-up, final; whole ``signoff run``, SIGNOFF OPEN on slack and electrical once the rows of routing, LVS, DRC and IR were removed
     - -19.3 at SS
     - -48.7
     - met
     - 0
     - 0
     - 10,072 um^2 die
   * - quad route 5, sign-off 8 (``quad_route_5.rst``)
     - b0c0a1d
     - qlg_quad
     - routed repair onward again; whole ``signoff run``, SIGNOFF OPEN (26 pass, slack and electrical open)
     - -2.7 at SS
     - -2.9
     - -5.3 at FF
     - 0
     - 0
     - 10,072 um^2 die
   * - quad fix 3 (``quad_vt_eco_1.rst``)
     - 7235906
     - qlg_quad
     - routing fix from sign-off 8's touch-up: the scan-enable repeater ``wire3154`` moved to its loads, every signal net routed again, 0 violations after 22 passes
     - -12.3
     - -39.6
     - -9.2 at FF
     -
     - 0
     - 10,072 um^2 die
   * - Vt-swap ECO 6, sign-offs 9 and 10 (``quad_vt_eco_1.rst``)
     - 7235906
     - qlg_quad
     - Vt swaps only (setup, slew, hold, five clock tree cells); final and views; whole ``signoff run``: **SIGNOFF PASS** (28 passed) once the slack and electrical rows were removed
     - +5.2 at SS (sign-off)
     - 0
     - +4.3 at FF (sign-off)
     -
     - 0
     - 4,651.4 um^2 cells
   * - top route 6 (``top_route_6.rst``)
     - 94f0632, route of b0c0a1d
     - qlg_top
     - rebuilt from synthesis with the registers clustered by distance; the first detailed route killed for memory in its stubborn-tile pass; the second, with eleven passes, ended with 92 violations (78 on M3 and M2 against the supply)
     - -87.7 at global route
     - -316.7
     - -2.2
     - 0
     - 92
     - 19,661 cells placed
   * - top route 6, routed repair (``top_route_6.rst``)
     - route of b0c0a1d
     - qlg_top
     - routed repair with a whole reroute
     - -10.0
     - -10.0
     - -30.2
     -
     - 84
     -
   * - top grid 3 (``top_grid_3.rst``)
     - the commit of its record
     - qlg_top
     - two cuts in the channel grid's M2 to M7 stacks; power grid to detailed route from top route 6's floorplan
     - -44.9 at global route
     - -85.6
     - -22.1
     - 0
     - 0
     - 19,661 cells placed
   * - top fix 1 (``top_grid_3.rst``)
     - 7235906
     - qlg_top
     - touch-up passed through; routing fix with seven wire-bound drivers moved to their loads, incremental route of 38 nets
     -
     -
     -
     -
     - 375
     -
   * - top fix 2, Vt-swap ECO, top sign-offs 6 and 7 (``top_grid_3.rst``)
     - 494e8e1
     - qlg_top
     - routing fix with a whole signal route; Vt swaps; final and views; whole ``signoff run``: sign-off 6 FAIL only on the pending rows of slack, clocks and levels, whose misses were gone; open rtl, routing, lvs, drc, electrical and ir
     - +21.4 at SS (sign-off)
     - 0
     - +2.8 (sign-off)
     -
     - 3
     - 381,962 um of wire
   * - partition sign-off 11 (``top_clock_eco_1.rst``)
     - 5b061f0
     - qlg_quad
     - final stage again with the bank bars cut back to the macro's M4 blockage; views; whole ``signoff run``: **SIGNOFF PASS** (28 passed)
     - +5.2 at SS (sign-off)
     - 0
     - +4.3 at FF (sign-off)
     -
     - 0
     - 4,651.4 um^2 cells
   * - top clock ECO 1 (``top_clock_eco_1.rst``)
     - 5b061f0
     - qlg_top
     - routed repair with four balancer delay cells removed ahead of the late partition entries (spread 51.1 to 27.7 ps), whole reroute; routing fix with moved drivers and 29 repeaters, whole route, one violation round; stopped by a machine restart in the second round
     - -9.8 after the repair
     -
     - -40.2 after the repair
     -
     - 6 after round 1
     -
   * - clean build 1, partition sign-off 12 (``clean_build_1.rst``)
     - 2d5baea
     - both
     - both levels from an empty build folder on a new machine; partition to its views and whole ``signoff run``: **SIGNOFF PASS** (28 passed); top to its final layout, routing fix ended at 8 violations, Vt-swap delay cells' incremental route at 418; no top sign-off
     - +5.2 at SS (partition sign-off); +24.8 (top final stage)
     - 0
     - +4.3 at FF (partition sign-off); +7.8 (top final stage)
     - 0
     - 0 (partition); 418 (top)
     - 4,651.4 um^2 cells (partition)
   * - clean build 2, partition sign-off 13 (``clean_build_2.rst``)
     - 2d5baea
     - qlg_quad
     - partition from an empty build folder on a new machine; whole ``signoff run``: **SIGNOFF PASS** (28 passed), sign-off 12's figures
     - +5.2 at SS (sign-off)
     - 0
     - +4.3 at FF (sign-off)
     - 0
     - 0
     - 4,651.4 um^2 cells
   * - clean build 2, top sign-off 8, flat timing 8, power run 7, targets 7 (``clean_build_2.rst``)
     - cd08861
     - qlg_top
     - keep-outs at the partitions' edges, clock trunk on M6 and M7, hold delay cells ahead of the routing fix's route; every route 0 violations; whole ``signoff run``: FAIL on 2 nets without wires (routing, lvs, parasitics), rtl and ir, and on the drc and electrical rows that were no longer needed; flat timing insertion 563.4 ps and skew 89.8 ps at SS
     - +5.3 at SS (sign-off)
     - 0
     - +10.8 at FF (sign-off)
     - 0
     - 0, with 2 nets open
     - 383,386 um of wire
   * - top grid 4, top sign-off 9, flat timing 9, power run 8, targets 8 (``top_grid_4.rst``)
     - f102395
     - qlg_top
     - partitions' own M7 pairs every 2.7 um, ``force_on`` NUM_QUADS wide, repeaters inside the incremental route; whole ``signoff run``: FAIL on routing, lvs and drc at the partitions' input edges; drop 1.336%, rtl proved, no open net; flat timing skew 105.2 ps at SS
     - +29.3 at SS (sign-off)
     - 0
     - +10.4 at FF (sign-off)
     - 0
     - 361 router violations, 6 shorts, 52 drc markers
     - 395,698 um of wire
   * - clean build 3, partition sign-off 14 (``clean_build_3.rst``)
     - 2eb7e02
     - both
     - both levels from an empty build folder with the mended reset handshake and one M7 grid every 2.69 um; partition: SIGNOFF PASS; top: routed repair with 0 violations, then its routing fix
     - partition +5.2 at SS (sign-off); top -23.5 after the routed repair
     - 0
     - partition +4.3 at FF (sign-off); top -6.2 after the routed repair
     - 0
     - partition 0; top 2 after detailed routing, 0 after the routed repair
     - partition 209,790 um of wire
   * - top grid 5, top sign-off 10, flat timing 10, power run 9 (``top_grid_5.rst``)
     - 132c283
     - qlg_top
     - the top again on clean build 3's partition with each partition's middle halfway between two M7 pairs; Vt-swap stage routing only its delay cells' nets; whole ``signoff run``: FAIL on 2 pins over the slew limit and on the pending rows of routing, drc and lvs, which nothing failed; flat timing skew 104.2 ps at SS and 113.2 ps at FF over every sink
     - +49.9 at SS (sign-off); flat +6.8
     - 0
     - +10.2 at FF (sign-off); flat +4.3
     - 0
     - 0 in sign-off's routing, drc and lvs
     - 390,240 um of wire
   * - top grid 5, top sign-off 11, flat timing 11, power run 10 (``top_grid_5.rst``)
     - 5623f2e
     - qlg_top
     - the Vt-swap stage again with its slew repair (a BUFx8 on ``test_mode``, an OR4x2 on ``arriving[0]``); whole ``signoff run``: **SIGNOFF PASS** (29 passed); flat timing skew 104.2 ps at SS and 113.2 ps at FF over every sink
     - +49.9 at SS (sign-off); flat +6.8
     - 0
     - +10.2 at FF (sign-off); flat +4.3
     - 0
     - 0
     - 390,236 um of wire
