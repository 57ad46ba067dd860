Top routed repair routed whole
==============================

The top's routed repair stopped on DRT-1231 in each of its incremental routes (``top_eco_2.rst``). Since the whole route of the same layout met no such pin, the repair now routes every net again, clock nets too (``eco_reroute all`` at the top, commit 0119faa), and repairs hold to 10 ps, because the clock wires move with the reroute. The touch-up that follows routes only the nets of the cells it changes, freeing the cells on its new nets with their clock nets (``touchup_reroute changed``).

Top ECO 8
---------

The repair read top route 4's routed layout (121 violations, -75.7 ps setup, -19.6 ps hold extracted) and met setup and hold on the extracted parasitics before its route::

    [INFO RSZ-0038] Inserted 190 buffers in 160 nets.
    [INFO RSZ-0032] Inserted 195 hold buffers.
    [INFO RSZ-0051] Resized 11 instances: 4 up, 0 up match, 0 down, 7 VT
    eco: routes of 27094 nets dropped

The whole route took 2 h 19 min on eight threads, beside the partition's routing fix, and ended with 83 violations, against 121 for top route 4::

    pass        1       2      3      4    5    6    7    8    9   10   11   12   13
    violations  22,560  6,290  5,626  960  386  248  187  137  120  101  94   84   83

The flow's own extraction of the result::

    eco: WNS -15.2 ps, TNS -15.2 ps, hold WNS -9.5 ps

Top touch-up 1
--------------

The touch-up swapped the cells of the two failing setup paths to SLVT (29 cells, 12.6 ps after the swap) and repaired slew and hold (21 slew buffers, 101 hold buffers). Its incremental route of 125 changed cells, their 333 neighbors and the 551 cells on the new nets (2,693 nets) passed its first pass without DRT-1231, where top ECOs 5 to 7 had stopped 60 to 70% into theirs, and met 9,834 violations there; 60% into its second pass it had 5,500. It was stopped there, since its remaining passes, the routing fix and the top's sign-off would not have ended in the session. Whether an incremental route at the top converges is open.

Sign-off of the routed repair
-----------------------------

The repair's layout (``eco.odb``) was finished by the flow's own fill and stream script (``finish.tcl``) and view script (``abstract.tcl``, one corner a session) in a scratch folder, outside make, and the results put where sign-off reads them, as for top sign-off 4. It carries the partition's layout of quad fix 2 (``quad_fix_1.rst``). The finish script's timing matched the repair's::

    finish: WNS -15.2 ps, TNS -15.2 ps, hold WNS -9.5 ps

The whole run (``signoff run -j 12 signoff/qlg_top.toml --record``) took 42 minutes beside the CI run::

    SIGNOFF OPEN qlg_top (not signed off): 20 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Top sign-off 4 (top route 4, no routed repair)
     - Top sign-off 5 (top ECO 8)
   * - routing
     - 113 violations, 87 shorts
     - 78 violations (68 M3 shorts, 10 M3 spacings), 63 shorts
   * - lvs
     - 1 short, joining VDD and VSS
     - 2 shorts, one to VDD and one to VSS, none joining them
   * - drc
     - 612 M4.W.3 markers
     - the same 612 M4.W.3 markers, all inside the partitions (see the pending row)
   * - func setup at SS
     - -74.5 ps, 4 endpoints
     - -15.2 ps, 1 endpoint (``u_attr_dispatch/_1132_`` to ``u_south_broadcast/attr_data[266]``)
   * - hold at TT and FF
     - -6.9 and -19.6 ps, 32 endpoints at FF
     - -0.1 and -9.5 ps, 9 endpoints at FF (scan paths in the export gather's column skids)
   * - clock slew at TT
     - 144.4 ps on 35 pins
     - 128.4 ps on 38 pins (the attribute dispatch's credit registers)
   * - slew over 0.32 ns
     - 306 pins at SS, worst 1.87 ns
     - 37 pins at SS, worst 1.77 ns
   * - ir
     - 2.03% on VSS
     - 2.03% on VSS
   * - rtl
     - 2,505 of 5,650 registers differ
     - the same 2,505 (cause read below)

The slew the repair did not mend is on the ``test_mode`` port's net, which reaches the six partitions and their gate controls across the die with no buffer (``g_quad[5].u_gate_control/_119_/B`` at 1.77 ns). The flow holds ``test_mode`` constant by case analysis, so neither the placement's repair nor the routed repair sees a slew on it, while sign-off times it. It needs a buffer tree at placement. The clock slew lies on leaf nets of the top's own register tree: ``clknet_3_7_0_clknet_top_registers_1`` drives 12 registers from a buffer at (154.0, 104.8) um, in the center channel beside the trunk, to registers between y = 101.5 and 194.7 um, up to the north edge. The tree stage clusters these registers at the column taps, which is a clock tree change.

Register comparison at the top
------------------------------

The 2,505 registers that the rtl check leaves unproved were read against the RTL, ``synth.v`` and ``final.v``. Each of them reads one of 30 registers of the final netlist that have no RTL partner:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Origin
   * - read-pointer copies
     - ``u_op_dispatch/_916_``, ``u_attr_dispatch/_1132_``, ``_1101_`` of the six export gather buffers, ``_267_`` of the six LOD gather buffers
     - synthesis folds each two-entry array's ``read_pointer`` into the array's read port and then pulls it out again as a register with a private name, so ``rename -wire`` cannot name it
   * - broadcast valids
     - ``op_valid`` and ``attr_valid`` of both broadcast rows, 12 registers
     - their next state reads the select terms that the copies drive, so they cannot be paired either
   * - AHB state
     - ``u_ahb_slave/_567_`` to ``_569_``
     - the state machine recoded to one-hot
   * - scan
     - ``scan_lockup_48``
     - a stitched lockup latch

A fan-in trace of the final netlist predicts 2,526 unproved registers from these 30, of which 2,512 appear in the check's list under the same name and 14 are the valids and copies themselves. ``force_on`` is the one listed point that this does not explain. A random simulation of the RTL against ``final.v`` in functional mode (27,300 cycles, every output, ``force_on``, the valids and a hash of each partition's inputs compared) found no difference, and found a planted one-bit change 12 cycles after reset. The simulation bench ran in a scratch folder and is not kept.

Synthesis of the top with ``-nordff -nofsm`` keeps each pointer as the only register and the AHB state in its RTL encoding: 5,660 registers, none unnamed (5,680 and 17 before), and 14,835 cells (15,938). Its netlist matched the RTL in 10,000 simulated cycles, and ``signoff run --early`` on it passed exceptions, constraints and the SDC. It was not placed or timed, and the rtl check has not been run on a layout built from it.
