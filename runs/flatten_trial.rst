Folding the compressor-tree constants
=====================================

The placed partition holds 4,110 tie cells. Synthesis keeps the hierarchy, and each compressor tree takes about 1,650 constant inputs (its correction row and the Booth sign bits), which are only propagated inside one module. A trial synthesis flattened the arithmetic leaves into ``qlg_fma_pipe`` and ``qlg_fp_sub`` before mapping (``flatten qlg_fma_pipe* qlg_fp_sub*`` after ``hierarchy``), with the RTL unchanged::

    before  total cells 38488   flops 4381   qlg_fma_pipe and leaves about 19,000 for two pipes
    after   total cells 29415   flops 4259   qlg_fma_pipe 12,246 for two pipes, qlg_fp_sub 5,134

The 122 flops that went were not examined one by one. Constant pipeline bits are the likely cause. The floorplan, sized from the smaller area, came out at 123.1 x 81.8 um, and placement then stopped because the fixed guide regions no longer fit::

    [ERROR GPL-0301] Utilization 137.967 % exceeds 100%.

The trial was not kept, so the committed flow still synthesizes 38,488 cells. Two things follow for the next run. The guide regions must scale with the core. And the quad count must be chosen again: at 29,400 cells a partition, seven partitions come to about 7 x 29,400 + 16,000 = 222,000 synthesized cells, nearer the planned 221,000 than six (192,500), and the choice rests on placed counts, which this trial did not reach. Equivalence of the flattened netlist with the RTL was not checked.
