# Njombe-ORE

Njombe-ORE is the rational-polynomial orthorectification engine of one camera channel of an earth-observation payload processor. It walks a grid of ground cells tile by tile, interpolates each cell's height from a DEM tile, maps the cell through the RPC camera model (20 cubic terms, four polynomials, two radix-4 dividers) to a source line and sample, and resamples a 32-line strip of the source image with a 4x4 cubic-convolution kernel. One 12-bit pixel leaves the east port for every cell. The block is one flat partition in IHP SG13G2 at 140 MHz with nine SRAM macros (eight 256x48 strip banks and one 256x64 DEM bank).

![routed layout](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the test plan is [doc/verification.rst](doc/verification.rst). Runs are recorded in [runs/](runs/index.rst).

## RTL freeze

The RTL is frozen at commit 3706cf3 (the two-entry line request buffer). At 52% starting utilization its netlist gives a core of 2,018.40 x 1,345.68 um and a die of 2,049.12 x 1,375.92 um. Later RTL changes need a reason from a report, a review or a failing test, given in the commit.

## Targets and results

The layout figures come from one build of the RTL of 3706cf3 with the flow of commit 7b2e155 (runs place-6, cts-1, route-3 and signoff-1), and the sign-off figures from the whole `signoff run` of that routed database (signoff-1). Bench, coverage and mutants are from the same run. The cell count is from `make cell-count` on commit 06b7d8a (runs/cell-count.rst).

| target | specification | measured | where |
| --- | --- | --- | --- |
| clk_core period | 7.143 ns (140 MHz), 0.2 ns setup uncertainty, 5% OCV | sign-off: one endpoint misses setup by 0.177 ns at the slow corner (a register-port crossing bounded at 7 ns); every clk_core register path meets it | signoff-1 |
| hold, both corners | no violation | sign-off: one SRAM address pin misses by 3.8 ps at the fast corner; reset removal misses by 0.201 ns in the shift mode | signoff-1 |
| placed timing | about -0.36 ns before the tree | +0.080 ns after detailed placement | place-6 |
| residency loop | 0.5 ns of slack to every SRAM and clock-gate enable | +1.396 ns placed, +0.611 ns after the tree | place-6, cts-1 |
| clk_core insertion, skew | 2.7 ns, 0.6 ns at the slow corner | 2.236 ns, 0.565 ns on the routed database (`make clock-report-final`) | route-3 |
| cycles per cell | 40 at most | 40.00 in one tile and 40.00 across tile changes | signoff-1, bench |
| throughput | 3.5 Mcells/s at least | 1000 / (7.1428 x 40) = 3.50 Mcells/s | signoff-1, bench |
| reference model | matched cycle for cycle | all eleven runs match in every cycle | signoff-1, bench |
| coverage | 90% of lines and branches | 99.9% of lines, 99.5% of branches | signoff-1 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (two survivors that cannot change an output) | CI on 5cf0226 |
| cells | about 32,000 (estimate) | 40,118 logic cells at LANES = 2, the nearest of 2, 3 and 4 | cell-count |
| utilization | 52% at the start | 52.02% at floorplan, 56% after the tree | place-6, cts-1 |
| outline | 3:2, long side east-west | core 2,018.40 x 1,345.68 um (1.4999), die 2,049.12 x 1,375.92 um | place-6 |
| scan | eight chains, no clock change | 7 x 835/834 on clk_core, 79 on clk_hk; shift simulation passes on the routed database | place-6, signoff-1 |
| routing | no overflow, no DRC, no antenna | 0 overflow, 0 router violations, 0 antenna nets; sign-off routing and antenna pass | route-3, signoff-1 |
| signal layers | Metal1 to Metal5, TopMetal2 empty | sign-off routing passes with Metal5 as the top layer | signoff-1 |
| electrical | Liberty and SDC limits | slew at SRAM inputs up to 2.08 ns against 0.595 ns (160 pins at the slow corner) | signoff-1 |
| static IR drop | 3% per rail | 0.58% (6.96 mV) at 27.04 mW on the workload, fed at the chip's TopMetal2 crossings | signoff-1 (run 2) |
| DRC, LVS | clean | LVS passes (SRAMs as black boxes); DRC fails 336 well markers at the macro edges, where the 1 um keep-out is under the 3.2 um the rules need | signoff-1 |

## Status

The design is not signed off. The first full pass has reached a routed GDS, and the whole sign-off run of it is recorded in runs/signoff-1.rst. Every miss stands in signoff/pending with its figure and cause.

Closed:
- Specification, interface, review table, Murphi models, reference model, full-size RTL and testbench (eleven runs), with coverage and mutants in CI.
- RTL freeze at 3706cf3, with the outline above.
- Scan chains stitched by location, with the project's shift simulation through every chain in CI and on the routed database.
- Clock tree with a placed trunk, within the insertion and skew targets, and the ECO area's clock leaves at six sinks or fewer.
- Global and detailed routing with no overflow, no router violation and no antenna violation; fill without decap; GDS.
- Hand-off views: `make views` writes the LEF abstract, a Liberty model and SPEF for each corner (each corner in its own OpenROAD process), both netlists and the SDC.

Open (each stands in signoff/pending):
- Slew at the SRAM inputs: the SRAM hold delay cells drive the pins directly, and slew repair does not run after them.
- Setup of the register port's read path into `read_core` (-0.177 ns against its 7 ns bound), 3.8 ps of hold at one SRAM address pin, and 0.201 ns of removal from rst_core_n in the shift mode.
- Port buffers: 79 ports meet logic without a buffer.
- Gate-level simulation from random start states: a register-port read at the end of the first reset differs.
- The RTL match check: 265 MAC-lane registers differ where synthesis merged the two lanes' equal registers; the netlist equals the synthesised one.
- DRC: well markers (NW.b1, NBL.c, NBL.d) where cells stand 1 um from the macros; the macro keep-out must grow to at least 3.2 um.
- `make signoff` has not been run from a clean checkout; the figures come from a build of the committed scripts.
- Two surviving mutants, and the locked planned size of 64,000 cells against the requirements' about 32,000.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ortho_engine.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through detailed placement (synthesis, floorplan, power grid, global placement with scan stitching, detailed placement), `signoff run --early` on the placed database, the floorplan target check and the scan shift simulation. The last line counts the steps that passed and failed.

`make` builds the whole flow to GDS and the hand-off views (`build/views/`). `make signoff` then runs the whole `signoff run` on `build/final/ortho_engine.odb` and the project's own checks: the scan shift simulation, the four-state reset simulation, clk_core insertion delay and skew, the floorplan and scan targets, and the IR feed points of signoff/power_sources.toml against the power grid. Stages are `make synth`, `floorplan`, `pdn`, `place`, `detail`, `cts`, `route` and `final`; each writes `build/<stage>/ortho_engine.odb` and is redone when the content of its inputs changes. The flow runs at eight threads (`THREADS`), and its results repeat at a fixed thread count. Other targets: `make cell-count`, `make xreset`, `make model` (the Murphi models, outside CI), `make power-sources`, `make scan-shift-<stage>`, `make clock-report-<stage>` and `make check-floorplan-<stage>`.

Required tools: the machine's `signoff` command (version 1.6d), which is the project's sign-off, Yosys with its built-in `read_slang`, OpenROAD, KLayout with its Python module, Verilator 5, Icarus Verilog, jq, and rumur for `make model`. The IHP SG13G2 kit is read from `$PDK_ROOT` and OpenROAD's platform files from `$FLOW_HOME`, where they lie.
