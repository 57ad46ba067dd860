Bench reset cases: resets that meet deferred DERIV rows, and nested resets
=========================================================================

Two one-line faults, outside the draw of sign-off's mutant check, pass the reset runs of commit 03b2880's benches (the runs below; the other runs of those benches were not run with them). Commit a9dc1ed adds the cases that catch them. No RTL changed.

.. list-table::
   :header-rows: 1

   * - Fault
     - What it does at the ports of ``qlg_top``
     - Why no earlier case showed it
   * - ``qlg_writeback``: the reset no longer clears ``deferred_valid`` (its reset assignment removed)
     - A DERIV row that a write pushed a cycle late, still deferred when the partition's reset arrives, is written and retired after the reset. RETIRED then counts it, 1 for each partition, against the operations accepted after the reset.
     - A row is deferred for one cycle only, and no core reset fell on that cycle. At power-on the flag starts at zero in the bench's simulator.
   * - ``qlg_sync``: the reset sets ``q`` to ones instead of zeros
     - The register handshake's request synchronizer reads 1 as the core end leaves reset, so the core takes the last command and data again. After a FORCE_ON or HOLDOFF write, a core reset nested in a fabric reset leaves the core with the written value while both copies read 0: STATUS shows idle partitions enabled, or HOLDOFF keeps a clock running.
     - After a core reset alone the fabric side sends FORCE_ON and HOLDOFF again, which hides the retaken command. Every case with both resets ended with a STATUS read as the last command, and retaking a read changes nothing that is visible.

Cases added
-----------

- Run ``core_reset`` (top) ends with a core reset at each of 12 successive cycles of a stream in which every DERIV is followed at once by an FMA that writes the bank of one of its rows (the stream of the ``latency`` run's phase "DERIV then a write to its bank"). RETIRED is read after each reset and must count nothing from before it.
- The partition's ``reset`` run does the same at the partition's ports, where ``stat_retired`` must not pulse after the reset for a lost row, and then reads back both slots.
- Run ``fabric_reset`` ends with four cases: a core reset inside a fabric reset and a fabric reset inside a core reset, each after a FORCE_ON write (0xFF) or a HOLDOFF write (255) as the last access. After both resets FORCE_ON and HOLDOFF read 0, STATUS reads 0000 when idle, and partition 3 is gated 80 cycles after an FMA.

Runs
----

Each bench was built with Verilator as sign-off builds it (``--binary --timing``, timescale 1ns/1ps) from this commit's RTL and from copies of it with one fault applied, and run with the plusargs of ``designs/qlg_top.json`` and ``designs/qlg_quad.json`` and ``+period_ns=1.25``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Benches of 03b2880
     - Benches of a9dc1ed
   * - as committed
     - all pass
     - all 12 top runs pass, 5.1 s together (``core_reset`` 53,402 cycles, ``fabric_reset`` 14,011); all 6 partition runs pass, 0.7 s together
   * - ``qlg_writeback`` fault
     - ``core_reset`` and ``fabric_reset`` pass; the partition's ``reset`` run passes
     - ``core_reset`` fails at reset offsets 2, 6 and 10 (RETIRED reads 6 against 0); the partition's ``reset`` run fails at six resets (``stat_retired pulsed with no operation outstanding``) before its limit of 20 errors ends it
   * - ``qlg_sync`` fault
     - ``core_reset`` and ``fabric_reset`` pass
     - ``fabric_reset`` fails in both cases of a core reset inside a fabric reset: STATUS 3F00 when idle after the FORCE_ON write, and partition 3 still enabled 94 cycles after an FMA after either write

The runs with a fault applied were made by hand on copies of the RTL outside the repository; they are not part of CI. The cases themselves run in CI with the benches.

Limits
------

- Three of the 12 top resets meet a deferred row, at offsets 2, 6 and 10, four cycles apart as the stream's DERIV and FMA pairs are. Which offsets hit depends on the depth of the reset's path to the partitions (its synchronizer and the column reset register); a change there moves the hits, and 12 successive offsets still span three periods of the stream.
- With the ``qlg_sync`` fault, the cases of a fabric reset inside a core reset pass, since the fabric side sends both copies again after the core reset. They stand as checks of the specified behaviour.
- The bench can't set the unreset command and data registers of the handshake at power-on, since the sign-off bench rules forbid reaching inside the design, and the simulator starts them at zero, which is a FORCE_ON write of 0. A power-on with other values there is therefore not simulated; the nested cases reach the same state through the ports.
