# Njombe-ORE

Njombe-ORE is the rational-polynomial orthorectification engine of one camera channel of an earth-observation payload processor. It walks a grid of ground cells tile by tile, interpolates each cell's height from a DEM tile, maps the cell through the RPC camera model (20 cubic terms, four polynomials, two radix-4 dividers) to a source line and sample, and resamples a 32-line strip of the source image with a 4x4 cubic-convolution kernel. One 12-bit pixel leaves the east port for every cell. The block is one flat partition in IHP SG13G2 at 140 MHz with nine SRAM macros (eight 256x48 strip banks and one 256x64 DEM bank).

![routed layout](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the test plan is [doc/verification.rst](doc/verification.rst). Runs are recorded in [runs/](runs/index.rst).

## RTL freeze

The RTL is frozen at commit 3706cf3 (the two-entry line request buffer). At 52% starting utilization its netlist gives a core of 2,018.40 x 1,345.68 um and a die of 2,049.12 x 1,375.92 um. Later RTL changes need a reason from a report, a review or a failing test, given in the commit.

## Targets and results

The layout and sign-off figures come from release build 2: `make signoff THREADS=8` on a clean clone of commit 112e17c, which rebuilt the frozen RTL (3706cf3) to GDS and ran the whole sign-off (signoff-6, 9,334 s). Its tree, route and eco databases are byte for byte those of release build 1 (cts-4, route-5) and of the ECO trial (eco-1). Sign-off 7 read the same build with the pending rows of commit c108d8f and wrote runs/signoff.csv. Later commits change only the own checks, the records and the README, so `make signoff` on the current commit rebuilds the same database. The cell count is from `make cell-count` on commit 06b7d8a (runs/cell-count.rst).

| target | specification | measured | where |
| --- | --- | --- | --- |
| clk_core period | 7.143 ns (140 MHz), 0.2 ns setup uncertainty, 5% OCV | +0.378 ns setup at the slow corner in the functional mode, +0.977 ns in shift mode | signoff-6 |
| hold, both corners | no violation | +0.080 ns worst (fast corner); shift-mode removal and the crossing bounds pass | signoff-6 |
| residency loop | 0.5 ns of slack to every SRAM and clock-gate enable | +1.153 ns placed, +0.534 ns after the tree | place-8, cts-4, residency-loop.rst |
| clk_core insertion, skew | 2.7 ns, 0.6 ns at the slow corner | 2.361 ns, 0.476 ns on the final database with the eco stage's slow-corner extraction (`make clock-report-final`) | signoff-6 |
| cycles per cell | 40 at most | 40.00 in one tile and 40.00 across tile changes | signoff-6, bench |
| throughput | 3.5 Mcells/s at least | 3.50 Mcells/s | signoff-6 |
| reference model | matched cycle for cycle | all eleven runs match, in RTL and on both netlists from four start states | signoff-6 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.5% of branches | signoff-6, CI |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (two survivors that cannot change an output) | signoff-6 |
| cells | about 32,000 (estimate) | 49,495 synthesised cells with buffers, 40,118 logic cells at LANES = 2 | signoff-6, cell-count |
| utilization | 52% at the start | 52.11% at floorplan, 57.3% placed at sign-off | place-8, signoff-6 |
| outline | 3:2, long side east-west | core 2,018.40 x 1,345.68 um (1.4999), die 2,049.12 x 1,375.92 um | place-8 |
| scan | eight chains, no clock change | 7 chains on clk_core, 79 flops on clk_hk; shift simulation passes on the final database | signoff-6 |
| routing | no overflow, no DRC, no antenna | 0 overflow, 0 router violations, 0 antenna nets after the eco stage; sign-off routing and antenna pass | route-5, eco-1, signoff-6 |
| electrical | Liberty and SDC limits | none over its limit; every port buffered | signoff-6 |
| parasitics | every net extracted whole | one spare tie net split by sign-off's extraction, whose drawn wire joins every pin (`make check-nets-final`) | signoff-5, signoff-6 |
| static IR drop | 3% per rail | 0.20% (2.40 mV) at 26.55 mW on the workload | signoff-6 |
| DRC, LVS | clean | both pass (SRAMs as black boxes), with the 4 um macro keep-out | signoff-6 |

## Status

The design is not signed off. Sign-off 7 on release build 2 ends SIGNOFF OPEN: every check passes except the extraction of one spare tie net, whose pending row starts with 'tool:': the command's extraction leaves the tie cell's branch apart from the eight inputs, while the drawn wire joins them, LVS passes and the project's connectivity check stands in. Its figure and cause are in signoff/pending.

Closed:
- Specification, interface, review table, Murphi models, reference model, full-size RTL and testbench (eleven runs), with coverage and mutants in CI.
- RTL freeze at 3706cf3, with the outline above. Synthesis keeps equal registers apart since commit 5b01c37, which the RTL match check needs; the outline is unchanged.
- Scan chains, clock tree within its targets, routing, the eco stage on the routed database, fill, GDS and hand-off views.
- Setup, hold, slew, antenna, DRC and LVS on the final database of a clean rebuild (signoff-6), and `make signoff` from a clean clone of commit 112e17c.
- Records: worst setup and hold paths of each mode and corner (runs/worst-paths.rst), the residency loop after the tree, the congestion picture at global route and the routed layout.

Open (each stands in signoff/pending):
- ortho_engine:parasitics, a fault of the sign-off command's extraction (signoff-5.rst).
- Two surviving mutants, and the locked planned size of 64,000 cells against the requirements' about 32,000.

Weaknesses known: the eco stage still routes every spare tie net again, a step added for the split net that did not change it; the eco stage's own error exits have not been seen to fail on a bad input; and the flow times standard cells with the kit's Liberty while sign-off uses the platform's older, faster copy, so the flow's setup slack after the eco stage (+0.277 ns) is 0.1 ns below sign-off's.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ortho_engine.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through detailed placement (synthesis, floorplan, power grid, global placement with scan stitching, detailed placement), `signoff run --early` on the placed database, the floorplan target check and the scan shift simulation. The last line counts the steps that passed and failed.

`make` builds the whole flow to GDS and the hand-off views (`build/views/`). `make signoff` then runs the whole `signoff run` on `build/final/ortho_engine.odb` and the project's own checks: the scan shift simulation, the four-state reset simulation, clk_core insertion delay and skew, the floorplan and scan targets, the IR feed points of signoff/power_sources.toml against the power grid, the drawn connectivity of the nets that sign-off's extraction splits (`make check-nets-final`; `make check-nets-bad` sees it fail on a moved cell), and the residency loop's setup slack on sign-off's slow-corner parasitics (`make residency-loop-final`). Stages are `make synth`, `floorplan`, `pdn`, `place`, `detail`, `cts`, `route`, `eco` (repair on the routed database with sign-off's corner parasitics) and `final`; each writes `build/<stage>/ortho_engine.odb` and is redone when the content of its inputs changes. The flow runs at eight threads (`THREADS`), and its results repeat at a fixed thread count. Other targets: `make cell-count`, `make xreset`, `make model` (the Murphi models, outside CI), `make power-sources`, `make scan-shift-<stage>`, `make clock-report-<stage>`, `make check-floorplan-<stage>`, `make check-nets-<stage>` and `make residency-loop-<stage>`. The last times every endpoint that hold, restart and fifo_full_q reach in the same cycle at the slow corner, with the eco stage's extraction on the route and eco databases and the placement estimate before routing, and fails if any of them has less than 0.5 ns. `make residency-loop-bad` sees it fail with clk_core 1 ns shorter.

Required tools: the machine's `signoff` command (version 1.6d), which is the project's sign-off, Yosys with its built-in `read_slang`, OpenROAD, KLayout with its Python module, Verilator 5, Icarus Verilog, jq, and rumur for `make model`. The IHP SG13G2 kit is read from `$PDK_ROOT` and OpenROAD's platform files from `$FLOW_HOME`, where they lie.
