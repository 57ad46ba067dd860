# Castro-QLG

Castro-QLG is the fragment lane group of a GPU shader core. Its partitions (`qlg_quad`) each hold one 2x2 pixel quad of every warp slot and compute it with two FP32 FMA pipes, four 1R1W register banks, an operand collector and a derivative network. The top (`qlg_top`) broadcasts operations and attributes, gathers export and LOD beats, gates each partition's clock and serves a 32-bit AHB-Lite register port on an asynchronous fabric clock. It is built in ASAP7 for 800 MHz at SS (0.63 V, 100 C), with six partitions (`NUM_QUADS` = 6), 24 SRAMs and about 219,000 cells, on a die of 399.36 x 199.62 um.

![qlg_top final layout of top grid 5, grid faint](runs/images/qlg_top_grid5_final.png)

The picture shows the whole top's final layout (top grid 5, top sign-off 11, flow of commit 5623f2e), drawn by `scripts/layout_image.py` with the grid faint: the six partitions with their cells by density and their register-file macros (green), the clock trunk (white) on M6 and M7 along the center channel to the three column taps, and the clock nets (cyan). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), integration is in [doc/integration.rst](doc/integration.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

Both levels read SIGNOFF PASS, but the design misses three of its targets (skew over every `core_clk` sink, the drop at 1.25 times full load and the SRAM count), and release 1.0 has not been made. RTL freeze is declared at commit 74a7633, with the outline that the specification's 54% utilization gives: a partition of 123.12 x 81.81 um and a die of 399.36 x 199.62 um. After the freeze, an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Both levels were built from an empty build folder (clean build 3, [runs/clean_build_3.rst](runs/clean_build_3.rst)) with the mended reset handshake (commit e081d5a). A request used to fall on any acknowledge that was high, also one left from an earlier request or held by the unreset synchronizers from power-on, so two short reset pulses, or some power-on states, ended a reset, let the ports take an operation or a FORCE_ON write, and then reset the domain again. Each request now stays up for 20 ns after its pin was last low, longer than the loop's 11.25 ns, so that only its own acknowledge ends the reset. The top bench's `core_reset` and `fabric_reset` runs add 288 double pulses and 64 power-ups, and `make check-reset-handshake` runs 2,048 power-ups from every start state of the handshake's flops. The old reset control failed 12, 4 and 716 of them, the mended one none. Partition sign-off 14 (`make signoff-quad`) reads SIGNOFF PASS with 29 checks passing: setup +5.2 ps at SS, hold +4.3 ps at FF and the drop at 0.368% on VDD and 0.327% on VSS at 42.7 mW.

The top was then built again on that partition (top grid 5, [runs/top_grid_5.rst](runs/top_grid_5.rst)). Its M7 pairs, one set every 2.69 um over the whole core, now stand with each partition's middle halfway between two pairs (commit 9542367), so that no strap stands astride a partition's side edge, where clean build 3's routing fix shorted ten M6 wires. The Vt-swap stage now routes only the nets of the cells that it adds (commit 132c283), and gives each pin whose slew no swap mends a stronger driver or a buffer halfway from its port (commit 5623f2e). Top sign-off 11 (`make signoff-top` on the layout of 5623f2e, whose stages before the Vt-swap stage ran with the settings of 9542367; the later commits add settings that only the Vt-swap stage reads, and a build of 5623f2e from an empty folder has not been run) reads **SIGNOFF PASS** with 29 checks passing: setup +49.9 ps at SS, hold +10.2 ps at FF, routing, drc and lvs clean, and the drop at 1.644% on VDD and 1.629% on VSS against 2.0%. Top sign-off 10, on the layout before the slew repair, had failed only on two pins at 331 and 326 ps against 320 ps and on the pending rows of routing, drc and lvs, which nothing failed any more and which are removed.

Flat timing 11 of both levels on the layouts of partition sign-off 14 and top sign-off 11 (and flat timing 10 on top sign-off 10, with the same figures) meets setup and hold at SS and FF (setup +6.8 ps at SS, hold +4.3 ps at FF), and reads `core_clk` insertion up to 568.1 ps at SS, but skew over every sink of 104.2 ps at SS and 113.2 ps at FF, a miss: the registers alone spread over 90.7 and 87.1 ps, and the partition's 48 SRAM clock pins are the latest sinks (up to 568.1 ps at SS against 554.6 ps for the latest register).

Open: the skew over every `core_clk` sink, the drop at 1.25 times full load (4.386% and 4.397% in power run 9), the SRAM count (24 against 32) and the two listed mutants. Not run: the release run, `signoff run --release` and the release notes. `make signoff` was not run as one command: its steps ran one by one on these layouts, `make handoff` among them (24 views, PASS), and `make check-targets` (targets 10) misses the skew at SS and FF and the drop at 1.25 times full load. The figures of this section come from commits 2eb7e02 (partition) and 5623f2e (top) ([runs/clean_build_3.rst](runs/clean_build_3.rst), [runs/top_grid_5.rst](runs/top_grid_5.rst)), and earlier results are recorded under [runs/](runs/runs.rst).

| Item | State |
|---|---|
| specification, interface, review table | written ([doc/](doc/)), four reviews |
| reference model | exact arithmetic, 0 mismatches against an exact rational reference on 500,000 vectors |
| RTL | complete, `NUM_QUADS` = 6, frozen, constant pipeline bits removed |
| testbenches | top 12 runs, 288 double reset pulses, 64 power-ups, 12 core resets into a stream of deferred DERIV rows and four nested core and fabric resets among them, and partition 6 runs, all pass; 2,048 power-ups from every start state of the reset handshake (`make check-reset-handshake`) |
| mutants | top 30 of 30 and 20 of 20, partition 30 of 30 and 18 of 20 in the CI of a9dc1ed (two survivors, listed, that a proof and directed cases show can't be seen at the ports); two one-line faults outside the draw, a lost reset of the deferred DERIV row's flag and a synchronizer that resets to ones, which pass the reset runs of 03b2880's benches, fail the reset cases added in a9dc1ed ([runs/bench_reset_cases.rst](runs/bench_reset_cases.rst)) |
| coverage | partition 99.7% of lines and 99.0% of branches, top 99.6% and 99.1%, in the CI of a9dc1ed |
| flow | both levels from an empty build folder (clean build 3, flow of 2eb7e02), and the top again on the shifted M7 grid (top grid 5, flow of 5623f2e) |
| sign-off | partition SIGNOFF PASS (partition sign-off 14, 29 pass); top SIGNOFF PASS (top sign-off 11, 29 pass) |

## Targets

Each figure names its run (records under [runs/](runs/runs.rst)) and the commit of the flow that made it. Figures of the earlier layouts are marked so.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput | 2 FMAs per quad per cycle | 2.0 (12 per cycle, 6 quads) | bench `workload`, CI of 4534c8b |
| read to FMA result written | 9 cycles | 9: a dependent chain runs at exactly one operation per 10 cycles | bench `latency`, CI of 4534c8b |
| read to derivative result written | 12 cycles | 11, or 12 when deferred | bench `latency`, CI of 4534c8b |
| partition utilization | 54% | 54.5% at the floorplan, 60% at sign-off | quad route 3, sign-off 6 |
| top channels | at most 12 um | 12.0 um, gaps 6.0 um | `check-floorplan`, CI of 4534c8b |
| core clock insertion | at most 600 ps | 568.1 ps at SS to the latest sink, an SRAM clock pin (554.6 ps to the latest register) | flat timing 11 (5623f2e), flat timing 10 (132c283) the same |
| core clock skew | at most 100 ps over every `core_clk` sink | 104.2 ps at SS and 113.2 ps at FF over every sink (miss; the registers alone 90.7 and 87.1 ps), the SRAM clock pins the latest sinks | flat timing 11 (5623f2e), flat timing 10 (132c283) the same |
| SLVT cells | at most 28% | 15.6% over both levels on their final databases (partition 16.4%, top 9.7%) | `check-gating-vt-final` on top sign-off 11's layout (5623f2e) |
| flops behind clock gates | at least 92% | 94.8% over both levels on their final databases (partition 95.0%, top 94.0%) | `check-gating-vt-final` on top sign-off 11's layout (5623f2e) |
| idle power | at most 15% of full load | 5.31% at SS | power run 10 (5623f2e), power run 9 (132c283) the same |
| two-quad power | at most 40% of full load | 36.98% at SS | power run 10 (5623f2e), power run 9 (132c283) the same |
| SRAM enables in idle partitions | stay low | 0 in every figure of the idle and two-quad scenarios | power run 10 (5623f2e), power run 9 (132c283) the same |
| static IR drop | 0.4% partition, 2.0% top | sign-off: partition 0.368% on VDD and 0.327% on VSS at 42.7 mW; top 1.644% on VDD and 1.629% on VSS | partition sign-off 14 (2eb7e02), top sign-off 11 (5623f2e) |
| IR drop at 1.25 times full load | 3% for both levels | 4.386% on VDD and 4.397% on VSS by the project's own analysis (miss; its activity is high in the multipliers, see signoff/pending) | power run 10 (5623f2e), power run 9 (132c283) the same |
| setup, partition | no negative slack | +5.2 ps at SS | partition sign-off 14, clean build 3 |
| hold, partition | no negative slack | +4.3 ps at FF | partition sign-off 14, clean build 3 |
| setup and hold, top | no negative slack | +49.9 ps at SS and +10.2 ps at FF; flat timing of both levels +6.8 ps at SS and +4.3 ps at FF | top sign-off 11, flat timing 11 (5623f2e) |
| routing, partition | no violation | 0, with LVS and DRC clean | partition sign-off 14, clean build 3 |
| routing, top | no violation | 0, with LVS and DRC clean | top sign-off 11 (5623f2e) |
| cells | about 221,000 | 219,256 after the clock trees on the earlier layouts; 32,045 a partition after its tree now | quad route 2, quad route 3 |
| SRAMs | 32 | 24 with six partitions (miss) | |
| scan | every chain shifts | 16 top chains through 48 partition chains, 1,944 to 2,037 flops each with 49 lockup latches, and the partition's 8 chains of 532 to 533, shift exactly as reported on the final databases | `check-scan-final` on clean build 3's partition (2eb7e02) and top sign-off 11's layout (5623f2e) |
| no unknown control output after reset | | none: every control output of the top and its partitions is known after reset | `check-reset-x` 5 on the RTL |

## Power and IR maps

Power run 9 (`make power-scenarios`, standard cells at SS, on the final layouts of partition sign-off 14 and top sign-off 10, flow of 132c283) gives the block 171.5 mW of standard-cell power at full load, every bank of every partition reading and writing, with the SRAMs counted apart at 72.0 mW. Idle reads 5.31% of that and two quads 36.98%, and the SRAM enables of the idle partitions stay at zero. The maps show the project's own static drop at 1.25 times full load (figures in [runs/reports/power_scenarios.txt](runs/reports/power_scenarios.txt)). It reads the partition far higher than sign-off does (2.05% and 2.07% at 1.25 times full load, against sign-off's 0.368% and 0.327% at full load), because it propagates the RTL's register activity through the multipliers' gates (see signoff/pending).

| | VDD | VSS |
|---|---|---|
| partition (2.053% and 2.069% at 1.25 times full load) | ![partition VDD drop](runs/images/ir_qlg_quad_VDD.png) | ![partition VSS drop](runs/images/ir_qlg_quad_VSS.png) |
| top (2.333% and 2.328%) | ![top VDD drop](runs/images/ir_qlg_top_VDD.png) | ![top VSS drop](runs/images/ir_qlg_top_VSS.png) |

## Running it

The test command is `bash .ci/run`, which runs `make ci`: `signoff run --only lock,design,bench`, `--only lock,design,coverage` and `--only mutants` on both levels, the reset handshake from every power-on state (`make check-reset-handshake`), the partition's flow through its clock tree, the top's through its power grid, `signoff run --early` on both levels, and the floorplan check. It ends with a line `N passed, N failed`. A run of commit a9dc1ed from a clean clone with an empty HOME passed all ten steps in 2,593 s with one step at a time; its mutant draws and coverage give the figures of the status table.

The project needs these tools on the path: the `signoff` command, which is the project's sign-off and whose verdict SIGNOFF PASS alone counts as signed off, Yosys with `read_slang`, OpenROAD with its `sta`, KLayout with its Python module, Verilator, Icarus Verilog and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts. Point `build/` at a scratch folder before a long run, since the flow writes there.

| Target | Does |
|---|---|
| `make quad-place`, `quad-cts`, `quad-global-route`, `quad-detail-route`, `quad-eco`, `quad-touchup`, `quad-fix`, `quad-vt-eco`, `quad-final` | one stage of the partition and the stages before it |
| `make quad-views` | the partition's LEF and its Liberty at SS, TT and FF, each written in a session of its own |
| `make top-place`, `top-cts`, `top-global-route`, `top-detail-route`, `top-eco`, `top-touchup`, `top-fix`, `top-vt-eco`, `top-final` | one stage of the top, against the partition's views |
| `make signoff` | both levels to GDS with their views, `signoff run` on the partition and then on the top, scan shift on the final databases, the reset simulations, flat timing, gated flops and SLVT share on the final databases, the power scenarios, the targets check and `make handoff`, ending in one line that says whether every step passed; `SIGNOFF_RECORD=--record` adds each sign-off run's figures to `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF and the SDC of each mode for both levels, into `build/handoff/`; it fails when a view is missing or empty |
| `make bench-quad`, `bench-top`, `coverage-quad`, `coverage-top`, `mutants-quad`, `mutants-top`, `early` | parts of sign-off, each with its own output folder |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and layers |
| `make check-scan-final`, `check-gating-vt-final` | scan shift through every chain, and gated flops and SLVT share, on both levels' final databases, as `make signoff` runs them; `check-scan` and `check-gating-vt` read the placed databases |
| `make check-reset-x`, `check-reset-handshake` | known outputs after reset, and 2,048 power-ups from every start state of the reset handshake's flops (the top bench built with `QLG_TB_DEPOSIT`, which deposits them) |
| `make flat-timing`, `power-scenarios` | flat timing of both levels from sign-off's netlists and parasitics, and the idle and two-quad power with IR maps |
| `make flat-timing-bad`, `power-scenarios-bad`, `check-targets-bad`, `check-scan-final-bad` | the same scripts on damaged inputs, which must fail |

The checks' damaged inputs are made at run time from the real reports by `flat-timing-bad`, `power-scenarios-bad` and `check-targets-bad`, and the testbenches make their own stimulus, so the repository holds no test input as a file and needs no `tests/` folder.

Every stage of both layouts, the ECO stages included, runs from make, and no patch or script outside the flow edits a layout. A stage reruns only when the content of its inputs changes. Every tool runs with four threads, the partition's detailed routing and the stages after it with eight, and the top's detailed routing and the stages after it with fourteen, so runs repeat exactly (the partition's earlier touch-ups and routing fixes ran on six or seven routing threads beside the top's runs, and top route 6 on seven beside the partition's, and each record says so). No stage script may be edited while a run of it is in progress: OpenROAD reads its script line by line.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/quad`, `rtl/top`, `rtl/common` | the RTL, one module per file |
| `models` | simulation models of the register-file macro and the clock gate cell |
| `model` | the reference model |
| `tb` | the top and partition testbenches |
| `designs`, `signoff` | sign-off configurations, the locked limits and the open items |
| `constraints`, `flow` | SDC per level, and the flow's settings and stage scripts |
| `scripts` | the project's own checks and the layout picture script |
| `runs` | the run table, run records, report excerpts and layout pictures |
| `doc` | specification, interface, integration notes and review table |
