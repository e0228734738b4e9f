# Njombe-ORE

Njombe-ORE is the rational-polynomial orthorectification engine of one camera channel of an earth-observation payload processor. It walks a grid of ground cells tile by tile, interpolates each cell's height from a DEM tile, maps the cell through the RPC camera model (20 cubic terms, four polynomials, two radix-4 dividers) to a source line and sample, and resamples a 32-line strip of the source image with a 4x4 cubic-convolution kernel. One 12-bit pixel leaves the east port for every cell. The block is one flat partition in IHP SG13G2 at 140 MHz with nine SRAM macros (eight 256x48 strip banks and one 256x64 DEM bank).

![routed layout](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), the test plan is [doc/verification.rst](doc/verification.rst) and the integration note for a chip team is [doc/handoff.rst](doc/handoff.rst). Runs are recorded in [runs/](runs/index.rst).

Two revisions share these files. The base revision is the frozen RTL, whose STRIP_CTRL reads zero. The eviction-guard revision is the frozen RTL with eco/guard.patch, which make applies to a copy in build/guard/rtl, and it has its own sign-off configuration (signoff/ortho_engine_eco.toml). Its layout is a functional ECO on the base revision's final routed database (`make guard-layout`, runs/guard-eco.rst), with the guard revision's own views in views/guard.

![guard layout](runs/layout-guard.png)

## RTL freeze

The RTL is frozen at commit 3706cf3 (the two-entry line request buffer). At 52% starting utilization its netlist gives a core of 2,018.40 x 1,345.68 um and a die of 2,049.12 x 1,375.92 um. Later RTL changes need a reason from a report, a review or a failing test, given in the commit. Commit 8ee9e36 added two assertions, the last items of ortho_engine and ore_div, which back the two surviving mutants. `make synth` on that RTL wrote a netlist byte for byte equal to the frozen one.

## Targets and results

Release 1.0 is signed off on release build 8: a clean clone of commit 5efeea7 in which `make signoff THREADS=8` started with an empty build folder, with the commits that runs/release-1.0.rst names pulled in before the steps that read them. The base revision's figures come from its second release run there, `make signoff SIGNOFF_FLAGS=--release` (sign-off 13), and the guard revision's from `make signoff-guard SIGNOFF_FLAGS=--release` on the same build (guard sign-off 3). Those runs timed standard cells and SRAMs with the platform's copy of the Liberty (release 0.1.3). Sign-off now reads the kit's release 0.1.4, which the flow and the views use, and with it the same databases read -0.072 ns (base) and -0.082 ns (guard) of setup at the slow corner (runs/correlation.rst).

Release 1.1 is being built. Dev build d1 (runs/release-1.1.rst) is the work of release 1.1 on release build 8's placement: `make final` and `make signoff` on a clone of commit 0d2b199, whose stages equal those of commit ec7a7ca apart from a count that the tree stage prints and a fence that global placement did not read. Its sign-off (signoff-14) is not a release run and its figures are not committed to runs/signoff.csv. Its column gives what changed from release 1.0.

| target | specification | release 1.0, base | release 1.0, guard | dev build d1, base | where |
| --- | --- | --- | --- | --- | --- |
| clk_core period | 7.143 ns (140 MHz), 0.2 ns setup uncertainty, 5% OCV | +0.065 ns setup at the slow corner in the functional mode (platform Liberty), +1.110 ns in shift mode | +0.055 ns functional, +0.421 ns shift | +0.408 ns functional (kit Liberty), +0.981 ns shift | signoff-13, guard-signoff-3, signoff-14 |
| block's own setup margin | +0.3 ns at the slow corner at sign-off (specification, Layout margins) | -0.072 ns with the kit Liberty, 1 endpoint under +0.3 ns | -0.082 ns, 13 endpoints under | +0.408 ns, no endpoint under; its guard layout +0.270 ns (guard-signoff-4) | runs/correlation.rst, signoff-14 |
| hold, both corners | no violation | +0.080 ns worst (fast corner) | +0.081 ns | +0.050 ns | signoff-13, guard-signoff-3, signoff-14 |
| data transition | 1.2 ns in both modes (specification, Clocking and timing budget) | none over | none over | none over | signoff-13, guard-signoff-3, signoff-14 |
| clock transition | 150 ps at the typical corner (sign-off) | 129.4 ps worst | 129.4 ps worst | 135.0 ps worst | signoff-13, guard-signoff-3, signoff-14 |
| residency loop | 0.5 ns of slack to every SRAM and clock-gate enable | SRAM enables +0.581 ns, clock-gate enables +0.599 ns | SRAM enables +0.571 ns, clock-gate enables +0.529 ns | +0.530 ns worst over its 395 endpoints, at strip bank 3's A_MEN | `make residency-loop-final`, `make residency-loop-guard` |
| clk_core insertion, skew | 2.7 ns, 0.6 ns at the slow corner | 2.413 ns, 0.587 ns | 2.416 ns, 0.586 ns | 2.406 ns, 0.575 ns | `make clock-report-final`, `make clock-report-guard` |
| cycles per cell, throughput | 40 at most, 3.5 Mcells/s at least | 40.00, 3.50 Mcells/s | 40.00, 3.50 Mcells/s; of the 862 lines that the guard run refetches with GUARD = 0, GUARD = 1, 2 and 3 save 497, 730 and 862 | unchanged RTL | signoff-13, guard-signoff-3 |
| reference model | matched cycle for cycle | eleven runs match in RTL and on both netlists from four start states | twelve runs, with the guard run | gate simulation passes | signoff-13, guard-signoff-3, signoff-14 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.5% of branches | 99.9%, 99.5% | unchanged RTL | guard-checks |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; the two survivors are backed by assertions | 29 of 30, 19 of 20 | unchanged RTL | guard-checks |
| cells | about 40,000 logic cells at LANES = 2, 64,000 at most | 41,969 logic cells, 49,495 synthesised cells with buffers | 42,500 logic cells | unchanged netlist | `make cell-count`, `make cell-count-guard` |
| utilization | 52% at the start | 52.11% at floorplan, 56.2% placed | 56.4% placed | 52.11% at floorplan, 56.2% placed | signoff-13, guard-signoff-3, signoff-14 |
| outline | 3:2, die area at most 2,820,000 um2 | core 2,018.40 x 1,345.68 um, die 2,049.12 x 1,375.92 um | same outline (frozen) | same outline | signoff-13 |
| module density | under 60% in the strip manager and register areas | strip manager 52.8%, registers 56.8% | strip manager 53.1%, registers 57.2% | strip manager 52.7%, registers 56.8% | `make check-floorplan-final`, `make check-floorplan-guard` |
| late change | at most 300 cells of the base moved, tree and macros frozen | not applicable | 9 cells moved, 673 added, 210 removed, 18 resized; frozen ports, pins, outline and clock tree pass | guard layout on d1 (guard-eco-4): 7 cells moved, 689 added, 206 removed, 18 resized; frozen passes (guard-signoff-4, partial) | guard-signoff-3, runs/guard-eco.rst, runs/release-1.1.rst |
| scan | eight chains, no clock change | 7 chains on clk_core, 79 flops on clk_hk; shift simulation passes | the STRIP_CTRL flops join chain 3 (840 flops); shift simulation through all eight chains passes | shift simulation through all eight chains passes | `make scan-shift-final`, `make guard-scan-shift` |
| routing | no overflow, no DRC, no antenna | sign-off routing and antenna pass | sign-off routing and antenna pass | sign-off routing and antenna pass | signoff-13, guard-signoff-3, signoff-14 |
| static IR drop | 3% per rail | 0.18% (2.14 mV) at 24.43 mW | 0.18% (2.14 mV) at 24.49 mW | 0.18% (2.14 mV) at 24.90 mW | signoff-13, guard-signoff-3, signoff-14 |
| DRC, LVS | clean | both pass (SRAMs as black boxes) | both pass | both pass | signoff-13, guard-signoff-3, signoff-14 |
| hand-off views | committed views equal the build | views/base, rebuilt 4 of 4 | views/guard, rebuilt 4 of 4 | not published; rebuilt fails against release 1.0's views, as it must | signoff-13, guard-signoff-3, signoff-14 |
| repeatable build | a rebuild matches the release manifest | no manifest | no manifest | the tree stage repeats byte for byte; no manifest yet | runs/tree-repeat.rst |

## Status

Release 1.0 stays signed off at commit a038b6e with the platform's Liberty, as runs/release-1.0.rst records. Its views in views/base and views/guard and runs/signoff.csv are still release build 8's, so a sign-off of the current commit fails rebuilt and record until release 1.1's candidate build publishes and records its own.

Release 1.1 is open. Closed so far:
- The tree stage repeats. It sorted its SRAM hold sites as OpenSTA objects, whose text is an address, and the order of its delay cells changed from run to run. Two runs parted at that step and three runs of the fixed stage were byte-equal, then four of the stage as it now stands (runs/tree-repeat.rst). Every layout and view step runs at a fixed eight threads.
- The GDS is written without time stamps by the project's own KLayout script, and the SPEF files get a fixed date. `make manifest` and `make check-manifest` write and compare the SHA-256 of 40 files of both revisions, and `make manifest-bad` in CI sees the check fail.
- Flow and sign-off time with the kit's Liberty (signoff/libraries.toml). The whole setup gap of release build 8 was the library, and the extraction added nothing (runs/correlation.rst). The margins are derived again in the specification (Layout margins).
- The SRAM hold delay goes on the short inputs behind a pin, which took the 0.69 ns delay cell off the write decode to the strip banks' A_WEN. Dev build d1 ends sign-off's setup at +0.408 ns with no endpoint under +0.3 ns, against -0.072 ns and one endpoint on release build 8 (runs/bank-channels.rst, runs/release-1.1.rst).

Open:
- Release 1.1's candidate build (`make release` from an empty build folder), the publication of its views, figures and manifest, and the clean build of that commit, which must end SIGNOFF PASS for both revisions and match the manifest. None of these has run.
- The guard revision on the new base reaches +0.270 ns of setup, 0.030 ns short of the block's +0.3 ns, on the guard's saturating subtract into `u_strip.base[13]_reg`. One attempt has run: the guard routing's second round repaired the new cones on their extracted routes and took them from -0.151 to +0.270 ns (guard-eco-4). Its sign-off so far is `--only parasitics,slack,frozen` (guard-signoff-4, all three pass), and the whole sign-off and the own checks of that guard layout have not run.
- The write decode still crosses the pair channels. Four placements that keep shared logic out of the channels overflowed in global route or lost the capture registers' read paths (runs/bank-channels.rst).

signoff/pending holds one row, the two surviving mutants, whose check passes.

Weaknesses known:
- The write decode to the strip banks crosses the pair channels, and its nets are routed round the bank column at several times their estimate. With the hold delay off that path, bank 2's A_WEN is the worst SRAM input in dev build d1 at +0.504 ns.
- The tree stage's 130 ps clock slew bound is a margin found on one build, not a derived one.
- The guard's saturating subtract is the guard revision's worst path in the flow's timing, so later changes in the strip manager have little room there.
- The flow's crossing paths carry 0.5 ns of extra margin that sign-off does not, and the fast corner's port budgets hang on a reference register that the flow picks with both corners loaded; the flow reads 27 ps less setup than sign-off there (runs/correlation.rst).
- Closed since release 1.0: the tree stage's repeats (runs/tree-repeat.rst) and the flow's and sign-off's two Liberty releases (runs/correlation.rst).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ortho_engine.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through detailed placement (synthesis, floorplan, power grid, global placement with scan stitching, detailed placement), `signoff run --early` on the placed database, the floorplan target check, the scan shift simulation, the broken-copy runs of the two assertions (`make assertions-bad`), the guard revision's function checks (`make guard-checks`) and the integration note's pin tables against the committed LEF (`make check-pin-table`) and the manifest check on a small fake build (`make manifest-bad`). The last line counts the steps that passed and failed.

`make` builds the whole flow to GDS and the hand-off views (`build/views/`). `make publish-views` copies the LEF and the three Liberty models into views/base, where they are committed and where sign-off's rebuilt check compares them with the build, and `make pin-table` then writes the integration note's pin tables from that LEF (`make check-pin-table` fails if they differ). `make signoff` then runs the whole `signoff run` on `build/final/ortho_engine.odb` and the project's own checks: the residency loop's setup slack on sign-off's slow-corner parasitics (`make residency-loop-final`), the scan shift simulation, the four-state reset simulation, clk_core insertion delay and skew, the floorplan and scan targets, and the IR feed points of signoff/power_sources.toml against the power grid. Stages are `make synth`, `floorplan`, `pdn`, `place`, `detail`, `cts`, `route`, `eco` and `final`. Each writes `build/<stage>/ortho_engine.odb` and is redone when the content of its inputs changes. The eco stage repairs the routed database on extracted parasitics in up to two rounds, and writes any net that its extraction splits again as one ordered tree. Layout and view steps run at a fixed eight threads (`LAYOUT_THREADS`), and `THREADS` sets only sign-off's jobs. The tree stage repeats byte for byte on the same detailed placement (runs/tree-repeat.rst), and no output carries the time of writing. `make manifest` writes release/manifest.sha256 from a build, and `make check-manifest` compares a build with it. `make correlation` and `make correlation-guard` time each revision's final database with both Liberty releases on sign-off's and the eco stage's parasitics (runs/correlation.rst), and scripts/path_picture.sh draws a timing path's cells over the layout. Other targets: `make cell-count`, `make xreset`, `make model` (the Murphi models, outside CI), `make power-sources`, `make scan-shift-<stage>`, `make clock-report-<stage>`, `make check-floorplan-<stage>`, `make transition-count-<stage>` and `make residency-loop-<stage>`, which times every endpoint that hold, restart and fifo_full_q reach in the same cycle and fails under 0.5 ns (`make residency-loop-bad` sees it fail with clk_core 1 ns shorter). For the guard revision: `make guard-rtl`, `guard-checks`, `synth-guard`, `cell-count-guard`, `model-guard`, `publish-views-guard`, which copies build/guard/views into views/guard, and `guard-points`, which compares the two syntheses with every register, clock gate and macro as a cut point and lists the next states that differ (18, and the two STRIP_CTRL flops). `make guard-points-bad` sees it name exactly the two registers whose D nets a copy of the base netlist swaps. `make guard-layout` patches the base's final database (`GUARD_BASE_DB`, build/final/ortho_engine.odb unless set) into the guard revision's (runs/guard-eco.rst), and `make guard-moves-bad` sees its moved-cell limit of 300 fail on a start list shifted one unit east. `make guard-views` writes the guard revision's views into build/guard/views, and `make signoff-guard` runs its whole sign-off (signoff/ortho_engine_eco.toml) and the project's own checks on its database: the residency loop on its sign-off SPEF, the scan shift through the chain file that the ECO traced, the four-state reset simulation of the guard RTL, clk_core insertion and skew, and the floorplan and scan targets. `make release` runs `make signoff` and `make signoff-guard` with sign-off's release bars (`SIGNOFF_FLAGS=--release`).

Required tools: the machine's `signoff` command (version 1.6d), which is the project's sign-off, Yosys with its built-in `read_slang`, OpenROAD, KLayout with its Python module, Verilator 5, ImageMagick (for scripts/path_picture.sh only), Icarus Verilog, jq, patch, and rumur for the Murphi models. The IHP SG13G2 kit is read from `$PDK_ROOT` and OpenROAD's platform files from `$FLOW_HOME`, where they lie.
