Top grid 3: two cuts in the channel grid's via stacks
=====================================================

Every detailed route of the top so far ended with its last violations on M3 against VDD and VSS in the channels. In top route 6 (``top_route_6.rst``) 83 of the routed repair's 84 markers lie under an M7 strap or within 0.3 um of its edge. The channel grid joins each M2 rail to each M7 strap it crosses with a via stack, and the stacks had seven cuts across the strap's 0.544 um, so their pads on M3, M4 and M5 were 0.50 to 0.51 um wide, one every 0.54 um along each strap. A single cut from M5 to M6 limits each stack's current in any case.

The power grid stage now gives the M2 to M7 connection at most two cuts a stack (``-max_columns 2``). Read from the two power grid databases:

.. list-table::
   :header-rows: 1

   * - Via (4,980 of each on VSS)
     - Seven cuts
     - Two cuts
   * - M2 to M3
     - 0.496 x 0.028 um
     - 0.106 x 0.028 um
   * - M3 to M4
     - 0.508 x 0.034 um
     - 0.118 x 0.034 um
   * - M4 to M5
     - 0.514 x 0.046 um
     - 0.124 x 0.046 um
   * - M5 to M6
     - 0.046 x 0.054 um (one cut)
     - unchanged
   * - M6 to M7
     - 0.544 x 0.054 um
     - 0.544 x 0.054 um, two cuts

The top was built from the same floorplan (top route 6's synthesis and the partition views of quad route 5) through detailed routing in a scratch folder, with the repository's files and this change alone, on four threads and seven routing threads. The flow's databases of the repository were then replaced by these, since the change makes exactly them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top route 6
     - Top grid 3
   * - clock tree, registers of both levels at SS
     - 525.0 to 610.2 ps (skew 85.2 ps)
     - 538.9 to 611.2 ps (skew 72.3 ps)
   * - clock tree, registers of both levels at FF
     - 312.3 to 393.8 ps (skew 81.5 ps)
     - 318.0 to 393.2 ps (skew 75.2 ps)
   * - global route
     - no overflow, WNS -87.7 ps, hold -2.2 ps
     - no overflow, WNS -44.9 ps, hold -22.1 ps
   * - detailed route, violations by pass
     - 20,854, 5,692, 4,541, 887, 297, 188, 126, 98, 87, 86, 82, 92
     - 14,280, 2,698, 1,813, 160, 21, 6, 6, 0
   * - detailed route
     - 92 violations after 11 passes, 64 minutes
     - 0 violations after 8 passes, 51 minutes

The top routes clean for the first time. The placement is the same (19,661 cells, WNS +77.5 ps), and the tree and the timing at global route moved by a few tens of picoseconds with the wires. Not yet measured: the effect on the top's drop, which the fewer cuts can raise where a rail carries current to its strap (top sign-off 5 read 2.03% on VSS against 2.0%), and everything after detailed routing. The top's routed repair, touch-up, fix, final layout and sign-off of this layout are the next runs.

The touch-up of top route 6's routed repair, an incremental route of 3,117 nets, went from 21,009 violations after its first pass to 31,385 after its second and was stopped.

The routed repair of this layout (``make top-eco``, seven routing threads) read the extracted route at -38.1 ps setup and -38.4 ps hold, and its whole reroute ended with 1 violation, at WNS -7.7 ps and hold +2.1 ps::

    eco: 1 violations
    eco: WNS -7.7 ps, TNS -7.7 ps, hold WNS 2.1 ps
