Scan chains of the top
======================

The scan shift simulation (``make check-scan``) passed on the partition, 8 chains of 547 or 548 flops, with every chain's first bit arriving at exactly its length. On the top it failed two of 16 chains::

    chain 7: two-flop loop in u_reset_control/u_core_acknowledge_sync
    chain 15: two-flop loop in u_reset_control/u_fab_acknowledge_sync

The stitcher keeps each synchronizer's stages together so that no chain ends on a first stage. When a synchronizer's last stage came before its first stage in the chain's order, the stitcher appended the last stage a second time, joining the two flops in a loop and cutting 677 of the top's 4,774 flops off ``scan_out``. The fix (commit 7b2e7d0) skips a later stage where it first appears and places it behind its first stage. The top must be placed again for the check to pass.

After the top was placed again with the fixed stitcher, the simulation passed every chain::

    scan shift: chain 0: length 1933, first data at cycle 1933, 159 bits match
    scan shift: chain 15: length 2028, first data at cycle 2028, 64 bits match
    scan shift: PASS: qlg_top, 16 chains of 1933 to 2028 cycles shift exactly as reported

Chain 15 is longer by the ``fab_clk`` registers appended behind its lockup latch. The partitions stand in the top's simulation as shift models of their own chains, whose netlist passed on its own. The simulation is functional and zero-delay, so lockup-latch and hold timing in mode ``shift`` are left to sign-off's timing.
