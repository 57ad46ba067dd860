Castro-QLG integration notes
============================

You place Castro-QLG as one hard block, ``qlg_top``, in the shader core beside the texture and load-store units. It takes operations and attributes on its north edge, sends export and LOD beats from its east edge, serves AHB-Lite on its west edge and takes the core clock at its south-west corner, next to the texture unit. The block is built with ``NUM_QUADS`` = 6 and needs no parameter at integration.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - State
   * - RTL
     - ``rtl/``, with ``models/fakeregfile_128x64.v`` for simulation
     - complete
   * - synthesized netlist
     - ``make synth`` (``build/qlg_top/synth.v``, ``build/qlg_quad/synth.v``)
     - built
   * - placed database
     - ``make place``
     - built
   * - routed netlist, SPEF, GDS, LEF, Liberty per corner
     - the routing and finishing stages
     - not built yet: the partition is routed globally, and its detailed route and the top's clock tree and routing are still to come
   * - SDC
     - ``constraints/qlg_top.sdc``, one file for modes ``func`` and ``shift``, selected by ``SIGNOFF_MODE``
     - complete

Until the routed views exist, any timing, power or IR figure that you take from this block is an estimate from placement.

Outline and pins
----------------

The die is 434.4 x 217.4 um. Pins sit on M4 to M7 and nothing of the block's own signals routes above M7. Operations and attributes enter within 30 um either side of the north edge's center. Export and LOD pins spread along the east edge and the AHB-Lite, fabric clock, fabric reset and test pins along the west edge. ``core_clk`` and ``core_rst_n`` sit at the south-west corner, within 6 um of it.

Power
-----

M8 and M9 carry power over the whole outline, in VDD and VSS strap pairs every 10 um. Bumps belong on a 50 um grid starting 25 um from the south-west corner, alternating VDD and VSS as a checkerboard, each with a landing of about 20 um on its own rail's M9. The block's IR budget assumes exactly that bump map. The partitions' grids end on M6 and the top joins them through M7.

Clocks and timing
-----------------

Drive ``core_clk`` at 800 MHz and ``fab_clk`` at 400 MHz. The two are asynchronous, and every crossing inside is a synchronized handshake, so you must not time them together. The port budgets in *Castro-QLG interface* are input and output delays counted from the mean arrival of the block's clock at its port registers. The core clock's insertion delay inside the block is planned at 600 ps at most, so that the texture and load-store neighbours can balance with it. That figure is not measured yet.

Resets and test
---------------

Both resets are asynchronous and active low, and each needs only one edge of its own clock. The reset table in *Castro-QLG interface* says what each port does while either domain is in reset. Hold ``ahb_hready`` low with ``ahb_hreadyout`` during a fabric reset, as an AHB-Lite interconnect does. For scan, hold ``test_mode`` and ``scan_en`` high and shift both clocks in phase at 10 ns. There are 16 chains between ``scan_in`` and ``scan_out``, and the data inverts at every flop because ASAP7's scan flop has only an inverted output.

Interpolator rule
-----------------

The interpolator must send every attribute beat of one ATTR operation before any beat of a later one. A block that breaks the rule can stop both input ports. This is the one rule at the ports that the block can't protect itself against.
