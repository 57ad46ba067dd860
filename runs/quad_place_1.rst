Partition placement, first outline
==================================

The first placement of ``qlg_quad`` (commit 37b479b, outline 115.3 x 104.8 um sized for two rows of four) met the floorplan and missed setup by a little::

    place: WNS -18.1 ps, TNS -123.7 ps
    Design area 6425 um^2 55% utilization.

Every failing path ends in the first register stage of a derivative subtractor::

    Startpoint: u_fma_1/out_result[28]$_DFF_P_
    Endpoint: u_deriv/u_sub_1/d1_far_magnitude[23]$_DFF_P_
                                 -18.1   slack (VIOLATED)
    Startpoint: u_tag_pipe/out_tag[8]$_DFF_P_
    Endpoint: u_deriv/u_sub_1/d1_far_magnitude[20]$_DFF_P_
                                  -8.0   slack (VIOLATED)

The path selects the operands by the derivative kind, compares the exponents, swaps and aligns, and adds in the far path, all in stage D1. It stays inside the target of -62 ps for placement, so the RTL was left as it is, and the clock tree and repair were left to close it. They did (see ``quad_cts.rst``).

Without placement regions the placer spread the pipes' cells over the whole partition. The floorplan now guides the units into the north strip, the two sides of the bank block, the collector column and the south strip, and removes the regions after global placement so that repair buffers legalize freely.
