# Castro-QLG

Castro-QLG is the fragment lane group of a GPU shader core. Its partitions (`qlg_quad`) each hold one 2x2 pixel quad of every warp slot and compute it with two FP32 FMA pipes, four 1R1W register banks, an operand collector and a derivative network. The top (`qlg_top`) broadcasts operations and attributes, gathers export and LOD beats, gates each partition's clock and serves a 32-bit AHB-Lite register port on an asynchronous fabric clock. It is built in ASAP7 for 800 MHz at SS (0.63 V, 100 C), with six partitions (`NUM_QUADS` = 6), 24 SRAMs and about 219,000 cells, on a die of 399.36 x 199.62 um.

![qlg_top final layout of clean build 2, grid faint](runs/images/qlg_top_build2_final.png)

The picture shows the whole top's final layout (clean build 2, top sign-off 8, flow of commit cd08861), drawn by `scripts/layout_image.py` with the grid faint: the six partitions with their cells by density and their register-file macros (green), the clock trunk (white) on M6 and M7 along the center channel to the three column taps, and the clock nets (cyan). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), integration is in [doc/integration.rst](doc/integration.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off, and release 1.0 has not been made. RTL freeze is declared at commit 74a7633, with the outline that the specification's 54% utilization gives: a partition of 123.12 x 81.81 um and a die of 399.36 x 199.62 um. After the freeze, an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Both levels were built again from an empty build folder (clean build 3, [runs/clean_build_3.rst](runs/clean_build_3.rst)) with two changes:

- The reset handshake (commit e081d5a). A request used to fall on any acknowledge that was high, also one left from an earlier request or held by the unreset synchronizers from power-on, so two short reset pulses, or some power-on states, ended a reset, let the ports take an operation or a FORCE_ON write, and then reset the domain again. Each request now stays up for 20 ns after its pin was last low, longer than the loop's 11.25 ns, so that only its own acknowledge ends the reset. The top bench's `core_reset` and `fabric_reset` runs add 288 double pulses and 64 power-ups, and `make check-reset-handshake` runs 2,048 power-ups from every start state of the handshake's flops. The old reset control failed 12, 4 and 716 of them, the mended one none.
- The top's grid (commit 66fc976). One set of M7 pairs every 2.69 um, which divides the column pitch, runs unbroken over the partitions and the channels with a pair at every partition's middle. Top grid 4's pairs ended at the partitions' input edges, where all of top sign-off 9's routing, lvs and drc misses lay.

The partition's flow is that of top grid 4 and gave clean build 2's figures at every stage. Partition sign-off 14 (`make signoff-quad`) reads SIGNOFF PASS with 29 checks passing: setup +5.2 ps at SS, hold +4.3 ps at FF and the drop at 0.368% on VDD and 0.327% on VSS at 42.7 mW.

The top's routes now end clean where top grid 4's failed: detailed routing left 2 violations (165 in top grid 4) and the routed repair's whole reroute none, with setup -23.5 ps and hold -6.2 ps and the partitions' clock entries within 19.6 ps of each other (37.7 ps in top grid 4). The routing fix's whole route then ended with 11 violations: one M5 spacing at partition 4's south edge and ten M6 shorts just inside the east edge of partitions 2 and 5, where the M7 pair nearest that edge puts its VSS strap astride it, and 22 after its repeaters' route. Pairs shifted about 0.4 um off the partitions' middles would clear every side edge, and that has not been tried.

Open: the top's routing at the east column's edges and its sign-off on this layout, flat timing with skew over every `core_clk` sink, SRAM clock pins included (flat timing 8 on clean build 2 read 103.3 ps at SS and 111.0 ps at FF over every sink), the drop at 1.25 times full load, the SRAM count (24 against 32) and the two listed mutants. Not run: the release run, `signoff run --release` and the release notes. The figures of this section come from commit 2eb7e02 ([runs/clean_build_3.rst](runs/clean_build_3.rst)), and earlier results are recorded under [runs/](runs/runs.rst).

| Item | State |
|---|---|
| specification, interface, review table | written ([doc/](doc/)), four reviews |
| reference model | exact arithmetic, 0 mismatches against an exact rational reference on 500,000 vectors |
| RTL | complete, `NUM_QUADS` = 6, frozen, constant pipeline bits removed |
| testbenches | top 12 runs, 288 double reset pulses and 64 power-ups among them, and partition 6 runs, all pass; 2,048 power-ups from every start state of the reset handshake (`make check-reset-handshake`) |
| mutants | top 30 of 30 and 20 of 20, partition 30 of 30 and 18 of 20 (two survivors, listed, that a proof and directed cases show can't be seen at the ports) |
| coverage | partition 99.7% of lines and 99.0% of branches, top 99.6% and 99.1%, in CI |
| flow | both levels from an empty build folder (clean build 3, flow of 66fc976); the top's layout reached its routing fix |
| sign-off | partition SIGNOFF PASS (partition sign-off 14, 29 pass); top not run on clean build 3 (top sign-off 9 on top grid 4 failed routing, lvs and drc at the partitions' input edges) |

## Targets

Each figure names its run (records under [runs/](runs/runs.rst)) and the commit of the flow that made it. Figures of the earlier layouts are marked so.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput | 2 FMAs per quad per cycle | 2.0 (12 per cycle, 6 quads) | bench `workload`, CI of 4534c8b |
| read to FMA result written | 9 cycles | 9: a dependent chain runs at exactly one operation per 10 cycles | bench `latency`, CI of 4534c8b |
| read to derivative result written | 12 cycles | 11, or 12 when deferred | bench `latency`, CI of 4534c8b |
| partition utilization | 54% | 54.5% at the floorplan, 60% at sign-off | quad route 3, sign-off 6 |
| top channels | at most 12 um | 12.0 um, gaps 6.0 um | `check-floorplan`, CI of 4534c8b |
| core clock insertion | at most 600 ps | 569.2 ps at SS to the latest register and 582.7 ps to the latest SRAM clock pin | flat timing 9, targets 8 (f102395) |
| core clock skew | at most 100 ps over every `core_clk` sink | 103.3 ps at SS and 111.0 ps at FF over every sink on clean build 2 (miss; the registers alone 89.8 and 84.9 ps), the SRAM clock pins the latest sinks; not measured on clean build 3 | flat timing 8 (cd08861) |
| SLVT cells | at most 28% | partition 16.4% on its final database (check-gating-vt-final, clean build 3); 9.4% over both levels at placement on clean build 2 | clean build 3 (2eb7e02), `check-gating-vt` 7 |
| flops behind clock gates | at least 92% | partition 95.0% on its final database (clean build 3); 94.8% over both levels at placement on clean build 2 | clean build 3 (2eb7e02), `check-gating-vt` 7 |
| idle power | at most 15% of full load | 5.37% at SS | power run 7 on clean build 2 (cd08861) |
| two-quad power | at most 40% of full load | 36.97% at SS | power run 8 (f102395) |
| SRAM enables in idle partitions | stay low | 0 in every figure of the idle and two-quad scenarios | power run 7 (cd08861) |
| static IR drop | 0.4% partition, 2.0% top | sign-off: partition 0.368% on VDD and 0.327% on VSS at 42.7 mW; top 1.336% on VDD and 1.320% on VSS on top grid 4 | partition sign-off 14 (clean build 3), top sign-off 9 (f102395) |
| IR drop at 1.25 times full load | 3% for both levels | 3.94% on VDD and 3.92% on VSS by the project's own analysis (miss; its activity is high in the multipliers, see signoff/pending) | power run 8, targets 8 (f102395) |
| setup, partition | no negative slack | +5.2 ps at SS | partition sign-off 14, clean build 3 |
| hold, partition | no negative slack | +4.3 ps at FF | partition sign-off 14, clean build 3 |
| setup and hold, top | no negative slack | +29.3 ps at SS and +10.4 ps at FF; flat timing of both levels -9.6 ps at SS (miss) | top sign-off 9, flat timing 9 (f102395) |
| routing, partition | no violation | 0, with LVS and DRC clean | partition sign-off 14, clean build 3 |
| routing, top | no violation | clean build 3: 2 router violations after detailed routing, 0 after the routed repair; top sign-off 9 (top grid 4): 361 router violations, 6 shorts and 52 DRC markers at the partitions' input edges | clean build 3 (66fc976), top sign-off 9 (f102395) |
| cells | about 221,000 | 219,256 after the clock trees on the earlier layouts; 32,045 a partition after its tree now | quad route 2, quad route 3 |
| SRAMs | 32 | 24 with six partitions (miss) | |
| scan | every chain shifts | 16 top chains through 48 partition chains, 1,944 to 2,033 flops each with 49 lockup latches, and the partition's 8 chains of 532 to 533, shift exactly as reported on the placed netlists; the partition's 8 chains shift on its final database, through 1,660 buffers and hold cells | `check-scan` 7 on clean build 2 (cd08861); `check-scan-final` on clean build 3's partition (2eb7e02) |
| no unknown control output after reset | | none: every control output of the top and its partitions is known after reset | `check-reset-x` 5 on the RTL |

## Power and IR maps

Power run 7 (`make power-scenarios`, standard cells at SS, on clean build 2's final layouts of both levels, flow of cd08861) gives the block 172.0 mW of standard-cell power at full load, every bank of every partition reading and writing, with the SRAMs counted apart at 72.0 mW. Idle reads 5.37% of that and two quads 36.95%, and the SRAM enables of the idle partitions stay at zero. The maps show the project's own static drop at 1.25 times full load (figures in [runs/reports/power_scenarios.txt](runs/reports/power_scenarios.txt)). It reads the partition far higher than sign-off does (2.02% and 2.04% at 1.25 times full load, against sign-off's 0.368% and 0.327% at full load), and the difference between the two analyses has not been traced.

| | VDD | VSS |
|---|---|---|
| partition (2.02% and 2.04% at 1.25 times full load) | ![partition VDD drop](runs/images/ir_qlg_quad_VDD.png) | ![partition VSS drop](runs/images/ir_qlg_quad_VSS.png) |
| top (2.66% and 2.88%) | ![top VDD drop](runs/images/ir_qlg_top_VDD.png) | ![top VSS drop](runs/images/ir_qlg_top_VSS.png) |

## Running it

The test command is `bash .ci/run`, which runs `make ci`: `signoff run --only lock,design,bench`, `--only lock,design,coverage` and `--only mutants` on both levels, the reset handshake from every power-on state (`make check-reset-handshake`), the partition's flow through its clock tree, the top's through its power grid, `signoff run --early` on both levels, and the floorplan check. It ends with a line `N passed, N failed`. A run of commit 2eb7e02 from a clean clone with an empty HOME passed all ten steps in 2,513 s with one step at a time, beside the top's routed repair.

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

A stage reruns only when the content of its inputs changes. Every tool runs with four threads, the partition's detailed routing and the stages after it with eight, and the top's detailed routing and the stages after it with fourteen, so runs repeat exactly (the partition's earlier touch-ups and routing fixes ran on six or seven routing threads beside the top's runs, and top route 6 on seven beside the partition's, and each record says so). No stage script may be edited while a run of it is in progress: OpenROAD reads its script line by line.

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
