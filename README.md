# Castro-QLG

Castro-QLG is the fragment lane group of a GPU shader core. Its partitions (`qlg_quad`) each hold one 2x2 pixel quad of every warp slot and compute it with two FP32 FMA pipes, four 1R1W register banks, an operand collector and a derivative network. The top (`qlg_top`) broadcasts operations and attributes, gathers export and LOD beats, gates each partition's clock and serves a 32-bit AHB-Lite register port on an asynchronous fabric clock. It is built in ASAP7 for 800 MHz at SS (0.63 V, 100 C), with six partitions (`NUM_QUADS` = 6), 24 SRAMs and about 219,000 cells, on a die of 399.36 x 199.62 um.

![qlg_top at global route, top route 4, grid faint](runs/images/qlg_top_route4_grt.png)

The picture shows the whole top at global route (top route 4, commit f11ce55), with the six partitions' cells and register-file macros drawn in and the three channels between and around them. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), integration is in [doc/integration.rst](doc/integration.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off, and release 1.0 has not been made. RTL freeze is declared at commit 74a7633, with the outline that the specification's 54% utilization gives: a partition of 123.12 x 81.81 um and a die of 399.36 x 199.62 um. After the freeze, an RTL change needs a reason from a report, a review or a failing test, written in its commit.

The partition was judged whole on the current flow (sign-off 4, layout of commit be7ed89): SIGNOFF OPEN, with 23 checks passing and routing, ir, drc, slack and electrical open. The top's last whole run is that of its third route (sign-off 3, layout of commit 7f7faa3, SIGNOFF FAIL). The open rows of both stand in [signoff/pending](signoff/pending) with their figures and runs.

Both levels have been rebuilt on the current flow (quad route 3 and top route 4, commit f11ce55, and be7ed89 for the partition's reroute after its repair):

- The partition's constant pipeline bits are gone from the RTL, and the register-by-register comparison with the RTL now passes. Its bench runs the full load that sign-off judges IR at (42.6 mW at TT), its grid has straps over every bank (VDD within 0.4%, VSS at 0.44%), and its clock gates are swapped to ICGx3 SLVT, which took its balanced insertion from 273.9 to 249.6 ps (sign-off reads 241.5 ps of latency and 64.9 ps of skew). It misses setup by 52.0 ps on the derivative subtractors' two stages. The routed repair's incremental route stalled at about 3,500 violations, and the whole reroute that replaced it left 25 violations in one spot of the writeback and hold misses of up to 20.0 ps at FF, since it moved the wires that the repair's hold buffers were chosen for.
- The top's global route is clean (no overflow, against 4,748 on the run before), once the guide region for the AHB slave, the crossings and the reset control no longer fenced off the first column's gather. Its detailed route ended at 121 violations after twelve passes (2 h 55 min), nearly all M3 shorts to the grid where the channels are densest. The routed repair met setup and hold on the extracted routes, and its incremental route was stopped after two restarts on a pin without access (DRT-1231), so the top has no final layout yet.
- The clock tree stages estimate 527.2 to 606.6 ps at SS over the registers of both levels (skew 79.3 ps), against the 600 ps and 100 ps limits. Flat timing has not been run on these layouts.

| Item | State |
|---|---|
| specification, interface, review table | written ([doc/](doc/)), four reviews |
| reference model | exact arithmetic, 0 mismatches against an exact rational reference on 500,000 vectors |
| RTL | complete, `NUM_QUADS` = 6, frozen, constant pipeline bits removed |
| testbenches | top 16 runs, partition 6 runs, all pass |
| mutants | top 30 of 30 and 20 of 20, partition 30 of 30 and 18 of 20 (two survivors, listed, that a proof and directed cases show can't be seen at the ports) |
| coverage | partition 99.7% of lines and 99.0% of branches, top 99.6% and 99.1% |
| flow | both levels through detailed route and routed repair on the current flow; neither has a final layout on it yet |
| sign-off | partition SIGNOFF OPEN on the current flow (23 pass); top judged on its third route only |

## Targets

Each figure names its run (records under [runs/](runs/runs.rst)) and the commit of the flow that made it. Figures of the earlier layouts are marked so.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput | 2 FMAs per quad per cycle | 2.0 (12 per cycle, 6 quads) | bench `workload`, CI of 4534c8b |
| read to FMA result written | 9 cycles | 9: a dependent chain runs at exactly one operation per 10 cycles | bench `latency`, CI of 4534c8b |
| read to derivative result written | 12 cycles | 11, or 12 when deferred | bench `latency`, CI of 4534c8b |
| partition utilization | 54% | 54.5% at the floorplan, 59.5% at sign-off | quad route 3, sign-off 4 |
| top channels | at most 12 um | 12.0 um, gaps 6.0 um | `check-floorplan`, CI of 4534c8b |
| core clock insertion | at most 600 ps | 606.6 ps at SS, estimated at the top's clock tree stage (miss); 730.0 ps in flat timing of the earlier layouts | top route 4, f11ce55; flat timing 2 |
| core clock skew | at most 100 ps | 79.3 ps at SS and 78.0 ps at FF, estimated; 171.8 ps in flat timing of the earlier layouts | top route 4, f11ce55; flat timing 2 |
| SLVT cells | at most 28% | partition 10.3% and top 3.2% at placement, before the partition's 61 gates were swapped to SLVT | quad route 3, top route 4, f11ce55 |
| flops behind clock gates | at least 92% | 94.6% over both levels, earlier layouts | `check-gating-vt`, 8357dd1 and 7f7faa3 |
| idle power | at most 15% of full load | 1.5% at TT, earlier layouts | `power-scenarios`, 8357dd1 and 7f7faa3 |
| two-quad power | at most 40% of full load | 34.5% at TT, earlier layouts | `power-scenarios`, 8357dd1 and 7f7faa3 |
| static IR drop | 0.4% partition, 2.0% top | partition 0.44% on VSS (miss) and within 0.4% on VDD at 42.6 mW; top 1.88% on its third route | sign-off 4, be7ed89; sign-off 3, 7f7faa3 |
| IR drop at 1.25 times full load | 3% for both levels | 5.72% on VDD and 5.65% on VSS (miss), earlier layouts | `power-scenarios`, 8357dd1 and 7f7faa3 |
| setup, partition | no negative slack | -52.0 ps at SS (26 endpoints), -26.1 ps on the earlier layout | sign-off 4, be7ed89 |
| hold, partition | no negative slack | -3.6 ps at SS, -20.0 ps at FF after the reroute | sign-off 4, be7ed89 |
| setup and hold, top | no negative slack | -75.7 ps and -19.6 ps on the extracted route, +0.05 ps and +5.0 ps after the routed repair, before its route | top route 4, f11ce55 |
| routing, partition | no violation | 25 after the reroute (1 after the first route) | sign-off 4, be7ed89 |
| routing, top | no violation | 121 after the detailed route (10,172 on the third route) | top route 4, f11ce55 |
| cells | about 221,000 | 219,256 after the clock trees on the earlier layouts; 32,045 a partition after its tree now | quad route 2, quad route 3 |
| SRAMs | 32 | 24 with six partitions (miss) | |
| scan | every chain shifts | 16 top chains through 48 partition chains, 1,945 to 2,040 flops each; shift simulated on the earlier layouts only | `check-scan`, placement logs |
| no unknown control output after reset | | none, earlier layouts | `check-reset-x` |

## Running it

The test command is `bash .ci/run`, which runs `make ci`: `signoff run --only lock,design,bench` and `--only mutants` on both levels, the partition's flow through its clock tree, the top's through its power grid, `signoff run --early` on both levels, and the floorplan check. It ends with a line `N passed, N failed`. On this machine a run from a clean clone with an empty HOME passed all seven steps in 2,593 s with two steps at a time, beside the flow runs (commit 3a7672c; later commits change documents, records and the pending list, and `signoff run --only lock,design` and `--early` pass on the final pending list).

The project needs these tools on the path: the `signoff` command, which is the project's sign-off and whose verdict SIGNOFF PASS alone counts as signed off, Yosys with `read_slang`, OpenROAD with its `sta`, KLayout with its Python module, Verilator, Icarus Verilog and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts. Point `build/` at a scratch folder before a long run, since the flow writes there.

| Target | Does |
|---|---|
| `make quad-place`, `quad-cts`, `quad-global-route`, `quad-detail-route`, `quad-eco`, `quad-final` | one stage of the partition and the stages before it |
| `make quad-views` | the partition's LEF and its Liberty at SS, TT and FF, each written in a session of its own |
| `make top-place`, `top-cts`, `top-global-route`, `top-detail-route`, `top-eco`, `top-final` | one stage of the top, against the partition's views |
| `make signoff` | both levels to GDS with their views, `signoff run` on the partition and then on the top, scan shift, the reset simulation, flat timing, gated flops and SLVT share, the power scenarios and the targets check, ending in one line that says whether every step passed |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF and the SDC of each mode for both levels, into `build/handoff/`; it fails when a view is missing or empty |
| `make bench-quad`, `bench-top`, `mutants-quad`, `mutants-top`, `early` | parts of sign-off, each with its own output folder |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and layers |
| `make check-scan`, `check-reset-x`, `check-gating-vt` | scan shift through every chain, known outputs after reset, gated flops and SLVT share |
| `make flat-timing`, `power-scenarios` | flat timing of both levels from sign-off's netlists and parasitics, and the idle and two-quad power with IR maps |
| `make flat-timing-bad`, `power-scenarios-bad` | the same scripts on damaged inputs, which must fail |

A stage reruns only when the content of its inputs changes. Every tool runs with four threads, and detailed routing with eight, so runs repeat exactly.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/quad`, `rtl/top`, `rtl/common` | the RTL, one module per file |
| `models` | the simulation model of the register-file macro |
| `model` | the reference model |
| `tb` | the top and partition testbenches |
| `designs`, `signoff` | sign-off configurations, the locked limits and the open items |
| `constraints`, `flow` | SDC per level, and the flow's settings and stage scripts |
| `scripts` | the project's own checks and the layout picture script |
| `runs` | the run table, run records, report excerpts and layout pictures |
| `doc` | specification, interface, integration notes and review table |
