# Njombe-ORE

Njombe-ORE is the rational-polynomial orthorectification engine of one camera channel of an earth-observation payload processor. It walks a grid of ground cells tile by tile, interpolates each cell's height from a DEM tile, maps the cell through the RPC camera model (20 cubic terms, four polynomials, two radix-4 dividers) to a source line and sample, and resamples a 32-line strip of the source image with a 4x4 cubic-convolution kernel. One 12-bit pixel leaves the east port for every cell. The block is one flat partition in IHP SG13G2 at 140 MHz with nine SRAM macros (eight 256x48 strip banks and one 256x64 DEM bank).

![routed layout](runs/layout-build9.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), the test plan is [doc/verification.rst](doc/verification.rst) and the integration note for a chip team is [doc/handoff.rst](doc/handoff.rst). Runs are recorded in [runs/](runs/index.rst).

Two revisions share these files. The base revision is the frozen RTL, whose STRIP_CTRL reads zero. The eviction-guard revision is the frozen RTL with eco/guard.patch, which make applies to a copy in build/guard/rtl, and it has its own sign-off configuration (signoff/ortho_engine_eco.toml). Its layout is a functional ECO on the base revision's final routed database (`make guard-layout`, runs/guard-eco.rst), with the guard revision's own views in views/guard.

![guard layout](runs/layout-guard-build9.png)

## RTL freeze

The RTL is frozen at commit 3706cf3 (the two-entry line request buffer). At 52% starting utilization its netlist gives a core of 2,018.40 x 1,345.68 um and a die of 2,049.12 x 1,375.92 um. Later RTL changes need a reason from a report, a review or a failing test, given in the commit. Commit 8ee9e36 added two assertions, the last items of ortho_engine and ore_div, which back the two surviving mutants. `make synth` on that RTL wrote a netlist byte for byte equal to the frozen one. Commit 90bef73 repairs the register port, in both revisions, after the testbench's handshake run found a transfer answered twice and the next one lost when a core reset met the acknowledge in its synchronizer (runs/register-port.rst). The outline is unchanged, and both revisions were laid out and signed off again on that RTL.

## Targets and results

Build 9 is the design as it now stands, with the register port repaired (runs/register-port.rst). It is a clean clone of commit 90bef73 in which `make final` ran from an empty build folder at eight threads, with commits up to 89095a7 pulled in before the eco stage and the sign-off steps that read them. The base revision's figures come from `make signoff SIGNOFF_FLAGS=--record` there (sign-off 17). With commit 34e630a pulled in, `make final` there ran the eco stage again and wrote a database byte for byte equal to eco-10's, so those figures stand for the base at commit 2f729f7. The guard revision's figures come from `make signoff-guard SIGNOFF_FLAGS=--record` in a clone of commit 2f729f7, on a copy of that final database (guard-eco-10, guard sign-off 7). Both time standard cells and SRAMs with the kit's Liberty (release 0.1.4). runs/signoff.csv and the views in views/base and views/guard are build 9's.

Release 1.0 was signed off on release build 8 at commit a038b6e (runs/release-1.0.rst), with the platform's copy of the Liberty (release 0.1.3). Its RTL has the register-port fault, so its columns are kept only for comparison.

| target | specification | build 9, base | build 9, guard | release 1.0, base | release 1.0, guard | where |
| --- | --- | --- | --- | --- | --- | --- |
| clk_core period | 7.143 ns (140 MHz), 0.2 ns setup uncertainty, 5% OCV | +0.463 ns setup at the slow corner in the functional mode, +0.780 ns in shift mode | +0.345 ns functional, +0.911 ns shift | +0.065 ns functional (platform Liberty), +1.110 ns shift | +0.055 ns functional, +0.421 ns shift | signoff-17, guard-signoff-7, signoff-13, guard-signoff-3 |
| block's own setup margin | +0.3 ns at the slow corner at sign-off (specification, Layout margins) | +0.463 ns, on the strip manager's base update | +0.345 ns, on the guard's saturating subtract | -0.072 ns with the kit Liberty | -0.082 ns with the kit Liberty | signoff-17, guard-signoff-7, runs/correlation.rst |
| hold, both corners | no violation | +0.050 ns worst (fast corner) | +0.048 ns | +0.080 ns | +0.081 ns | signoff-17, guard-signoff-7, signoff-13, guard-signoff-3 |
| data transition | 1.2 ns in both modes (specification, Clocking and timing budget) | none over | none over | none over | none over | same runs |
| clock transition | 150 ps at the typical corner (sign-off) | 90.1 ps worst | 91.1 ps worst | 129.4 ps worst | 129.4 ps worst | signoff-17, guard-signoff-7, eco-10 |
| residency loop | 0.5 ns of slack to every SRAM and clock-gate enable | +0.633 ns worst over its 395 endpoints, at strip bank 2's A_MEN | +0.622 ns worst over its 395 endpoints | SRAM enables +0.581 ns, clock-gate enables +0.599 ns | SRAM enables +0.571 ns, clock-gate enables +0.529 ns | `make residency-loop-final`, `make residency-loop-guard` |
| clk_core insertion, skew | 2.7 ns, 0.6 ns at the slow corner | 2.392 ns, 0.528 ns | 2.395 ns, 0.514 ns | 2.413 ns, 0.587 ns | 2.416 ns, 0.586 ns | `make clock-report-final`, `make clock-report-guard` |
| cycles per cell, throughput | 40 at most, 3.5 Mcells/s at least | 40.00, 3.50 Mcells/s | 40.00, 3.50 Mcells/s; of the 862 lines that the guard run refetches with GUARD = 0, GUARD = 1, 2 and 3 save 497, 730 and 862 | 40.00, 3.50 Mcells/s | the same | signoff-17, guard-signoff-7 |
| reference model | matched cycle for cycle | twelve runs match in RTL and on both netlists | thirteen runs in twelve simulations, with the guard run | eleven runs | twelve runs | signoff-17, guard-signoff-7 |
| register handshake | each transfer answered once, by its own access, under a core reset in any cycle | the handshake run's 384 cases pass | the same, joined to the registers run | not tested; the fault was there | the same | signoff-17, guard-signoff-7, runs/register-port.rst |
| coverage | 90% of lines and branches | 99.9% of lines, 99.5% of branches | 99.9%, 99.5% | 99.9%, 99.5% | 99.9%, 99.5% | signoff-17, guard-signoff-7 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; the two survivors are backed by assertions | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | signoff-17, guard-signoff-7 |
| cells | about 40,000 logic cells at LANES = 2, 64,000 at most | 49,421 synthesised cells, 41,895 logic cells | 49,833 synthesised cells, 42,305 logic cells | 49,495 synthesised cells, 41,969 logic cells | 50,028 synthesised cells, 42,500 logic cells | signoff-17, guard-signoff-7, `make cell-count` |
| utilization | 52% at the start | 52.08% at floorplan | same floorplan | 52.11% at floorplan, 56.2% placed | 56.4% placed | `make check-floorplan-final` |
| outline | 3:2, die area at most 2,820,000 um2 | core 2,018.40 x 1,345.68 um, die 2,049.12 x 1,375.92 um | same outline (frozen) | the same | the same | signoff-17 |
| module density | under 60% in the strip manager and register areas | strip manager 52.4%, registers 57.1% | strip manager 52.8%, registers 57.3%; every leaf of the two areas has six sinks or fewer | strip manager 52.8%, registers 56.8% | strip manager 53.1%, registers 57.2% | `make check-floorplan-final`, `make check-floorplan-guard` |
| late change | at most 300 cells of the base moved, tree and macros frozen | not applicable | 20 cells moved, 662 added, 206 removed, 37 resized; frozen ports, pins, outline and clock tree pass | not applicable | 9 cells moved, 673 added, 210 removed, 18 resized | guard-signoff-7, runs/register-port.rst |
| scan | eight chains, no clock change | shift simulation through all eight chains passes | the STRIP_CTRL flops join chain 3 (838 flops) at positions 708 and 709; shift simulation through all eight chains passes | passes | passes | `make scan-shift-final`, `make guard-scan-shift` |
| routing | no overflow, no DRC, no antenna | sign-off routing and antenna pass | sign-off routing and antenna pass | pass | pass | signoff-17, guard-signoff-7 |
| static IR drop | 3% per rail | 0.16% (1.93 mV) at 25.25 mW | 0.16% (1.93 mV) at 25.31 mW | 0.18% (2.14 mV) at 24.43 mW | 0.18% (2.14 mV) at 24.49 mW | signoff-17, guard-signoff-7 |
| DRC, LVS | clean | both pass (SRAMs as black boxes) | both pass (SRAMs as black boxes) | both pass | both pass | signoff-17, guard-signoff-7 |
| hand-off views | committed views equal the build | views/base, rebuilt 4 of 4 | views/guard, rebuilt 4 of 4 | rebuilt 4 of 4 | rebuilt 4 of 4 | signoff-17, guard-signoff-7 |
| repeatable build | a rebuild matches the release manifest | no manifest; the tree stage repeats byte for byte | no manifest | no manifest | no manifest | runs/tree-repeat.rst |

## Status

Build 9 holds the register port repaired in both revisions, and both are laid out again and signed off: the base revision in sign-off 17 (SIGNOFF PASS, own checks 7 of 7) and the guard revision in guard sign-off 7 (SIGNOFF PASS, own checks 6 of 6), both with the block's own setup margin of +0.3 ns met (+0.463 and +0.345 ns). The figures above come from those two runs, whose flow files are those of commit 2f729f7; the commits after it change only records and documents. The changes since release 1.0:
- The register port answers each transfer once, by its own access, whatever the timing of a core reset (commit 90bef73, runs/register-port.rst). The testbench's handshake run, with a register master that moves reg_req after the rising edge of clk_hk, failed on the old RTL and passes on both revisions. The specification's Register port and Resets sections and the interface's Register handshake give the repaired rules, and the interface and specification also state four rules at the ports that they had left open (a request held through rst_hk_n, an hk reset inside the core's synchronizer, the cycles of the framing bits, and when a grid is running).
- The tree stage repeats byte for byte (runs/tree-repeat.rst), the GDS and SPEF carry no time of writing, and every layout and view step runs at eight threads.
- Flow and sign-off time with the kit's Liberty (signoff/libraries.toml, runs/correlation.rst), and the SRAM hold delay goes on the short inputs behind a pin (runs/bank-channels.rst).
- The eco stage moves a clock sink whose leaf the router has taken round the bank column to a leaf of its own channel, or gives the leaf a buf_16 where no leaf has room. In build 9 it moved one flop, whose clock slew at the typical corner had read 154.5 ps in sign-off 15, and sign-off 17 reads 90.1 ps at the worst sink (runs/register-port.rst).
- The guard routing repairs the new cones' setup on the extracted routes by sizing only, in rounds on each new extraction until the guard's points reach 0.4 ns, up to round 4 (commit 2f729f7). On build 9 the rounds took them from -0.300 to +0.344 ns, where one round had left +0.125 ns (runs/register-port.rst).
- The layout ECOs list a changed net under its own escaped name. A pin moved between two nets had its nets' names read as Tcl lists, which dropped the escapes of a flattened name's brackets, so the guard routing kept the old wires of u_regs.bus_wdata[1] and left the pin that the patch connected to it open (guard sign-off 5). The guard routing now refuses such a list. The base's eco stage, run again with the fix, wrote the same database as before (commit 34e630a).
- The guard's STRIP_CTRL flops take a leaf of the register port that keeps six sinks or fewer and whose clock arrives within 0.1 ns of the port's median. On build 9 the old rule had taken a leaf of six sinks with the block's earliest clock, which broke the skew target (0.799 ns) and the leaf size (commit 34e630a).

Open:
- Release 1.1: a candidate `make release` from an empty build folder, the publication of its views, figures and manifest, and the clean build of that commit, which must end SIGNOFF PASS for both revisions and match the manifest. Build 9 is not a release build, no manifest is committed, and no second build has been compared with it.
- The write decode still crosses the pair channels. Four placements that keep shared logic out of the channels overflowed in global route or lost the capture registers' read paths (runs/bank-channels.rst).

Build 9's clones were given a link to the locked files, so the lock checks of sign-off 17 and guard sign-off 7 ran, and both pass. signoff/pending holds only the two surviving mutants, whose check passes. No ECO script or patch became unneeded with the new layout: the guard revision is still the layout ECO of runs/guard-eco.rst on the base's final database.

Weaknesses known:
- The tree stage can still put flops of two pair channels on one leaf. The eco stage mends the leaf after routing, from a slew bound of 190 ps at the slow corner that rests on the ratio of typical to slow slew seen in build 9 (0.62 to 0.73).
- Three leaf buffers of clk_core on one net of its tree (clknet_3_7_0_clock_trunk_2) see 172 to 202 ps of slew at their inputs at the typical corner in build 9, timed on sign-off 17's parasitics. Sign-off judges only the clock pins of registers, clock gates and SRAMs, and the eco stage does the same.
- The write decode to the strip banks crosses the pair channels, and its nets are routed round the bank column at several times their estimate.
- The tree stage's 130 ps clock slew bound is a margin found on one build, not a derived one.
- The guard's saturating subtract is the guard revision's worst path, 27 cells deep and 0.045 ns over the block's margin, so later changes in the strip manager have little room there. Its margin rests on repeated sizing rounds, because the resizer times a resized cell's nets on an estimate that read the points 0.135 ns better than the extraction after rerouting; a layout on another base may need all four rounds or miss the margin. A round that loses slack is kept, since the database is not rolled back; the rounds stop after it.
- The flow's crossing paths carry 0.5 ns of extra margin that sign-off does not, and the fast corner's port budgets hang on a reference register that the flow picks with both corners loaded (runs/correlation.rst).
- The handshake run sweeps only core resets with its second master. Housekeeping resets during a transfer are made by the first master in the resets run. One case of the resets run moves the bus before reg_ack, beyond the interface's rule, to check that the bus is taken only at the capture, since no legal transfer can show a second capture now.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ortho_engine.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through detailed placement (synthesis, floorplan, power grid, global placement with scan stitching, detailed placement), `signoff run --early` on the placed database, the floorplan target check, the scan shift simulation, the broken-copy runs of the two assertions (`make assertions-bad`), the guard revision's function checks (`make guard-checks`) and the integration note's pin tables against the committed LEF (`make check-pin-table`) and the manifest check on a small fake build (`make manifest-bad`). The last line counts the steps that passed and failed.

`make` builds the whole flow to GDS and the hand-off views (`build/views/`). `make publish-views` copies the LEF and the three Liberty models into views/base, where they are committed and where sign-off's rebuilt check compares them with the build, and `make pin-table` then writes the integration note's pin tables from that LEF (`make check-pin-table` fails if they differ). `make signoff` then runs the whole `signoff run` on `build/final/ortho_engine.odb` and the project's own checks: the residency loop's setup slack on sign-off's slow-corner parasitics (`make residency-loop-final`), the scan shift simulation, the four-state reset simulation, clk_core insertion delay and skew, the floorplan and scan targets, and the IR feed points of signoff/power_sources.toml against the power grid. Stages are `make synth`, `floorplan`, `pdn`, `place`, `detail`, `cts`, `route`, `eco` and `final`. Each writes `build/<stage>/ortho_engine.odb` and is redone when the content of its inputs changes. The eco stage first moves any clock sink over 190 ps of slew at the slow corner to the nearest leaf of its own clock gate with room, or gives its leaf a buf_16, and routes those leaves again. It then repairs the routed database on extracted parasitics in up to two rounds, and writes any net that its extraction splits again as one ordered tree. Layout and view steps run at a fixed eight threads (`LAYOUT_THREADS`), and `THREADS` sets only sign-off's jobs. The tree stage repeats byte for byte on the same detailed placement (runs/tree-repeat.rst), and no output carries the time of writing. `make manifest` writes release/manifest.sha256 from a build, and `make check-manifest` compares a build with it. `make correlation` and `make correlation-guard` time each revision's final database with both Liberty releases on sign-off's and the eco stage's parasitics (runs/correlation.rst), and scripts/path_picture.sh draws a timing path's cells over the layout. Other targets: `make cell-count`, `make xreset`, `make model` (the Murphi models, outside CI), `make power-sources`, `make scan-shift-<stage>`, `make clock-report-<stage>`, `make check-floorplan-<stage>`, `make transition-count-<stage>` and `make residency-loop-<stage>`, which times every endpoint that hold, restart and fifo_full_q reach in the same cycle and fails under 0.5 ns (`make residency-loop-bad` sees it fail with clk_core 1 ns shorter). For the guard revision: `make guard-rtl`, `guard-checks`, `synth-guard`, `cell-count-guard`, `model-guard`, `publish-views-guard`, which copies build/guard/views into views/guard, and `guard-points`, which compares the two syntheses with every register, clock gate and macro as a cut point and lists the next states that differ (18, and the two STRIP_CTRL flops). `make guard-points-bad` sees it name exactly the two registers whose D nets a copy of the base netlist swaps. `make guard-layout` patches the base's final database (`GUARD_BASE_DB`, build/final/ortho_engine.odb unless set) into the guard revision's (runs/guard-eco.rst), and `make guard-moves-bad` sees its moved-cell limit of 300 fail on a start list shifted one unit east. `make guard-views` writes the guard revision's views into build/guard/views, and `make signoff-guard` runs its whole sign-off (signoff/ortho_engine_eco.toml) and the project's own checks on its database: the residency loop on its sign-off SPEF, the scan shift through the chain file that the ECO traced, the four-state reset simulation of the guard RTL, clk_core insertion and skew, and the floorplan and scan targets. `make release` runs `make signoff` and `make signoff-guard` with sign-off's release bars (`SIGNOFF_FLAGS=--release`).

Required tools: the machine's `signoff` command (version 1.6d), which is the project's sign-off, Yosys with its built-in `read_slang`, OpenROAD, KLayout with its Python module, Verilator 5, ImageMagick (for scripts/path_picture.sh only), Icarus Verilog, jq, patch, and rumur for the Murphi models. The IHP SG13G2 kit is read from `$PDK_ROOT` and OpenROAD's platform files from `$FLOW_HOME`, where they lie.
