Partition clock tree and routing
================================

The partition's clock tree was built on the placed database of commit 8defaf1's flow (``make quad-cts``) with the clock wires estimated on M5, the SRAM clock pins hung on the register tree, the SDC read again with the tree built, and setup and hold repair with a hold margin of 10 ps::

    cts: WNS -1.8 ps, TNS -3.9 ps, hold WNS 9.7 ps

The tree closed setup, which the placement had missed by 28 ps on the paths into the derivative subtractors' first stage (see ``quad_place_1.rst``). Hold repair added 4,793 buffers, most on the scan inputs, and took the area from 56.6% to 61% of the core.

The insertion delay misses its partition budget of 230 ps. Registers sit at 244 to 311 ps and the SRAM clock pins at up to 331 ps::

      126.0         network latency u_fma_0/f1_multiplicand[1]$_DFF_P_/CLK
              331.5 network latency u_bank_3/u_macro/rclk

The tree builder treats the fine clock gates like macros, and the SRAM clock pins still sit 20 to 50 ps behind the registers that they talk to.

Global routing had overflowed 12,341 times in the column between the banks with a collector column of 13.3 um. At 19.9 um it finished without overflow, with 295,795 um of wire. Timing after incremental repair at global route was WNS -56.7 ps and TNS -384 ps, with hold at +9.9 ps. The worst path runs from the first register of a subtractor through its second half and the writeback select::

    Startpoint: u_deriv/u_sub_0/d1_far_magnitude[4]$_DFF_P_
    Endpoint: u_writeback/write_data[86]$_DFF_P_
        9   22.9  355.5  171.0 1176.8 ^ u_deriv/u_sub_0/_2425_/Y (AO21x1_ASAP7_75t_R)
                             -56.7   slack (VIOLATED)

It holds a serial chain of eight OR gates and one small gate driving 23 fF at a slew of 355 ps that repair left, and 52 ps of clock skew against it. The next run should build that OR reduction as a tree in the RTL and let repair size the driver.

Detailed routing was started at -57 ps to measure its run time. Pin access took 8 minutes and the first pass 36 minutes, leaving 17,817 violations, and the run was stopped in its second pass. It needs more than another hour on four threads, so it belongs in a run of its own once setup is met at global route. No fill, GDS or sign-off run was reached. ``finish.tcl`` was tried only on a copy of the global-routed database, where fill (149,417 cells) and GDS writing worked and extraction was not tried.

Two further weaknesses stand out. Synthesis keeps the hierarchy, so about 1,650 constant inputs of each compressor tree stay unfolded and placement gives them 4,110 tie cells in all. The partition's abstract for the top is written from the placement with ideal clocks, so the top's timing against it is an estimate.
