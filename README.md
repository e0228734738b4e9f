# Njombe-ORE

Njombe-ORE is the rational-polynomial orthorectification engine of one camera channel of an earth-observation payload processor. It walks a grid of ground cells tile by tile, interpolates each cell's height from a DEM tile, maps the cell through the RPC camera model (20 cubic terms, four polynomials, two radix-4 dividers) to a source line and sample, and resamples a 32-line strip of the source image with a 4x4 cubic-convolution kernel. One 12-bit pixel leaves the east port for every cell. The block is one flat partition in IHP SG13G2 at 140 MHz with nine SRAM macros (eight 256x48 strip banks and one 256x64 DEM bank).

![routed layout](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the test plan is [doc/verification.rst](doc/verification.rst). Runs are recorded in [runs/](runs/index.rst).

## RTL freeze

The RTL is frozen at commit 3706cf3 (the two-entry line request buffer). At 52% starting utilization its netlist gives a core of 2,018.40 x 1,345.68 um and a die of 2,049.12 x 1,375.92 um. Later RTL changes need a reason from a report, a review or a failing test, given in the commit.

## Targets and results

The layout and sign-off figures come from release build 1 of the frozen RTL (3706cf3), built from a clean clone with the flow of commit d02c6f2 (runs place-8, cts-4, route-5), and from its whole `make signoff` (signoff-4). Later commits change only the ECO trial, which is outside the chain to final, and the records, so `make signoff` on the current commit rebuilds the same run. The ECO figures are from `make eco` on that routed database with commit 328c0c5 (eco-1), which no sign-off run has read. The cell count is from `make cell-count` on commit 06b7d8a (runs/cell-count.rst).

| target | specification | measured | where |
| --- | --- | --- | --- |
| clk_core period | 7.143 ns (140 MHz), 0.2 ns setup uncertainty, 5% OCV | sign-off: -0.848 ns at 22 endpoints at the slow corner, on nets routed round the bank column; the ECO trial reads +0.277 ns (flow, sign-off's scaling) | signoff-4, eco-1 |
| hold, both corners | no violation | +0.028 ns worst; shift-mode removal and the crossing bounds pass | signoff-4 |
| residency loop | 0.5 ns of slack to every SRAM and clock-gate enable | +1.153 ns placed, +0.534 ns after the tree | place-8, cts-4 |
| clk_core insertion, skew | 2.7 ns, 0.6 ns at the slow corner | 2.093 ns, 0.462 ns on the final database (`make clock-report-final`) | signoff-4 |
| cycles per cell | 40 at most | 40.00 in one tile and 40.00 across tile changes | signoff-4, bench |
| throughput | 3.5 Mcells/s at least | 3.50 Mcells/s | signoff-4 |
| reference model | matched cycle for cycle | all eleven runs match, in RTL and on both netlists from four start states | signoff-4 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.5% of branches | signoff-1, CI |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (two survivors that cannot change an output) | signoff-4 |
| cells | about 32,000 (estimate) | 49,495 synthesised cells with buffers, 40,118 logic cells at LANES = 2 | signoff-4, cell-count |
| utilization | 52% at the start | 52.11% at floorplan, 57% after the tree | place-8, cts-4 |
| outline | 3:2, long side east-west | core 2,018.40 x 1,345.68 um (1.4999), die 2,049.12 x 1,375.92 um | place-8 |
| scan | eight chains, no clock change | 7 chains on clk_core, 79 flops on clk_hk; shift simulation passes on the final database | signoff-4 |
| routing | no overflow, no DRC, no antenna | 0 overflow, 0 router violations; one net over the antenna ratio (310 against 200); sign-off routing passes | route-5, signoff-4 |
| electrical | Liberty and SDC limits | 22 pins over the slew limit (worst 3.1 ns against 2.507 ns), SRAM inputs within theirs, every port buffered; 0 in the ECO trial | signoff-4, eco-1 |
| static IR drop | 3% per rail | 0.20% (2.39 mV) at 26.54 mW on the workload | signoff-4 |
| DRC, LVS | clean | both pass (SRAMs as black boxes), with the 4 um macro keep-out | signoff-4 |

## Status

The design is not signed off. Sign-off 4 passes every check but setup and slew on the nets that the router takes round the bank column, one antenna net and one open spare tie net. Every miss stands in signoff/pending with its figure and cause.

Closed:
- Specification, interface, review table, Murphi models, reference model, full-size RTL and testbench (eleven runs), with coverage and mutants in CI.
- RTL freeze at 3706cf3, with the outline above. Synthesis keeps equal registers apart since commit 5b01c37, which the RTL match check needs; the outline is unchanged.
- Gate-level simulation from random starts and the RTL match check (signoff-4).
- DRC: the macro keep-out is 4 um, and sign-off's DRC is clean.
- Port buffers, SRAM input slew, hold at every corner, shift-mode reset removal and the register port's crossing bound.
- Scan chains, clock tree within its targets, routing, fill, GDS and hand-off views, and `make signoff` from a clean clone (signoff-4; route-5.rst says where a route-stage change was pulled into that clone). The layout picture is still the one of route-3.

Open (each stands in signoff/pending):
- Setup and slew on nets that the detailed router takes round the bank column. The ECO stage on the routed database (`make eco`, flow/eco.tcl) meets both in the flow's own timing with sign-off's scaling, but no sign-off run has read its result, so it is not yet in the chain to final.
- One antenna net and one open spare tie net on the route stage's database; the ECO stage routes both again.
- Two surviving mutants, and the locked planned size of 64,000 cells against the requirements' about 32,000.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ortho_engine.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through detailed placement (synthesis, floorplan, power grid, global placement with scan stitching, detailed placement), `signoff run --early` on the placed database, the floorplan target check and the scan shift simulation. The last line counts the steps that passed and failed.

`make` builds the whole flow to GDS and the hand-off views (`build/views/`). `make signoff` then runs the whole `signoff run` on `build/final/ortho_engine.odb` and the project's own checks: the scan shift simulation, the four-state reset simulation, clk_core insertion delay and skew, the floorplan and scan targets, and the IR feed points of signoff/power_sources.toml against the power grid. Stages are `make synth`, `floorplan`, `pdn`, `place`, `detail`, `cts`, `route`, `eco` (repair on the routed database with sign-off's corner parasitics) and `final`; each writes `build/<stage>/ortho_engine.odb` and is redone when the content of its inputs changes. The flow runs at eight threads (`THREADS`), and its results repeat at a fixed thread count. Other targets: `make cell-count`, `make xreset`, `make model` (the Murphi models, outside CI), `make power-sources`, `make scan-shift-<stage>`, `make clock-report-<stage>` and `make check-floorplan-<stage>`.

Required tools: the machine's `signoff` command (version 1.6d), which is the project's sign-off, Yosys with its built-in `read_slang`, OpenROAD, KLayout with its Python module, Verilator 5, Icarus Verilog, jq, and rumur for `make model`. The IHP SG13G2 kit is read from `$PDK_ROOT` and OpenROAD's platform files from `$FLOW_HOME`, where they lie.
