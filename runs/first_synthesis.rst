First synthesis and the quad count
==================================

The first synthesis of the complete RTL (``make quad-synth top-synth``, commit 1ff9007 for the partition and b4292c4 for the top with eight partitions) gave these counts from ``reports/synth_cells.txt``::

    qlg_quad   total cells 38620   flops 4397   clock gates 61   SLVT share 5.9%
    qlg_top    total cells 20004   flops 6766   clock gates 80   SLVT share 4.5%

The partition is 1.49 times the planned 26,000 cells and the top 1.54 times the planned 13,000, both under their sign-off ceilings (52,000 and 26,000). The largest parts of the partition are the two FMA pipes with their compressor trees (about 14,000 cells), the two derivative subtractors (3,600), the writeback (2,600) and the queues (3,300). About 4,400 cells are inverters behind ASAP7's QN-only flops. The top's gathers hold two-entry buffers per partition and a skid per column stage, which makes them 14,500 of its 20,000 cells.

With eight partitions the group comes to 326,000 synthesized cells against a plan of 221,000, with seven to about 286,000, and with six to 245,000. ``NUM_QUADS`` is set to 6, the nearest, and the planned partition size is corrected to about 38,500 cells in the specification. Nothing was cut and nothing was added. The group as built has 24 SRAMs, not the 32 of the plan, and 12 FMAs per cycle at 2 per quad.

After the change to six partitions (commit f307f79) the counts are 38,488 for the partition and 14,113 for the top.
