Castro-QLG integration notes
============================

You place Castro-QLG as one hard block, ``qlg_top``, in the shader core beside the texture and load-store units. Inside it, six quad partitions (``qlg_quad``) are placed in two rows of three. Row N holds quads 0 to 2 upright and row S holds quads 3 to 5 mirrored, and three 12 um channels between and around the rows hold the top's dispatch, broadcast and gather logic. Operations and attributes enter on the north edge, export and LOD beats leave on the east edge, and the AHB-Lite register port and the test ports sit on the west edge. The core clock and reset enter at the south-west corner, next to the texture unit. The block is built with ``NUM_QUADS`` = 6 for 800 MHz at SS (0.63 V, 100 C) and needs no parameter at integration.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/qlg_top/`` and ``build/handoff/qlg_quad/`` (``HANDOFF_DIR`` sets another location), and each file is named after its level. Nothing under ``build/`` is committed. The target reruns whatever stage of the flow is out of date, lists every view with its size, and fails if any of the 24 views is missing or empty. You place the top. The partition's views are needed where you look inside it, in flat timing, LVS and gate-level simulation.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
   * - layout
     - ``<level>.gds``
     - streamed with the ASAP7 cells. The top's layout contains the partition layouts. The register file's cell is empty because the PDK has no layout for it. Replace it with the layout of the register file.
   * - abstract
     - ``<level>.lef``
     - outline, pins and blockages for placement and routing. Every layer that the block uses is blocked over the whole outline.
   * - timing
     - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one timing model per corner, each written by a separate run of the timing tool. Every arc includes the clock tree's insertion, which the view also gives as its minimum and maximum clock tree path. Do not add it again as clock latency.
   * - netlist
     - ``<level>.v``
     - routed netlist for timing and gate-level simulation (with ``models/fakeregfile_128x64.v`` for the SRAMs). Fill and tap cells are left out.
   * - netlist with supplies
     - ``<level>_pg.v``
     - the same with VDD and VSS connections, for LVS and power analysis. The top's supplies become ports here.
   * - parasitics
     - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extraction from the final stage. The PDK's extraction rules hold a single RC corner, so the three files are identical. The top's SPEF stops at the partitions' pins, and each partition instance takes the partition's SPEF.
   * - constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the level's constraints for each mode, written out with the clock tree as built

Outline and pins
----------------

The die is 399.36 x 199.62 um, and each partition inside it is 123.12 x 81.81 um. Pins sit on M4 to M7 (M5 and M7 on the north and south edges, M4 and M6 on the east and west edges), and none of the block's signals routes above M7. M8 and M9 carry the power mesh over the whole outline and leave no room for chip-level routes across the block.

The operation and attribute pins spread along the whole north edge, from 18 um off the west end (the 9 um side strip and 9 um of corner clearance) to 18 um off the east end. There are 231 of them at a pitch of 1.58 um, each on the nearest M5 track. The bits of ``op_data`` and ``attr_data`` alternate, with the handshake pins in the middle, and each bit lies above its dispatch register in the north channel.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - x (um)
     - Pins
   * - 18.0 to 193.4
     - ``op_data[0]``, ``attr_data[0]``, ``op_data[1]``, ``attr_data[1]``, and so on to ``op_data[55]``, ``attr_data[55]``
   * - 194.9 to 204.4
     - ``op_valid``, ``op_ready``, ``attr_valid``, ``attr_ready``, ``attr_quad[0]``, ``attr_quad[1]``, ``attr_quad[2]``
   * - 206.0 to 330.8
     - ``op_data[56]``, ``attr_data[56]``, and so on to ``op_data[95]``, ``attr_data[95]``
   * - 332.4 to 381.4
     - ``attr_data[96]`` to ``attr_data[127]``

Export and LOD pins spread along the east edge, and the AHB-Lite, ``fab_clk``, ``fab_rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` pins along the west edge. A 9 um strip at each end of the die carries them to the center channel. ``core_clk`` is placed on the south edge 4.5 um from the south-west corner, with ``core_rst_n`` 1.2 um east of it.

Port budgets
------------

Each budget is an input or output delay, which is the share of the period that the block leaves to the outside. It is counted from the mean arrival of the block's clock at its port registers. An input may reach its pin up to its budget after that edge, and an output is valid at its pin by the period less its budget. All minimum delays are 0. The constraints assume a BUFx2 driver on each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Registers at the port
   * - ``op_valid``, ``op_data`` in, ``op_ready`` out
     - core
     - 500 ps
     - ``u_op_dispatch.entry_data``, ``entry_valid``, ``write_pointer`` and ``op_ready``
   * - ``attr_valid``, ``attr_quad``, ``attr_data`` in, ``attr_ready`` out
     - core
     - 550 ps
     - ``u_attr_dispatch.entry_data``, ``entry_quad``, ``entry_valid``, ``write_pointer`` and ``attr_ready``
   * - ``exp_valid``, ``exp_quad``, ``exp_slot``, ``exp_target``, ``exp_mask``, ``exp_data`` out, ``exp_ready`` in
     - core
     - 600 ps
     - ``u_export_gather.u_output_skid.out_valid`` and ``out_data``. ``exp_ready`` reaches the skid's ``out_valid``, ``spare_valid``, ``in_ready`` and the load enables of ``out_data`` and ``spare_data``.
   * - ``lod_valid``, ``lod_data`` out, ``lod_ready`` in
     - core
     - 625 ps
     - ``u_lod_gather.u_output_skid``, the same registers. ``lod_data[63:30]`` is tied to 0.
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready`` in
     - fabric
     - 1,000 ps
     - ``u_ahb_slave.state``, ``access_command``, ``access_data``, ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` out
     - fabric
     - 1,000 ps
     - ``u_ahb_slave.ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp``
   * - ``core_rst_n``, ``fab_rst_n`` in
     - own domain
     - at most 1,250 ps, no hold check
     - ``u_reset_control.u_core_pin_sync.first`` and ``u_reset_control.u_fab_pin_sync.first``
   * - ``scan_en``, ``test_mode`` in
     -
     - 0 ps
     - every scan flop and clock gate, and for ``test_mode`` the reset bypass
   * - ``scan_in``, ``scan_out[14:0]``
     - core
     - half the period
     - the first register of the chain's stripe of the top, and the last register of its last partition chain
   * - ``scan_out[15]``
     - fabric
     - half the period
     - the last ``fab_clk`` register of chain 15

In mode ``shift`` the functional ports keep these budgets in ps, and the scan data pins get 5 ns of the 10 ns period. Inside the block, each partition pin leaves 60% of the period (750 ps) to the top, because the top's side of every boundary path crosses a channel.

Clocks
------

Drive ``core_clk`` at 800 MHz and ``fab_clk`` at 400 MHz. The constraints assume a BUFx8 driving each clock pin. The two clocks are asynchronous, and every crossing inside the block is a handshake through two-flop synchronizers. The handed-off constraints bound each crossing to one core period and check no hold across it, and the two clocks must not otherwise be timed together. The constraints carry 35 ps of setup and 8 ps of hold uncertainty.

``core_clk`` runs north on M7 from its pin to the center channel and then east to one tap for each partition column. Each tap drives the clock gates of its column's two partitions, which are placed beside the partitions' clock pins. The top's registers hang on branches that are balanced to the partitions' insertion. The specification budgets 320 ps from the pin to a partition's clock pin, 230 ps from there to the registers and SRAM clock pins, and 50 ps of reserve, against a limit of 600 ps, with at most 100 ps of skew across every ``core_clk`` sink of both levels, SRAM clock pins included (*Castro-QLG specification*, section "Clock plan"). ``fab_clk`` reaches only the AHB slave and its side of the crossings.

Because the port budgets count from the mean arrival at the port registers, you must balance the clock of any neighbor that launches into the block or captures from it to that arrival. Sign-off requires the clock of every port register to arrive within 5% of the period from that mean, which is 62.5 ps for ``core_clk``.

The latencies below come from the partition's clock tree views (clean build 3) and the top's clock tree stage of the current layout (top grid 5), which read the trees on a global route, and from flat timing of the final layouts of both levels (flat timing 11, on partition sign-off 14 and top sign-off 11). Flat timing reads insertion within its 600 ps, but skew over every sink of 104.2 ps at SS and 113.2 ps at FF, which misses the 100 ps limit, because the partition's 48 SRAM clock pins are the latest sinks (the registers alone spread over 90.7 and 87.1 ps).

.. list-table::
   :header-rows: 1

   * - Point
     - SS (ps)
     - FF (ps)
     - Source
   * - ``core_clk`` at the six partitions' clock pins
     - 289.6 to 296.2
     - 167.0 to 182.1
     - top clock tree stage
   * - partition clock pin to its registers and SRAM clock pins
     - 205.1 to 256.3
     - 132.5 to 169.8
     - partition clock tree views
   * - ``core_clk`` at the top's registers
     - 500.5 to 529.0
     - 286.3 to 314.5
     - top clock tree stage
   * - ``core_clk`` at every sink of both levels, SRAM clock pins included
     - 463.9 to 568.1 (skew 104.2)
     - 298.0 to 411.2 (skew 113.2)
     - flat timing 11
   * - ``core_clk`` at the registers of both levels
     - 463.9 to 554.6 (skew 90.7)
     - 298.0 to 385.1 (skew 87.1)
     - flat timing 11

The mean arrivals of ``core_clk`` and ``fab_clk`` at the port registers, which a neighbor balances to, are reported by the top's sign-off. Top sign-off 11 reads them at 488.5 ps and 115.0 ps at SS, with every port register within 15.0 ps and 6.4 ps of its mean, against the 62.5 ps and 125 ps that it allows.

Power
-----

The top has no supply pins. Its M9 and M8 straps, 2.0 um wide in VDD and VSS pairs every 5 um, cover the whole outline, with M9 running north to south. Below them, M7 straps 0.288 um wide in VDD and VSS pairs every 2.69 um run unbroken over the whole core and join the partitions' grids, which end on M6. Each partition's middle lies halfway between two pairs, and every strap clears the partitions' side edges by 0.635 um. Place the bumps on a 50 um grid starting 25 um from the die's south-west corner, alternating VDD and VSS as a checkerboard, each with a landing of about 20 um on the M9 straps of its rail (four straps). That gives 32 bumps, mapped below by y (rows) and x (columns) in um from that corner.

=========  ===  ===  ===  ===  ===  ===  ===  ===
y \\ x     25   75   125  175  225  275  325  375
=========  ===  ===  ===  ===  ===  ===  ===  ===
175        VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD
125        VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS
75         VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD
25         VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS
=========  ===  ===  ===  ===  ===  ===  ===  ===

The specification allows a static drop of 3% of the supply for both levels together at 1.25 times full-load power, which is 2.4% at full load. The partition's grid has 0.4% of it and the top's grid 2.0%, because the drops of the two levels add (*Castro-QLG specification*, section "Power grid and IR drop"). The analysis feeds each bump along its whole landing and counts each SRAM at 3.0 mW when enabled and 0.1 mW when not. If you use another bump map, analyze it again, because the IR figures hold for this one only.

The power and drop figures below come from partition sign-off 14 and top sign-off 11, and from the project's own analysis at SS of the same final layouts (power run 10, the same figures as power run 9 on top sign-off 10's layout, ``runs/reports/power_scenarios.txt``, maps in ``runs/images/ir_*.png``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Source
   * - partition power over the bench's full-load window, TT
     - 42.7 mW
     -
     - partition sign-off 14
   * - partition static drop, TT
     - 0.368% on VDD and 0.327% on VSS
     - 0.4%
     - partition sign-off 14
   * - top static drop, TT
     - 1.644% on VDD (partition 4) and 1.629% on VSS (partition 1)
     - 2.0%
     - top sign-off 11
   * - standard-cell power of the whole block at full load, SS (SRAMs counted apart: 72.0 mW)
     - 171.5 mW
     -
     - power run 10
   * - idle and two-quad power against full load, SS
     - 5.31% and 36.98%
     - 15% and 40%
     - power run 10
   * - project's own drop at 1.25 times full load, SS, on VDD and VSS
     - partition 2.053% and 2.069%, top 2.333% and 2.328%
     -
     - power run 10
   * - both levels at 1.25 times full load, SS
     - 4.386% on VDD, 4.397% on VSS
     - 3%
     - power run 10

Sign-off reads the partition at TT with ideal supplies on its pins, while the project's own analysis reads it at SS power, with the activity of the RTL's registers propagated through the gates, and feeds it through the top's grid from the bumps, so the two partition figures differ. The project's analysis gives the multipliers' XOR trees far more transitions than a cycle allows (see the pending list), and its figures stand until the nets inside the arithmetic are annotated from a gate-level simulation.

Reset sequence
--------------

Each domain has a reset pin, ``core_rst_n`` for ``core_clk`` and ``fab_rst_n`` for ``fab_clk``. Both are asynchronous and active low. A pin passes through two flops of its own domain, and the domain then holds its internal reset until the other domain has seen it and returned an acknowledgement through a synchronizer. A reset of either domain therefore resets both ends of every crossing, and both clocks must run for either reset to end.

At power-up, start both clocks, pull both pins low for at least one rising edge of each pin's clock, and release them in any order. ``op_ready`` and ``attr_ready`` rise when the core's internal reset has ended, and the block then accepts operations and attributes. The clock of every partition runs through the core reset and the 16 cycles after it. The register contents are unknown until written, and every helper mask is 0. Hold ``ahb_hready`` low while ``ahb_hreadyout`` is low, as an AHB-Lite interconnect does, so that the first address phase waits for the fabric reset to end.

Either domain can be reset alone at any time. Its ports go idle at most five of its clock edges after its pin falls.

* A core reset drops the operations, beats and results in flight. While it lasts, FORCE_ON and HOLDOFF writes and STATUS and RETIRED reads end with ERROR. Afterwards the fabric side sends FORCE_ON and HOLDOFF to the core again before it serves a new core-side access. Reset the operation source and the interpolator with the core, and send no beat for an ATTR operation that was accepted before the reset.
* A fabric reset leaves the core's traffic running. ``ahb_hreadyout`` stays low until it ends, and the core keeps its FORCE_ON and HOLDOFF values while the fabric copies read 0. Write both registers again if software reads them back.

The outcome at every port is in the reset table of *Castro-QLG interface*, section "Resets".

Interpolator rule
-----------------

The interpolator must send every attribute beat of one ATTR operation before any beat of a later one. Beats of one operation may come in any quad order, and before or after the operation itself. If the rule is broken, a partition's four-entry attribute FIFO can fill while other partitions wait behind it for operation credits, and both input ports stop. This is the only rule at the ports that the block cannot protect itself against (*Castro-QLG interface*, section "Attribute beats").

Scan and test
-------------

For scan shift, hold ``test_mode`` and ``scan_en`` high and run both clocks in phase at 10 ns (mode ``shift``). ``test_mode`` bypasses the reset synchronizers and the reset handshake, which makes each reset pin act directly on its own domain. It also opens every clock gate. The reset sequence above holds only with ``test_mode`` low.

The top has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Each chain first takes a stripe of the top's ``core_clk`` registers, cut west to east, and then runs through three partition chains, one in each column. The partitions are taken in order from the end of the die nearer the stripe's last register, and the netlist gives the order of each chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition chains
   * - even k, 0 to 14
     - chain k/2 of quads 0, 1 and 2 (row N)
   * - odd k, 1 to 13
     - chain (k - 1)/2 of quads 3, 4 and 5 (row S)
   * - 15
     - chain 7 of quads 3, 4 and 5, then every ``fab_clk`` register

That covers all 48 partition chains, 8 in each partition. A lockup latch (DLLx1, ``scan_lockup_*``) on the launching clock is placed ahead of the input of every partition chain and ahead of the ``fab_clk`` registers of chain 15, 49 latches in all. The last partition chain drives ``scan_out[k]`` directly. No chain ends on a synchronizer's first stage, because each synchronizer's stages stay together.

Every flop inverts the shifted data, because ASAP7's scan flop (SDFH) has only an inverted output. The latches do not invert. The data that leaves a chain is its input inverted once for each flop in the chain. Generate patterns and simulate shift on the hand-off netlist, because the chains are stitched after placement and the RTL ties ``scan_out`` low.

These chains were stitched by the placement stages of the current layouts, and ``make check-scan-final`` shifts each of them on the final databases. Each partition chain holds 532 or 533 flops, and the top stripes of chains 0 to 14 hold 348 or 349.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops in each
   * - 0, 2, 8, 13
     - 1,944
   * - 1, 3, 6, 7, 9, 12
     - 1,945
   * - 5, 10
     - 1,947
   * - 4, 11, 14
     - 1,948
   * - 15
     - 2,037, ending with the ``fab_clk`` registers

Open items
----------

These items stand open at hand-off, each with the figure that sign-off or the project's own checks measured. Until an item is closed, treat any figure that it names as an estimate and the views that it touches as preliminary.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - partition timing margins
     - signed off (SIGNOFF PASS) with setup +5.2 ps at SS and hold +4.3 ps at FF, from a clean build; both margins were reached by Vt swaps of five clock tree cells on subtractor 1's capture side and of the writeback's hold paths, since the partition tree spreads by 30.7 ps against the subtractor path and 65.6 ps against the writeback's hold at FF. The partition's views carry this tree; a change of its tree reopens both
     - partition sign-off 14 (clean build 3)
   * - ``core_clk`` skew over every sink
     - 104.2 ps at SS and 113.2 ps at FF against 100 ps; the partition's SRAM clock pins are the latest sinks
     - flat timing 11
   * - SRAMs
     - 24 with six partitions, against 32 planned
     -
   * - drop at 1.25 times full load
     - 4.386% on VDD and 4.397% on VSS against 3% in the project's own analysis
     - power run 10

Both levels are signed off (SIGNOFF PASS): the partition in partition sign-off 14 and the top in top sign-off 11, with setup +49.9 ps at SS, hold +10.2 ps at FF and the drop at 1.644% on VDD and 1.629% on VSS. Flat timing 11 of both levels meets setup and hold across the levels (+6.8 ps at SS, +4.3 ps at FF). Every open row stands above and in the project's pending list with its figure.
