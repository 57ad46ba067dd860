# Castro-QLG

Castro-QLG is the fragment lane group of a GPU shader core. Its partitions (`qlg_quad`) each hold one 2x2 pixel quad of every warp slot and compute it with two FP32 FMA pipes, four 1R1W register banks, an operand collector and a derivative network. The top (`qlg_top`) broadcasts operations and attributes, gathers export and LOD beats, gates each partition's clock and serves a 32-bit AHB-Lite register port on an asynchronous fabric clock. It is built in ASAP7 for 800 MHz at SS (0.63 V, 100 C), with six partitions (`NUM_QUADS` = 6), 24 SRAMs and about 275,000 placed cells.

![qlg_top placed, two rows of three partitions](runs/images/qlg_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), integration is in [doc/integration.rst](doc/integration.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL, the reference model, both testbenches and the flow through placement are complete, and the partition has a clock tree. Routing, GDS, the hand-off views and a whole `signoff run` at either level are still to come, so every layout, timing and power target after placement is open. RTL freeze has not been declared.

Figures are from commit 8defaf1 and the runs named beside them, which are recorded under [runs/](runs/runs.rst).

| Item | State |
|---|---|
| specification, interface, review table | written ([doc/](doc/)) |
| reference model | exact arithmetic, 0 mismatches against an exact rational reference on 500,000 vectors |
| RTL | complete, `NUM_QUADS` = 6 |
| testbenches | top 12 runs, partition 6 runs, all pass |
| mutants | top 30 of 30 and 20 of 20, partition 30 of 30 and 19 of 20 (one survivor, listed) |
| coverage | top 99.6% of lines and 99.1% of branches, partition 99.7% and 99.0% |
| flow | both levels through placement, the partition through clock tree and global route |
| sign-off | `--only lock,design,bench,mutants` and `--early` pass on both levels; no whole run yet |

What is open stands in [signoff/pending](signoff/pending) with its figure. The largest items are routing and GDS of both levels, the top's clock tree, every timing, power and IR figure after routing, and the size of the design (below).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 2 FMAs per quad per cycle | 2.0 (12 per cycle, 6 quads) | bench `workload`, CI |
| read to FMA result written | 9 cycles | 9: a dependent chain runs at exactly one operation per 10 cycles | bench `latency` |
| read to derivative result written | 12 cycles | 11, or 12 when deferred: a DERIV chain runs at one per 12 cycles | bench `latency` |
| partition utilization | 54% | 54.5% at the floorplan, 61% after the clock tree | quad CTS |
| top channels | at most 12 um | 12.0 um, gaps 6.0 um | `check-floorplan`, top place 3 |
| core clock insertion, skew | 600 ps, 100 ps | not measured (no top clock tree); partition alone 244 to 331 ps | quad CTS |
| SLVT cells | at most 28% | 6.1% over both levels (partition 6.2%, top 3.8%) | `check-gating-vt`, placed |
| flops behind clock gates | at least 92% | 94.7% over both levels (partition 95.1%, top 92.8%) | `check-gating-vt`, placed |
| idle power | at most 15% of full load | not measured (no routed netlist) | |
| two-quad power | at most 40% of full load | not measured (no routed netlist) | |
| static IR drop | 0.4% partition, 2.0% top | not measured (no routed database) | |
| setup, partition | no negative slack | -1.8 ps after the clock tree, -56.7 ps at global route | quad CTS |
| setup, top | no negative slack | -2.0 ps placed, ideal clocks | top place 3 |
| cells | 221,000 placed, 32 SRAMs | 274,762 placed with 24 SRAMs (partition 43,092, top 16,210) | placed, 8defaf1 |
| scan | every chain shifts | 8 partition chains, 16 top chains through 48 partition chains, all shift | `check-scan` |
| no unknown control output after reset | | none | `check-reset-x` |

The design misses its planned size. A partition with the complete function synthesizes to 38,488 cells against the planned 26,000, so six partitions (the lowest count the specification accepts) come nearest the planned 221,000 cells, and the group has 24 SRAMs instead of 32. The derivation is in the specification's section "Size and quad count". The RTL is not frozen.

## Running it

The test command is `bash .ci/run`, which runs `make ci`: `signoff run --only lock,design,bench` and `--only mutants` on both levels, the partition's flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both levels, and the floorplan check. It ends with a line `N passed, N failed`. On this machine a run from a clean clone with an empty HOME took 680 s and passed all seven steps (commit 784f897).

The project needs these tools on the path: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Point `build/` at a scratch folder before a long run, since the flow writes there.

| Target | Does |
|---|---|
| `make quad-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level |
| `make synth`, `floorplan`, `pdn`, `place` | one stage of both levels |
| `make bench-quad`, `make bench-top` | the testbench under `signoff run --only lock,design,bench` |
| `make early` | `signoff run --early` on both levels |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and layers of the placed levels |
| `make check-scan`, `check-reset-x`, `check-gating-vt` | the project's own checks beyond sign-off |

A stage reruns only when the content of its inputs changes. Every tool runs with four threads, so runs repeat exactly.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/quad`, `rtl/top`, `rtl/common` | the RTL, one module per file |
| `models` | the simulation model of the register-file macro |
| `model` | the reference model |
| `tb` | the top and partition testbenches |
| `designs`, `signoff` | sign-off configurations and the locked limits |
| `constraints`, `flow` | SDC per level, and the flow's settings and stage scripts |
| `scripts` | the project's own checks |
| `runs` | the run table, run records and layout pictures |
| `doc` | specification, interface, integration notes and review table |
