# Castro-QLG

Castro-QLG is the fragment lane group of a GPU shader core. Its partitions (`qlg_quad`) each hold one 2x2 pixel quad of every warp slot and compute it with two FP32 FMA pipes, four 1R1W register banks, an operand collector and a derivative network. The top (`qlg_top`) broadcasts operations and attributes, gathers export and LOD beats, gates each partition's clock and serves a 32-bit AHB-Lite register port on an asynchronous fabric clock. It is built in ASAP7 for 800 MHz at SS (0.63 V, 100 C), with six partitions (`NUM_QUADS` = 6), 24 SRAMs and about 250,000 placed cells.

![qlg_top placed, two rows of three partitions](runs/images/qlg_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL, the reference model, both testbenches and the flow through placement are complete, and the partition has a clock tree. Routing, GDS, the hand-off views and a whole `signoff run` at either level are still to come, so every layout, timing and power target after placement is open. RTL freeze has not been declared.

FIGURES_PENDING

## Targets

TARGETS_PENDING

## Running it

The test command is `bash .ci/run`, which runs `make ci`: `signoff run --only lock,design,bench` and `--only mutants` on both levels, the partition's flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both levels, and the floorplan check. It ends with a line `N passed, N failed`.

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
| `doc` | specification, interface and review table |
