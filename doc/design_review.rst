Castro-QLG design review
========================

Each row of the table below is a fault shown by a failing case, with its fix and the test or run that covers it. The testbench runs are those of ``tb/qlg_top_tb.sv`` (``+test=NAME``).

The specification (*Castro-QLG specification*) was reviewed twice against the requirements, once before design work and once more from the requirements and the specification alone. A third review took the requirements, the specification and the change that gives each partition a copy of the broadcast words, spreads the operation and attribute pins along the north edge, and rebuilds the top's clock tree by column. A fourth review took the requirements, the specification and the change that keeps the AHB slave, the crossings and the reset control to the center channel's west end. A fifth review took the requirements, the specification and the routed repair's clock ECO, which removes balancer delay cells ahead of the late partition clock pins (top clock ECO 1), with that run's measured entries. A sixth review took the requirements, the specification and the change that swaps the balancer's delay cells in place instead of removing them, puts routing keep-outs along the partitions' north and south edges, and moves the top's hold delay cells ahead of the routing fix's route, and then the change that routes the top's clock trunk on M6 and M7. A seventh review took the requirements, the specification and the change that gives the top's grid M7 pairs of its own every 2.7 um over the partitions, as first drawn (0.544 um straps 0.448 um apart), with the global route of that grid. Rows DR-1 to DR-11 come from the first review, R2-1 to R2-4 from the second, R3-1 to R3-7 from the third, R4-1 to R4-3 from the fourth, R5-1 to R5-6 from the fifth, R6-1 to R6-7 from the sixth and R7-1 to R7-3 from the seventh. R5-1 is answered by the in-place swap, which is timed on the wires that it keeps. The other rows of the fifth review stay open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An idle partition with its gate closed and a hold-off of 0 gets a lone EXPORT. The gate passes two edges, the boundary register takes the operation, but ``stat_busy`` is still 0. The next edge is therefore gated and the operation never reaches the queue. The core hangs.
     - high
     - The gate stays open for 4 cycles after the last operation, beat or credit for the partition leaves the top, and the programmed hold-off adds to that.
     - run ``gating``: hold-off 0, lone operations to idle quads, each must complete
   * - DR-2
     - Thirteen ATTR operations with mask 0xFF, and the interpolator sends all of quad 0's beats first. Quad 0's FIFO fills, the skid blocks behind it, the other quads wait for beats and return no credits, and both ports stop.
     - high
     - The interface requires every beat of one ATTR operation, quads in any order, before any beat of a later one. The testbench asserts the rule on its own stimulus.
     - run ``attr_order``: many ATTR operations, quads shuffled within each, all ports busy
   * - DR-3
     - With every boundary registered, a partition sees its gather stage's ready a cycle late, and a beat is then taken twice or dropped. The output skid has the same fault against ``exp_ready`` and ``lod_ready``.
     - high
     - Partitions send on credits into 2-entry buffers in the column stages, and the output skids take the ready straight from the pin.
     - run ``backpressure``: random ready patterns on both ports, every beat once and in each quad's order
   * - DR-4
     - FORCE_ON and HOLDOFF are set and the core alone is reset. The core's copies clear while AHB still reads the old values, and a write during a long core reset waits for an acknowledge held in reset, so the bus hangs or the write is lost.
     - high
     - Each domain's reset reaches the other, both ends of every handshake idle while either is in reset, core-side accesses during a core reset end with ERROR, and the fabric side sends every control register again when the core leaves reset.
     - runs ``core_reset`` and ``fabric_reset``: a write during the other domain's reset, read-back after it, an access in the first cycle after each reset; run ``fabric_reset``: a core reset inside a fabric reset and the reverse, each after a FORCE_ON or HOLDOFF write, then both registers, STATUS and HOLDOFF's effect checked
   * - DR-5
     - FMA B reads R5 five operations after FMA A writes it. An interlock that holds B until A leaves the pipeline makes every dependent pair lose a cycle, and the measured latency becomes 10.
     - high
     - The interlock tracks each row up to its write edge, and the decision for an RD edge is made in the cycle before it.
     - run ``latency``: a dependent chain at exactly one operation per 10 cycles, no stall at a distance of five
   * - DR-6
     - DERIV R4 writes banks 0 and 1 at edge 12 and the next FMA, R8, needs bank 0 at 11 and bank 1 at 12. One issue slot is then lost.
     - medium
     - DERIV writes at edge 11 and defers a row whose bank is taken to 12. ATTR beats ride the FMA pipe and write at 9 and 10.
     - run ``latency``: a mixed FMA, DERIV and ATTR stream with no lost slot; run ``core_reset`` and the partition's ``reset`` run: a core reset at each of 12 successive cycles of a stream of deferred rows, with no retirement counted for a row that the reset loses
   * - DR-7
     - An LOD in slot 2 with mask 0x81 sends beats from quads 0 and 7 in either order, and the texture unit can't tell them apart, nor two slots' LODs.
     - medium
     - ``lod_data`` has fixed fields for the quad index, the slot, the live mask and the target.
     - run ``deriv_lod``: LOD over several slots and masks, every field checked
   * - DR-8
     - 8 partitions of 8 chains make 64 chains, but 15 top chains of four each hold only 60.
     - medium
     - All 16 top chains run through partition chains, four each with 8 partitions and three each with the 6 that are built, and the ``fab_clk`` registers are appended to chain 15 behind a lockup latch.
     - ``make check-scan``: every chain of both levels shifts in simulation (it found and now passes the top's chains 7 and 15)
   * - DR-9
     - A partition of about 93.5 x 84.5 um with the 67.2 um bank block stacked above both pipes leaves 17.3 um of height, about 1,600 um^2, for 3,200 um^2 of cells at 54%.
     - high
     - Pipe 0 west and pipe 1 east of the bank block, the queues and issue in the north strip, and the derivative network and buffers in the south strip.
     - placement of ``qlg_quad`` at 54%, its layout picture and the floorplan check
   * - DR-10
     - With 12 um gaps the partitions reach the die's ends, and 210 east pins must fit the center channel's 12 um on M4 and M6, beside the gather wires.
     - medium
     - 6 um gaps between partitions free a 9 um strip at each end, and the side pins spread along the whole edge and run vertically on M5 and M7 to the center channel.
     - top pin placement and ``make check-floorplan`` (pin sides pass). The top's global route is not run yet.
   * - DR-11
     - The top's 2,600 flops are ungated. The group then reaches 92% only by a point, and the top alone has 0%.
     - medium
     - The top's skids, broadcast registers, gather stages and AHB registers load through clock gates on their load enables.
     - ``make check-gating-vt``: 92.8% of the top's flops and 94.7% over both levels are gated
   * - R2-1
     - The core is busy and an export beat waits with ``exp_ready`` low when only ``fab_rst_n`` falls. A rule that idles every data port while either domain is in reset withdraws ``exp_valid`` before the beat is taken, and the skid can then discard a beat that nobody received.
     - high
     - Only the core reset idles the operation, attribute, export and LOD ports. A fabric reset idles only the crossings and the AHB port.
     - run ``fabric_reset``: traffic through a fabric reset with the readies low and high, every beat once
   * - R2-2
     - The master starts a write in the first ``fab_clk`` cycle after ``fab_rst_n`` rises, while the synchronized reset still holds the slave. With ``ahb_hreadyout`` at 1 the address phase is taken, ignored, and ends with OKAY. The write is lost.
     - high
     - ``ahb_hreadyout`` stays low until the fabric internal reset has ended, and the interconnect holds ``ahb_hready`` low with it.
     - run ``fabric_reset``: a write in the first cycle after the reset ends, then read back
   * - R2-3
     - a = 0x3F7FFFFF, b = 0x00800000, c = 0. Rounding to 24 bits and then flushing gives +0, and a reference that rounds on the denormal grid gives 0x00800000, so the model and the design can disagree on a case that random operands almost never reach.
     - medium
     - The rule is to round to 24 bits with an unbounded exponent and then flush a magnitude below 2^-126. The model and the pipes follow it.
     - run ``deriv_lod``: this operand set as a directed case
   * - R2-4
     - Software sets FORCE_ON, and ``core_rst_n`` falls for 2 ns. A ``core_clk`` edge samples it, but the pulse can fall between two ``fab_clk`` edges. The fabric side then misses it, never idles its end of the handshakes and never sends FORCE_ON again.
     - high
     - Each domain holds its internal reset until the other domain has returned an acknowledgement through a synchronizer, and only then releases the crossings. The request stays up for 20 ns after the pin was last low, longer than the loop's latency, so that the acknowledge that lowers it can't be one that the synchronizers held from an earlier request or from power-on.
     - run ``core_reset``: a one-cycle core reset, then FORCE_ON read back and in effect, and two one-edge pulses of each pin at every gap from 1 to 24 cycles; run ``fabric_reset``: power-ups with one-edge pins; ``make check-reset-handshake``: power-ups from all 1,024 start states of the handshake's flops
   * - R3-1
     - The top's floorplan stage places the spread north pins in a loop whose variable ``x`` is already an array in the floorplan script, so the stage stops with ``can't set "x": variable is array``.
     - high
     - The loop uses a separate variable name (``pin_x``).
     - ``make top-pdn`` in ``bash .ci/run``, and ``make check-floorplan`` (pin sides)
   * - R3-2
     - The top's placement asks a macro's box for its center, which an OpenDB box does not provide. The stage therefore stops before the channel guides are made.
     - high
     - The center is taken from the box's lower and upper edges.
     - ``make top-place``: the log counts the cells kept to the north and south channels (top route 4)
   * - R3-3
     - The top's registers and gates hang below their column's tap. Every top sink then comes one tap stage later, and the balancer, which pads every sink net to the latest, moves the whole tree 45 ps later, against an insertion limit of 600 ps that is already missed.
     - high
     - Each column's branch for the top's sinks is fed from the center net, as the taps are, and not from the tap.
     - the top's clock tree stage (target line of the balancer) and flat timing (top route 4)
   * - R3-4
     - The skid registers follow the spread pins along the whole north edge, and synthesis gives each skid entry one clock gate. Each entry's tree then spans all three columns and comes later than every other branch, which sets the target for the whole tree.
     - medium
     - A top gate whose sinks lie beside more than one column is copied for each further column, and each copy takes its column's sinks.
     - the top's clock tree stage (15 copies) and the ``clocks`` check of sign-off (top route 4)
   * - R3-5
     - The integration notes still place the operation and attribute pins within 30 um of the north edge's center, the specification still shows one broadcast register per row and the dispatch at the channel's center, and the partition's clock script still says that the SRAMs are clocked one stage ahead.
     - medium
     - The integration notes, the tables and the section "Clock plan" of the specification, and the clock script's comments are brought up to the new structure, and the LEF is written again.
     - ``make top-views`` (pin positions in the LEF against the integration notes)
   * - R3-6
     - Every copy of the operation word holds the quad mask (bits 91:84) and the reserved field (bits 44:32), which no partition reads, so 126 flops carry no function, against 42 with one register per row.
     - low
     - Open. Because the partition is a black box to the top's synthesis, the bits are not removed, and the copies keep the word whole.
     - listed as a weakness. The flop count is in the top's synthesis report.
   * - R3-7
     - The change moves the mutant draw, adds 896 flops to the scan chains and the two-quad power, and alters the layouts that every figure comes from.
     - low
     - Mutants, scan shift, gated flops, the power scenarios and the whole sign-off runs of both levels are run again on the new layouts.
     - the run records of quad route 3 and top route 4, and ``make signoff``
   * - R4-1
     - The west region spans the whole center channel over the first column (x 1.08 to 132.12 um, 1,431 um2), and a placement region also keeps every cell outside its group out of it. The first column's gather stages (1,032 data flops, about 450 um2), the gate controls of quads 0 and 3 and the column's reset copy are then pushed east of the 6 um gap, to the middle column's west end where global routing had overflowed, and all 342 output nets of quads 0 and 3 cross that gap.
     - high
     - The region ends 36 um from the core's west edge, beside the pins, where its 858 cells (about 130 um2) fill about a third of it.
     - the top's global route (overflow and congestion map, top route 4)
   * - R4-2
     - The top's channel regions have no fill check, unlike the partition's parts. A region narrowed too far would therefore be overfilled without a message.
     - low
     - The placement stage sums each channel's cell area and stops when it exceeds the placement density.
     - the top's placement log (fill of each channel, top route 4)
   * - R4-3
     - The phi coefficient of 1.03 cured the divergence (GPL-0307) that the fenced band caused in the second placement, but leaves its cause in place.
     - low
     - The placement returns to the default coefficient once the region is narrowed.
     - the top's placement log (convergence, top route 4)
   * - R5-1
     - The ECO counts a removed cell's gain as its own stage delay. A BUFx2 at the end of the west column's 130 um trunk run gives about 32 ps, but without it the BUFx16f tap input (2.34 fF against 0.53 fF) sits at the far end of about 4.4 kohm of wire, and its input slew rises from about 25 to about 120 ps, which returns about 18 ps before the reroute adds more. The west entries moved from 348.3 and 348.9 to 349.4 and 349.7 ps, 27.7 ps behind the earliest, against a tolerance of 5 ps, and the stage does not fail.
     - high
     - Remove only cells whose input wire is short, and replace a cell at the end of a long run by a stronger repeater. Time the entries again after the route and fail the stage when they spread by more than the tolerance.
     - the routed repair's log, expected against extracted entries (top clock ECO 1)
   * - R5-2
     - The stage balances on a route that its whole reroute then drops. The middle column had no cell removed, yet q1 and q4 moved by 7.8 and 11.7 ps.
     - medium
     - Keep the routes of the clock nets that the ECO did not change, or extract and balance a second time after the route.
     - the entries of the untouched column before and after the reroute (top clock ECO 1)
   * - R5-3
     - The east column's partitions now clock about 24 ps earlier at SS while the top's registers stay, so setup from the top into q2 and q5 and hold out of them shrink by about that much (about 14 ps of hold at FF, estimated).
     - medium
     - Move each column's top register branch with its partitions, and allow a removal only where the boundary slack covers the shift.
     - flat timing of the routed layouts, both corners
   * - R5-4
     - The slew and hold repairs run after the cells are removed and before the changed clock nets are routed and extracted, so the 1,316 hold buffers were sized against a clock that the route then moved, and hold read -40.2 ps afterwards.
     - medium
     - Run the clock ECO, route and extract, and only then repair and route again.
     - the worst hold paths at FF after the reroute against the clock arrivals that the repair saw
   * - R5-5
     - The tolerance is judged on the latest arrival, which is SS. At FF a BUFx2 gives about 18.5 ps while the wire's share stays about the same, so the same removal gains about 4 ps at FF against 14 ps at SS (estimated), and the skew limit holds at both corners.
     - medium
     - Read each entry at SS and FF and require both within the tolerance. Report insertion and skew at both corners after the route.
     - flat timing at SS and FF
   * - R5-6
     - The check of a removal reads only the partition pins below the cell. Any other sink below it, such as a lockup latch or a top gate copy, moves by the cell's delay unchecked.
     - low
     - Skip a cell whose subtree holds other sinks than partition pins, or check those sinks too.
     - a list of the sinks below each removed cell, not yet made
   * - R6-1
     - The first version of the in-place swap kept a swap only where it narrowed the spread of all six entries, in one pass. Two late partitions of one column, 40.0 and 40.3 ps after the earliest and each behind a cell of its own, then keep both cells, since either swap alone leaves the other partition setting the spread.
     - high
     - A swap is kept where it lowers the partitions' summed lateness beyond the tolerance and leaves no partition more than the tolerance ahead of the earliest, and passes repeat until none is kept.
     - the routed repair's log, every entry against the tolerance before and after the route
   * - R6-2
     - The swaps are timed on extracted wires that the routed repair's whole route then makes again, at the slow corner only, and a BUFx12 is wider than the delay cell that it replaces among the balancer's locked cells.
     - medium
     - Swapped cells are unlocked so that the legalizer makes room for them, and the entries are read again on the new route's extraction. The fast corner and the dropped clock routes stay open (R5-2, R5-5).
     - the routed repair's entries after the route, and flat timing at SS and FF
   * - R6-3
     - A delay cell that the Vt-swap stage adds at the top makes it route every signal net again, and no repair round follows that route, so its violations reach the final layout.
     - high
     - The routing fix puts delay cells on every endpoint under 15 ps ahead of its own route, which keeps the clock wires, and the Vt-swap stage adds them only under 5 ps, keeping the clock wires of unchanged cells. Open: a route by the Vt-swap stage is not followed by the fix's rounds.
     - the Vt-swap stage's log (delay cells added, violations after their route) and sign-off's routing check
   * - R6-4
     - A hold delay cell's setup check reads its new nets without parasitics, so a cell that passes at 5 ps can fail setup once routed.
     - low
     - None in the stage. The Vt-swap stage times the routed layout again and swaps failing setup paths to SLVT.
     - sign-off's setup check at each delay cell's endpoint
   * - R6-5
     - The clock ECO kept lists that it no longer read, and a setting's comment named the first M2 track where the band blocks about three.
     - low
     - Removed and corrected.
     - none, since style is not checked
   * - R6-6
     - The setting's comment credits the move to M6 and M7 with most of each trunk stage, but only about 20 ps of a 97 um stage is wire, so a stage gains 8 to 10 ps, and the 260 um last trunk net about 17 ps. The gate output nets stay where they were, since the global router routes a net that ends on a register clock, a partition's clock pin among them, as a signal net.
     - low
     - The comment is cut to the action and its reason, and the figures go to the run record.
     - the layers of every clock net after the top's route
   * - R6-7
     - The plan's trunk figures (132 ps to the middle, 170 ps to the taps) and the only evidence for the move, a global route of the earlier tree, no longer describe the layout.
     - low
     - The top is rebuilt from its floorplan with the new layers, and the run record gives the routed and extracted entries, the skew over both levels and the boundary hold.
     - the top's clock tree stage and flat timing of the rebuilt top
   * - R7-1
     - With 0.544 um straps every 2.7 um, power takes 57% of M7 over the partitions, the only layer that the top can route across them. The global router's M7 resource fell from 732,249 to 549,804 and its M7 demand from 74,013 to 39,142, M5 demand doubled, and wire length grew from 421,141 to 451,266 um. The row S attribute feed left M7 over partition 3 for M2 to M4 around it, and a clock branch to the north channel left M7 over partition 1 for M5 and M6. WNS at global route went from -75.2 to -228.9 ps, TNS from -202 to -2,245 ps, and hold WNS to -14.5 ps.
     - high
     - The partitions' straps are 0.288 um wide and 0.224 um apart, so they take 30% of M7, against 28% for the earlier 5.4 um pairs. The crossings with the partitions' M6 straps stay doubled. The proposal to keep 5.4 um with one pair centred on each partition's middle was not taken, because its gain rests on sign-off drawing each partition's current at one point, while a partition draws it along all of its M6 straps.
     - the top's global route (M7 demand, wire length, WNS) and sign-off's ir check
   * - R7-2
     - pdngen's offset is the centre of the first strap, which is VSS, so with an offset of 1.392 um the middle pair sat 0.27 um west of the partition's middle and a 46th VSS strap without a VDD partner stood at the partition's east edge.
     - low
     - The offset is 1.904 um for the narrower pairs, which puts 45 pairs inside the M6 straps' span, the middle pair centred on the partition's middle (61.56 um), and no strap past the last pair.
     - the M7 shapes of the top's power grid stage
   * - R7-3
     - The plan gives a partition's full load as 42.7 mW in the IR estimate and as 46 mW in the derivation of the banks' straps.
     - low
     - None. 46 mW was the partition testbench's earlier full-load figure, and a bank estimate at the higher power bounds the one at 42.7 mW.
     - partition sign-off's ir check at 42.7 mW
