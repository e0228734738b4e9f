# Njombe-ORE

Njombe-ORE is the rational-polynomial orthorectification engine of one camera channel of an earth-observation payload processor. It walks a grid of ground cells tile by tile, interpolates each cell's height from a DEM tile, maps the cell through the RPC camera model (20 cubic terms, four polynomials, two radix-4 dividers) to a source line and sample, and resamples a 32-line strip of the source image with a 4x4 cubic-convolution kernel. One 12-bit pixel leaves the east port for every cell. The block is one flat partition in IHP SG13G2 at 140 MHz with nine SRAM macros (eight 256x48 strip banks and one 256x64 DEM bank).

![placed layout](runs/placement.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the test plan is [doc/verification.rst](doc/verification.rst). Runs are recorded in [runs/](runs/index.rst).

## Targets and results

Figures come from `make ci` on a clean checkout of commit 6d51008 (bench, mutants and placement, runs/place-5.rst), except the cell count, which is from `make cell-count` on commit 06b7d8a, whose synthesis differs only in two read indices (runs/cell-count.rst). Timing is at the slow corner (1.08 V, 125 C) with placement parasitics and ideal clocks.

| target | specification | measured | where |
| --- | --- | --- | --- |
| clk_core period | 7.143 ns (140 MHz), setup uncertainty 0.2 ns, 5% OCV | WNS -0.559 ns, TNS -11.97 ns after detailed placement (goal before the tree: -0.36 ns) | place-5 |
| residency loop | single cycle, 0.5 ns of slack to every SRAM and clock-gate enable | single cycle (registered `hold`); +0.478 ns at the strip banks' A_MEN, +2.10 ns on the `stall` branch itself | place-5, place-3 |
| cycles per cell | 40 at most | 40.00 in one tile and 40.00 across tile changes | bench, workload |
| throughput | 3.5 Mcells/s at least | 1000 / (7.1428 x 40) = 3.50 Mcells/s | bench, workload |
| reference model | matched cycle for cycle | all ten runs match in every cycle | bench |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 (survivors listed) | mutants |
| cells | about 32,000 (estimate) | 40,118 logic cells at LANES = 2, the nearest of 2, 3 and 4 | cell-count |
| utilization | 52% at the start | 52.07% at floorplan, 54% placed | place-4, place-5 |
| outline | 3:2, long side east-west | core 2,007.36 x 1,338.12 um (1.5001), die 2,038.08 x 1,368.36 um | place-4 |
| signal layers | Metal1 to Metal5, TopMetal2 empty | held by the flow and the floorplan check | place-4 |
| static IR drop | 3% per rail | 0.42% VDD, 0.33% VSS (estimate at placement, not sign-off) | spec, Power grid |
| clk_core skew, insertion | 0.6 ns, 2.7 ns | not built yet | |
| hold, both corners | no violation | not timed yet | |
| DRC, LVS, antennas | clean | not routed yet | |

## Status

The design is not signed off. This is the trial-netlist stage: the full-size RTL, its reference model and testbench, the constraints, and the flow through detailed placement.

Closed:
- Specification, interface and the review table, with the cases of the second reading of the plan settled in the specification and tested.
- The Murphi models of the strip protocol (`make model`, 27,260 and 125,154 states, no error).
- Full-size RTL at LANES = 2 with the reference model matched cycle for cycle in all ten testbench runs, and the mutants check passing.
- Floorplan, power grid, pins and placement, with the floorplan target check and the four-state reset check in CI.

Open (each figure stands in signoff/pending):
- Placed WNS of -0.559 ns against the -0.36 ns goal before the tree, set by the lreq_ready port, which is not registered near its pin as the plan asks; and +0.478 ns at the strip banks' A_MEN against 0.5 ns.
- Four surviving mutants on commit 6d51008, listed in doc/verification.rst.
- The locked planned size of 64,000 cells is twice the requirements' estimate of about 32,000, and stands as a possible misstatement of the limits.
- Scan stitching, the clock tree, timing repair, routing, GDS and the whole sign-off run, with the project's scan shift, skew and insertion scripts. The SDC is timed in both modes only in the early run so far.
- Coverage in CI and RTL freeze.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ortho_engine.toml --only lock,design,bench,mutants`, the four-state reset simulation, the flow through detailed placement (synthesis, floorplan, power grid, global and detailed placement), `signoff run --early` on the placed database and the floorplan target check. The last line counts the steps that passed and failed.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make detail` (each stage writes `build/<stage>/ortho_engine.odb` and is redone when the content of its inputs changes), `make cell-count` (LANES = 2, 3 and 4), `make xreset`, `make model` (the Murphi models, outside CI) and `make signoff`.

Required tools: the machine's `signoff` command (version 1.6d), which is the project's sign-off, Yosys with its built-in `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, jq, and rumur for `make model`. The IHP SG13G2 kit is read from `$PDK_ROOT` and OpenROAD's platform files from `$FLOW_HOME`, where they lie.
