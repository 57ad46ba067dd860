Top route 5: the top rebuilt from synthesis, with test_mode buffered and the register tree split
================================================================================================

Top sign-off 5 left three of its rows to causes at synthesis, placement and the clock tree: 2,505 registers that the comparison with the RTL could not prove (read-pointer copies and a recoded state machine from synthesis), 1.77 ns of slew on the ``test_mode`` port's net, which the flow holds constant and so never buffered, and 128 ps of clock slew on leaf nets of the top's register tree whose sinks spread over up to 51 by 93 um. This run rebuilds the top from synthesis with the fixes of commits 4cbacb2 and 2f504df and of the commit that carries this record, against the partition's clock-tree views of the same flow. Every figure below is from the stage's own log; nothing here has been judged by sign-off yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis (``-nordff -nofsm`` at the top)
     - 14,835 cells, 5,660 flops, 72 clock gates; no unnamed flop
   * - placement
     - 19,609 cells, SLVT 3.5%, WNS +72.2 ps; the second repair with ``test_mode`` free found 3 slew and 1 capacitance violations and inserted 7 buffers on 3 nets: the port now drives one BUFx16f, which feeds the tree to the partitions and gate controls
   * - clock tree, leaf clusters of at most 16 sinks within 30 um
     - registers of both levels 534.2 to 601.9 ps at SS (skew 67.7 ps) and 323.8 to 392.3 ps at FF (68.5 ps), 345 delay cells; WNS -18.2 ps, hold -23.4 ps. The leaf nets of the top's register tree still joined sinks 85 to 95 um apart (five to eleven registers each): the setting binds the builder's clustering, but these nets are upper levels of small trees, which the clustering does not reach
   * - global route of that tree
     - no overflow; WNS -17.9 ps, hold -22.9 ps on 17 endpoints (scan paths of the attribute dispatch and broadcast registers, input ports to the dispatch entries)
   * - clock tree, register branches split by channel
     - each column's registers in the north, center and south channels on a branch of their own, whose buffer stands at their mean height (nine branches, 2 to 159 registers); registers of both levels 520.4 to 579.3 ps at SS (skew 58.8 ps) and 304.8 to 383.8 ps at FF (79.0 ps), 395 delay cells; WNS -42.5 ps, hold +3.2 ps
   * - global route of the split tree
     - no overflow; WNS -37.0 ps on 1 endpoint (``u_attr_dispatch/read_pointer`` to ``u_south_broadcast/attr_data[268]``), hold +5.2 ps

The split took 22.6 ps off the latest register at SS and hold repair now meets at global route, but it did not shorten the register tree's widest leaves: a channel's registers of one column still lie up to 120 um apart in x, and the builder's H-tree over five to thirteen of them gives leaf nets of 106 by 70 um at most (54 to 70 um before). What the tree needs is clustering by distance below each branch buffer, which the builder does not do for so few sinks; that is the next change, at the clock tree stage. The detailed route of this layout was started after it.
