Castro-QLG specification
========================

Castro-QLG is the fragment lane group of a GPU shader core. It executes the core's pixel shader arithmetic on a warp held as 2x2 quads, helper pixels included, one quad to each partition. Each of the GPU's twelve shader cores contains one group. The group contains ``NUM_QUADS`` quad partitions (``qlg_quad``), six as built, and a top level (``qlg_top``). Each partition has two FP32 FMA pipes, four register banks, an operand collector and a derivative network. The top broadcasts operations and attributes, gathers results onto the export and LOD ports, gates the partitions' clocks and serves a 32-bit AHB-Lite register port. The group is built in ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). The ports, beats and registers are defined in *Castro-QLG interface*.

Execution model
---------------

A quad is a 2x2 pixel block. Pixels 0 and 1 form the top row (row 0), and pixels 2 and 3 the bottom row (row 1). Each partition holds one quad in each of eight slots, and a group of six partitions therefore holds a warp of 24 pixels in each slot. An operation names a slot and carries an 8-bit quad mask. A partition whose mask bit is set executes the operation on its quad in that slot, and the others never see it.

A partition's two FMA pipes process the top row in one cycle and the bottom row in the next. Pipe 0 computes pixels 0 and 2 and pipe 1 pixels 1 and 3. A busy partition therefore retires one operation every two cycles, and six busy partitions perform 12 FMAs per cycle. At full load the operation port carries one operation every two cycles, each with the mask bits of all partitions set. Mask bits at or above ``NUM_QUADS`` are ignored.

Each partition has 256 quad registers, 32 in each slot. Register R is {slot, register}, eight bits. Operations on one partition take effect in program order.

Operation classes
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Effect on each quad in the mask
   * - FMA
     - d = sat(m(a) * m(b) + m(c)) for each pixel
   * - DERIV
     - The FMA result t, then the derivative selected by the deriv field across the quad, written to d
   * - LOD
     - The FMA result t, then coarse ddx and ddy. One LOD beat leaves, and no register is written.
   * - ATTR
     - d takes the partition's next attribute beat, bit for bit
   * - EXPORT
     - Register a leaves on the export port with its target. Helper pixels are zeroed and a quad with no live pixel sends no beat.
   * - MASK
     - The slot's helper mask takes the partition's nibble of the immediate
   * - NOP
     - Nothing

A source field selects either a register of the slot or the operation's immediate. The modifier m applies the absolute value first and then the negation, to the bit pattern. After a core reset the helper mask of each slot is 0 (all pixels live). Helper pixels are written like live pixels and take part in each derivative, but they are never exported.

Arithmetic
----------

Numbers are IEEE 754 binary32. The reference model and the pipes share these rules:

#. Modifiers are applied first. A denormal input is then replaced by a zero of the same sign.
#. The result is the canonical NaN (0x7FC00000) when any input is a NaN, when the product is infinity times zero, and when an infinite product meets an infinite addend of the other sign. No input is signalling and no flags are kept.
#. Otherwise the exact value m(a) * m(b) + m(c) is rounded once, to nearest with ties to even, to a 24-bit significand with an unbounded exponent range.
#. A rounded magnitude below 2^-126 becomes a zero with the sign of the exact value. A rounded magnitude of 2^128 or more becomes an infinity with that sign.
#. An exact zero sum follows IEEE 754 for round to nearest: x + (-x) is +0, the sum of two negative zeros is -0, and a zero product has the exclusive OR of its factors' signs.
#. Saturation, when selected, comes last. A NaN becomes +0, any value with the sign bit set becomes +0, and a value above 1.0 becomes 1.0.

Rule 4 flushes after rounding, not before it. With a = 0x3F7FFFFF, b = 0x00800000 and c = 0 the exact product, 2^-126 - 2^-150, needs no rounding and lies below 2^-126, and the result is therefore +0. Rounding on the denormal grid first would give 0x00800000, which is why a reference built from a library fmaf and a flush disagrees here. The testbench checks this case.

Derivatives are differences of FMA results, x - y, computed as x + (-y) under the same rules. The FMA result t of a DERIV or LOD is saturated when its operation selects saturation, but the difference is never saturated. As a result, (-0) - (+0) is -0 and any other exact zero difference is +0. With t0 to t3 the FMA results of pixels 0 to 3:

.. list-table::
   :header-rows: 1

   * - deriv
     - d0
     - d1
     - d2
     - d3
   * - 0, coarse ddx
     - t1 - t0
     - t1 - t0
     - t1 - t0
     - t1 - t0
   * - 1, coarse ddy
     - t2 - t0
     - t2 - t0
     - t2 - t0
     - t2 - t0
   * - 2, fine ddx
     - t1 - t0
     - t1 - t0
     - t3 - t2
     - t3 - t2
   * - 3, fine ddy
     - t2 - t0
     - t3 - t1
     - t2 - t0
     - t3 - t1

An LOD operation forms ddx = t1 - t0 and ddy = t2 - t0 and sends the exponent and leading fraction bits of the larger magnitude, as given in the ``lod_data`` table of *Castro-QLG interface*, section "Export and LOD beats". A canonical NaN gives the term 0xFF80, and a quad whose pixels are all helpers still sends its beat, with a live mask of 0. An ATTR move writes the beat's bits unchanged, NaNs and denormals included.

Partition pipeline
------------------

Edges are counted from the edge at which the top row's bank read is clocked into the macros. The bottom row follows one edge later in each stage.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - RD
     - read address and enable clocked into the banks
   * - 1
     - OC
     - read data through the bank-to-operand crossbar into the collector
   * - 2 to 7
     - F1 to F6
     - modifiers and input flush, radix-4 Booth recoding and compressor tree, addend alignment, carry-propagate add with leading-zero count, normalization, rounding, flush and saturation
   * - 8
     - WB
     - write-port register: bank, address and data
   * - 9
     - WR
     - bank write of the top row (the bottom row at 10)
   * - 9 to 10
     - D1, D2
     - the two subtractors form the derivatives from the held top row and the bottom row, into the write-port register at 10
   * - 11 or 12
     - WR
     - both rows of a DERIV result are written at 11, and a row whose bank is taken at 11 is written at 12

The FMA result is therefore written 9 cycles after the register-bank read, equal to the specification's limit, and the derivative result 11 or 12 cycles after it, within the limit of 12. Both limits are fixed by the compiler's scheduling model. No stage can therefore be added to absorb a timing problem.

The multiplier and the adders are written as structures (Booth recoding, a compressor tree and parallel-prefix adders), because Yosys maps ``*`` and ``+`` on wide vectors to slow chains. The top row's FMA result is held one cycle so that the subtractors see both rows.

Register banks and operand collector
------------------------------------

Each partition has four ``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits) behind the wrapper ``qlg_bank``. A word holds one row of one register, the left pixel in bits 31:0 and the right pixel in bits 63:32. Row w of register R lives in bank (R[1:0] + w) mod 4 at address {R[7:2], w}. The two rows of a register therefore always lie in different banks.

Three sources with distinct R[1:0] read in one cycle per row. Sources that share R[1:0] cost the collector one extra cycle per row, a repeated source is read once, and an immediate needs no read. The collector holds the words read early and the row enters F1 after its last read, so the latency counts from that read. FMA and ATTR results write their rows at edges 9 and 10, and a steady stream uses one bank write per cycle. The read and write enables of a bank are low whenever the bank has no access, which keeps the SRAMs of an idle quad disabled.

Issue stage
-----------

The issue stage takes the head of the eight-entry operation queue. It interlocks per register row. An operation waits while a row that it reads or writes is still to be written by an operation in flight, and there is no bypass. A row counts as in flight up to its write edge, and a read of it can be clocked at the next edge. The decision for a row's RD edge is made in the cycle before that edge. An operation placed five operations (ten cycles) after the FMA that feeds it therefore issues without a stall, as does one placed seven operations after a DERIV.

Before issue the stage also secures everything that could stall the pipe later: the attribute beat of an ATTR, an entry in the export or LOD buffer, and the write cycles. It keeps a reservation of future write cycles per bank. FMA and ATTR writes have fixed latency. A DERIV reserves edge 11 for both rows, and a later FMA or ATTR that needs one of those banks at that edge takes it, moving the DERIV row to edge 12, which is always free then. A stream of any mix of classes therefore never loses an issue slot to a write collision. Nothing stalls after the bank read.

EXPORT reads both rows of register a, and MASK and NOP take one cycle. The LOD beat and the export beat enter partition buffers whose space was reserved at issue, and leave on credits from the top.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Location
     - Function
   * - operation input and dispatch
     - north channel, each bit under its pin
     - 2-entry skid with a registered ``op_ready``. An operation leaves when every partition in its mask has an op-queue credit (8 per partition).
   * - attribute input and dispatch
     - north channel, each bit under its pin
     - 2-entry skid. A beat leaves for partition ``attr_quad`` when that partition has an attribute credit (4 per partition).
   * - broadcast registers
     - north channel (row N), south channel (row S)
     - one register stage, with a copy of each word for every partition beside its input edge, fed vertically on M7 for row S
   * - export gather
     - center channel
     - one stage per partition column, round robin among upstream and the column's two partitions, flowing east to a 2-entry output skid. Each partition sends on credits into a 2-entry buffer in its column stage. The skid takes ``exp_ready`` straight from its pin.
   * - LOD gather
     - center channel
     - the same, 64 bits wide, with ``lod_ready``
   * - gating controller
     - center channel, beside each column tap
     - one clock gate per partition
   * - AHB-Lite slave and crossings
     - west end of the center channel
     - control, status and counters on ``fab_clk``, with request and acknowledge handshakes to ``core_clk``
   * - reset control
     - west end of the center channel
     - one synchronizer per domain with a test-mode bypass, and the reset handshake between the domains

A partition's clock gate is enabled while any of these holds: its FORCE_ON bit, the core reset and the 16 cycles after it, an operation, beat or credit for it inside the top or in the 4 + HOLDOFF cycles after the last one left the top, and its ``stat_busy``. The fixed window of 4 cycles covers the partition's boundary register, its queue write and the return of ``stat_busy``. A lone operation sent to an idle partition is therefore never frozen in its boundary register. The terms that gather across the die (pending skid entries, ``stat_busy``, FORCE_ON and the reset window) pass through a register beside the gate, which is clocked well before the top's registers that they come from. Operations, beats and credits that stand in the registers at the partition's ports open the gate directly, because the partition takes them at the next edge. The hold-off count also opens it directly. The top's skids, broadcast registers, gather stages and AHB registers load through clock gates on their load enables.

Resets and crossings
--------------------

Each reset pin is synchronized by two flops in its own domain, and ``test_mode`` bypasses the synchronizer. A domain holds its internal reset until the other domain has seen it and returned an acknowledgement through a synchronizer. The request stays up for 20 ns (16 ``core_clk`` or 8 ``fab_clk`` cycles) after the pin was last low, which is longer than the loop's latency of 11.25 ns with one edge lost to metastability at each synchronizer, so the acknowledge that ends the reset is the one for this request, whatever the unreset synchronizers held before. As a result, a reset pulse that meets one edge of its own clock still resets both ends of every handshake. Only the core reset idles the core's data ports. A fabric reset idles the crossings and the AHB port, holding ``ahb_hreadyout`` low until the fabric internal reset has ended. Control values cross from the fabric side in a request and acknowledge handshake, with the data held stable while the request is asserted. Status and counters return the same way. When the core leaves reset, the fabric side sends every control register again. The outcomes at the ports are given in *Castro-QLG interface*, section "Resets".

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Reaches
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - every partition through its gate, the top's core logic
   * - ``fab_clk``
     - 2.5 ns, asynchronous to ``core_clk``
     - 10 ns, in phase with ``core_clk``
     - the AHB slave and its side of the crossings

Setup uncertainty is 35 ps and hold uncertainty 8 ps, with 5% on-chip variation early and late on cells and nets and 10% on the SRAMs, whose Liberty view is typical only. Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1.

Floorplan
---------

The die is a rectangle of about 2:1 with the partitions in two rows of three (row N holds quads 0 to 2 and row S quads 3 to 5, so column c holds quads c and c + 3). Three horizontal channels of 12 um hold the top's logic: north (above row N), center (between the rows) and south (below row S). Gaps of 6 um between the partitions of a row hold no cells. A strip of about 9 um at each end of the die carries the side pins vertically on M5 and M7 to the center channel, which lets the east and west pins spread along the whole edge. Row N is placed R0 with its input edge north. Row S is mirrored (MX), which turns its input edge toward the south channel. The output edges and clock pins of both rows face the center channel.

.. list-table::
   :header-rows: 1

   * - Edge
     - Carries
   * - north
     - operations and attributes, spread along the edge with the handshake pins in the middle
   * - east
     - export and LOD, along the edge
   * - west
     - AHB-Lite, ``fab_clk``, ``fab_rst_n`` and the test ports, along the edge
   * - south-west corner
     - ``core_clk`` and ``core_rst_n``

In the partition's frame, inputs enter on the north edge, and the outputs and the clock pin are on the south edge. The four banks form a 2x2 block in the middle, 2 x 8.36 um plus a collector column wide and 2 x 33.6 = 67.2 um tall, with their pin edges facing the collector column between them. FMA pipe 0 lies west of the bank block and pipe 1 east of it, each fed by its half of the collector's words over the banks on M5 and M6. The operation queue and issue stage are placed at the north edge, and the derivative network, writeback select and the export and LOD buffers at the south edge, where the results of both pipes meet. The pipes flank the bank block because a bank block stacked above both pipes would leave about 17 um of height for all the logic.

The partition's size follows from its synthesized area at 54% utilization of cells and macros. The four macros take 4 x 8.36 x 33.6 = 1,124 um^2, and the synthesized cells after the scan swap take about 4,080 um^2. The partition therefore needs about (4,080 + 1,124) / 0.54 = 9,640 um^2 of core. For a die of 2:1 with two rows of three, a partition of width W and height H must satisfy (3W + 2 x 6 + 2 x 9) = 2 (2H + 3 x 12), which gives W = (4H + 42) / 3. The result is a core of 120.96 x 79.65 um inside a 1.08 um margin, and a partition of 123.12 x 81.81 um, with its width on a 0.432 um grid so that the pins of each copy land on the top's M5 tracks. The die is then 3 x 123.12 + 2 x 6 + 2 x 9 = 399.36 um wide and 2 x 81.81 + 3 x 12 = 199.62 um tall, 2.0:1.

The bank block leaves 79.65 - 67.2 - 2 x 1.08 = 10.3 um of height for the north and south strips together, less than their units need. The queues and the derivative network therefore also take a slice at the north and south ends of each flank, sized so that each part fills its region to the placement density of 62%. That leaves the pipes about 41 um of width and 40 um of height on each side of the bank block. Partitions route up to M6 and the top up to M7. M8 and M9 carry power only.

Clock plan
----------

``core_clk`` enters at the south-west corner and runs north to the center channel and then east to its middle, 294 um in all, with four BUFx16f buffers 130 um apart. There it branches to one tap for each of the three partition columns, at most 130 um away. The trunk and branches keep twice the normal spacing from signal wires and route on M6 and M7, whose resistance is about 12 ohm/um against 20 ohm/um on M4 and M5. Each tap drives the gates of its column's two partitions, and each gate is placed beside the clock pin of its partition. These gates are ICGx3 SLVT cells because the ICGx1 of the RTL took 140 ps at SS to drive a partition's clock pin and the lockup latches of its chains. The top's registers and gates hang on a branch beside the nearest column, fed from the middle of the trunk as the taps are. A gate whose registers lie beside several columns is copied for each of them, so that no gated branch runs along a channel.

Inside a partition, 448 of the 464 sink nets lie behind one of its 61 fine clock gates. The gate delay therefore adds to the insertion of nearly the whole partition. Those gates are swapped from the RTL's ICGx1 RVT (about 90 ps at SS) to ICGx3 SLVT (about 30 ps) before the tree is built. A tree builder leaves gated and ungated branches at their own depths, 143 to 250 ps in a partition. Both levels are therefore balanced after the tree is built. Every sink net, including a partition's clock pin, is padded with delay cells (HB4xp67 for about 60 ps and BUFx2 for about 20 ps) up to the latest one. The tree's cells are then fixed in place so that hold repair cannot move them. The arrivals are read on a global route of the whole design, because placement estimates put the padded branches 100 ps apart once routed. After the top's detailed route, the routed repair reads the partitions' clock pins on the extracted wires and swaps the delay cells ahead of a late partition to faster clock buffers (BUFx4, BUFx8 or BUFx12 SLVT). A swap is kept where it lowers the partitions' lateness beyond 5 ps and leaves no partition more than 5 ps ahead of the earliest.

The insertion delay is budgeted as 320 ps from the pin to a partition's clock pin, 230 ps from there to the registers and SRAM clock pins, and 50 ps of reserve, against the specification's 600 ps. At SS the trunk reaches its middle in 132 ps and the taps in 170 ps. A partition's gate and its two buffers add about 100 ps, and the top's dispatch and broadcast branches in the north channel are the latest of the top's sinks. Skew is held within 100 ps across every ``core_clk`` sink of both levels, SRAM clock pins included. Fine clock gates inside each partition gate each pipeline stage on its valid, so that at least 92% of all flops are behind a gate. ``fab_clk`` reaches only the AHB slave and its side of the crossings.

Power grid and IR drop
----------------------

A partition's grid has M1 rails and straps up to M6, and its supply pins are its M6 straps. The top adds M7 straps over the whole core, with a VDD and VSS pair every 2.69 um, and an M8 and M9 mesh of 2.0 um straps with a pair every 5 um, fed by bumps. Bumps are placed on a 50 um grid starting 25 um from the die's south-west corner, alternating VDD and VSS as a checkerboard. Each bump lands about 20 um on the M9 of its rail. Static IR drop is checked with each bump feeding the M9 straps of its rail along its whole landing. Sign-off draws the power of each partition at the middle of its M6 straps. The M7 pitch therefore sets how far that current runs on M6.

With M7 pairs every 5.4 um everywhere, top sign-off 8 read 14.2 mV (2.03%) on VSS at the middle of partition 1, while the channel cells around that partition read 3 to 7 mV. Most of the drop therefore lies between the partition's M6 straps and the top's M7, and not in the M8 and M9 mesh. The M7 pairs therefore stand every 2.69 um, which doubles the crossings with the partition's M6 straps. The straps are 0.288 um wide and 0.224 um apart, so they take 30% of M7, against 28% for pairs of 0.544 um straps every 5.4 um. Pairs of that width every 2.7 um took 57%, and the global router then moved the feeds across the partitions off M7, which cost about 150 ps of setup at global route. The pitch divides the column pitch of 129.12 um (48 pitches), so every partition meets the same straps, and the straps run unbroken across the partitions' edges. Straps that end near a partition's input edge stand across the wires to its input pins, and the router can't reach those pins cleanly. Each partition's middle lies halfway between two pairs: its side edges, 61.56 um from its middle, then lie 1.035 and 1.655 um from the nearest pair's centre, and every strap clears them by 0.635 um. With a pair centred on the middle, a strap stood astride each side edge, and the router shorted M6 wires to the partitions there. With only the six partitions' power (42.7 mW each) on the top's grid, fed at the bumps, the drop at the middle of partition 1 on VSS reads 14.2 mV with pairs every 5.4 um and 9.2 mV with a pair every 2.69 um centred on each middle, and 11.3 mV with the middles halfway between two pairs; the worst on VDD (partition 4) reads 13.0, 9.2 and 11.5 mV (``scripts/grid_drop.tcl`` on the power grid stage). Sign-off draws each partition's power at the middle of its M6 straps, which then carry it 1.345 um to the nearest pairs, so the position of the pairs against the middles moves that figure. The first figure equals sign-off's, because the channel cells draw little of the total. The expected drop at sign-off is therefore about 11.6 mV (1.7%), within the top's 2.0%.

The specification allows 3% of the supply at 1.25 times full-load power, which is 2.4% at measured full load. The partition's grid gets 0.4% and the top grid 2.0%, because the drops of the two levels add. For IR analysis each SRAM is counted at 3.0 mW when active and 0.1 mW when disabled.

Each bank has separate M5 straps, three VDD and VSS pairs 0.216 um wide at a pitch of 2.7 um, with the middle pair over the center of its M4 supply bars. The core's M5 straps, also 0.216 um wide and every 5.4 um, stop at the bank's 1.08 um halo. At a partition's full load of 46 mW each bank draws 8.7 mW (12.4 mA) through its 44 VDD bars. With the earlier two 0.12 um straps per rail over each bank, the drop there was 4.9 mV (0.70%). Of this, the bars took about 2.1 mV, the M5 straps 1.5 mV, the two-cut vias onto the bars 0.9 mV and the vias from M6 to M5 0.7 mV. The rails and the stacks below M5 add nothing at a bank. A third strap over the middle of the bars halves the longest run of bar and leaves about a quarter of the bar drop (0.6 mV). The wider straps have 0.56 times the resistance, and three share the current where two did. The straps therefore take 1.5 x 0.56 x 2/3 = 0.6 mV. The bar vias keep two cuts on 1.5 times as many crossings (0.6 mV), and the vias from M6 have four cuts on 1.5 times as many crossings (0.2 mV). In series that is 2.0 mV (0.28%) at a bank, within the partition's 0.4% (2.8 mV). The grid takes 8.7% of M5 over the whole core and 15.3% over the banks, and leaves M6 unchanged.

Scan
----

Scan is full, with the SDFH scan flops of ASAP7. Because these flops have no asynchronous reset, every register resets synchronously behind the reset synchronizers. Each partition has 8 chains. The top has 16 chains, and each runs through three partition chains (48 in all) and a share of the top's ``core_clk`` registers, with a lockup latch at every crossing between a partition and the top. The ``fab_clk`` registers are appended to chain 15 behind a lockup latch. No chain ends on a synchronizer's first stage.

Size and quad count
-------------------

The specification plans 26,000 cells for a partition and 13,000 for the top. ``NUM_QUADS`` sets the size, with 8 planned and 6 to 8 accepted. Once the arithmetic units are flattened so that the constant rows of their compressor trees fold, the complete function synthesizes to 29,415 cells for a partition (4,259 flops, the two FMA pipes at 12,246 and the two subtractors at 5,134) and to 14,140 for the top with six partitions. The planned partition size is therefore corrected to about 29,400 synthesized cells, and the group is built with ``NUM_QUADS`` = 6.

.. list-table::
   :header-rows: 1

   * - ``NUM_QUADS``
     - Synthesized cells
     - Cells after the clock trees
     - SRAMs
   * - 6
     - 6 x 29,415 + 14,140 = 190,630
     - 6 x 32,958 + 21,508 = 219,256
     - 24
   * - 7
     - about 7 x 29,415 + 15,000 = 220,900
     - about 7 x 32,958 + 23,000 = 253,700
     - 28
   * - 8
     - about 8 x 29,415 + 16,000 = 251,300
     - about 8 x 32,958 + 24,500 = 288,200
     - 32

The counts for six partitions come from the committed flow (``make synth`` and the layout targets in *Castro-QLG*, section "Running it"). The counts for seven and eight scale the partition's count and add about 1,000 (synthesized) or 1,500 (after the trees) cells of the top per partition. These two sizes were not built. Cells are counted without taps and fill. The clock trees, the hold repair and the port buffers add 12% to a partition and 52% to the top. As built, six partitions therefore come nearest the planned 221,000 cells, 0.8% under it. Nothing was added to reach a size and no function was cut. The group therefore has 24 SRAMs against the planned 32.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - throughput
     - 2 FMAs per quad per cycle, 12 for 6 quads
   * - read to FMA result written
     - 9 cycles
   * - read to derivative result written
     - 12 cycles
   * - partition utilization
     - 54%
   * - channel width
     - at most 12 um
   * - core clock insertion delay and skew
     - at most 600 ps and 100 ps
   * - SLVT cells
     - at most 28%
   * - flops behind clock gates
     - at least 92% of all flops of both levels
   * - idle and two-quad power
     - at most 15% and 40% of full-load standard-cell power
   * - static IR drop
     - 0.4% in the partition and 2.0% in the top grid at full load
   * - cells
     - partition about 26,000, top about 13,000, 221,000 placed in all with 32 SRAMs (corrected in section "Size and quad count" to about 29,400 synthesized cells for a partition, with six partitions)

Full load is the sustained all-quad workload of the testbench, with every bank reading and writing. Power is measured from the testbench's idle, two-quad and full-load activity on the routed netlist.

Verification
------------

The reference model (``model/qlg_model_pkg.sv``) is sequential. It applies each operation to every quad in its mask in program order, with the arithmetic above computed exactly on wide integers. The top-level testbench checks every export and LOD beat against it. Its runs are listed in the table of *Castro-QLG design review* beside the findings that they cover. The partition has a separate short testbench for gate-level and mutant runs.
