Design review
=============

The plan was reviewed before any design work by reading it against the requirements, working concrete cases through it. A second reading of the plan and the requirements added cases S1 to S5. Each row below gives the failing case, its severity, the fix taken into the specification and the test or run that covers it. Test names are runs of the top-level testbench (``+test=NAME``) or project runs recorded under runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A cell needs lines 100 to 103 and line 103 is missing. The frozen read stage keeps reading its banks, the fill may write a bank only when it is not read, and the hold never falls.
     - serious
     - ``stall`` qualifies every SRAM read enable, so the fill owns the banks during a hold. A_MEN and A_REN are endpoints of the loop.
     - Murphi pipeline model; ``misses``; placed timing of the loop to A_MEN (runs/place-3.rst, place-4.rst)
   * - R2
     - A stall between a cell's two reads lets the frozen stage read the second word over the first, so the first word is lost.
     - serious
     - No read while stalled. A_DOUT keeps the last word read, so it is captured after the stall.
     - ``backpressure``; Murphi pipeline model
   * - R3
     - Windows at the image edges name line -1 or wrap to another line's words, and are never resident.
     - serious
     - Every tap is clamped to the image before the compare and the address. Cells outside the image output BACKGROUND and skip the compare.
     - ``edges``
   * - R4
     - The DEM loader is frozen by the stall that the missing tile causes, so no tile ever arrives.
     - serious
     - A missing quad makes a bubble at issue, and the loader never stalls.
     - ``tiles``
   * - R5
     - LANES = 3 with whole polynomials per lane takes 40 cycles, not 27.
     - serious
     - Products are dealt to lanes by index, with a partial sum per polynomial.
     - trial synthesis at LANES = 2, 3 and 4 (runs/); ``workload`` at the chosen LANES
   * - R6
     - A radix-2 divider needs about 24 cycles and misses the 20-cycle interval of LANES = 4.
     - serious
     - Radix-4 dividers, 11 steps, with scale and offset inside the slot.
     - every testbench run through the reference model, which checks each cell's line and sample at the output; placed timing (runs/place-4.rst, no divider path among the failing ones)
   * - R7
     - A loop margin measured at placement disappears after the tree, because clock gates' CLK pins are early.
     - serious
     - The gates' offset is modelled as latency before the tree, and the margin is held with propagated clocks after it.
     - placed timing with gate latency (runs/place-2.rst to place-6.rst); propagated clocks after the tree, +0.611 ns at a clock-gate enable (runs/cts-1.rst)
   * - R8
     - An early SRAM clock plus leaf spread uses 0.7 ns of the 0.6 ns skew budget.
     - serious
     - SRAM clock pins are balanced with the leaves. Input hold is fixed with delay cells in the pin channels.
     - ``make clock-report-cts``, 0.543 ns skew with the SRAM clock pins among the sinks; hold at both corners after the tree (runs/cts-1.rst)
   * - R9
     - A core reset in mid-fill leaves the memory controller's queue running, and its remaining beats are stored as another line.
     - serious
     - rst_core_n is shared with the memory controller's and the DEM cache's ports, as the integration notes say.
     - ``resets``
   * - R10
     - A reset of one side of the register handshake clears the bus while the other side still uses it, so the core writes 0 to address 0.
     - serious
     - The bus registers have no reset. The specification gives the outcome of a reset in each phase of a transfer.
     - ``resets`` (a reset in each cycle of a transfer)
   * - R11
     - Scan shift through a reset synchronizer resets its domain.
     - serious
     - ``ore_reset_sync`` passes its pin through while scan_mode is high.
     - ``make scan-shift-detail`` in CI, which shifts with scan_mode high through every chain, the reset synchronizers' flops included
   * - R12
     - The ECO's new flops find no clock leaf with room under the fanout limit of 8.
     - serious for the ECO
     - Clock leaves in the register and strip-manager areas drive at most six sinks.
     - floorplan and scan target script (density in the ECO area, and 326 clock leaves there at six sinks or fewer after the tree, runs/cts-1.rst); the ECO run's fanout check
   * - R13
     - The SRAM clock-to-output was quoted as 5.50 ns, and the slow Liberty gives 5.57 ns.
     - minor
     - Corrected.
     - placed timing of the capture flops (runs/place-4.rst); routed timing (not yet run)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The ring is full with lines 0 to 31 and the next cell needs lines 40 to 43. The hold freezes the pointer that frees lines, the fill has no free slot, and the engine hangs.
     - serious
     - The compare of the held cell moves the oldest line held to its window in every cycle of the hold, and a window past every line requested restarts the ring.
     - ``jumps``; Murphi message model
   * - S2
     - Loading each DEM tile stops cell issue for 256 cycles, so LANES = 2 gives 41 cycles a cell.
     - serious
     - The next tile loads into quads that the walk has finished with, so a tile change costs nothing while the DEM cache keeps up.
     - ``workload`` (cycles per cell across tile changes)
   * - S3
     - A second image started without a reset is resampled from the first image's lines, which carry the same numbers.
     - serious
     - A start unanchors the ring and discards every line still in flight.
     - ``images``; Murphi message model
   * - S4
     - With a grid wider than one tile the walk needs each tile once per row, while the DEM cache sends each once, so heights are taken from the wrong tile.
     - serious
     - The walk goes tile by tile and the DEM cache sends each tile once. pix_tlast ends a row segment of one tile.
     - ``tiles``
   * - S5
     - A core reset in mid-row leaves the compressor with a partial row that joins the next one.
     - serious
     - The compressor's pix\_ input shares rst_core_n and drops a partial row segment, as the integration notes say.
     - ``resets`` (row framing after a core reset in mid-row)

Review of the eviction guard
----------------------------

The plan for the eviction guard was reviewed later in the same way, against the requirements' late change and the specification, RTL, model, flow and run records of the first full pass. E1, E3 and E5 are answered by the guard revision's RTL, model, testbench and synthesis, and E2, E4 and the layout part of E3 and E5 by its layout ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The guard revision has nothing to be checked against. With GUARD = 2 and lo going from 100 to 99, the RTL hits with base at 98 while a model without the guard restarts, and the request port differs soon after. No run lifts the window by one to three lines, and the Murphi models check guards 1 and 2 only.
     - serious
     - The reference model takes the guard in its base update and STRIP_CTRL in its register map, both chosen by the bench build. The register shadow follows STRIP_CTRL. The guard run lifts the window by G and G + 1 lines for G = 1 to 3 (E1's case among them), jumps past and onto a full ring at GUARD = 3 and checks that a core reset clears GUARD. Guard 3 runs on a larger Murphi ring.
     - ``guard`` on the guard revision passes, and fails at cycle 19,424 against a model without the guard. Coverage 99.885% of lines and 99.481% of branches, mutants 29 of 30 and 19 of 20, with no mutant of the draw in the guard logic, so ten were placed there by hand (verification plan, Eviction guard and Mutants). Murphi: guards 1 and 2 at the models' scale and guard 3 on a ring of six lines pass ``make model-guard`` (specification, Protocol model check).
   * - E2
     - The 0.5 ns loop margin is measured only at the tree stage (+0.534 ns with estimated parasitics), and the worst loop path crosses nets that lost 0.45 to 0.53 ns between estimate and sign-off in earlier runs. The ECO cannot place the loop again to win it back.
     - serious
     - One committed script (``make residency-loop-<stage>``) times the loop on the route, eco and final databases with the eco stage's or sign-off's slow-corner extraction, and ``make residency-loop-guard`` does the same on the guard database with its own sign-off's SPEF. Each fails under 0.5 ns.
     - ``make residency-loop-guard`` on release build 8's guard database with guard-signoff-3's slow-corner SPEF: SRAM enables +0.571 ns, clock-gate enables +0.529 ns, paths from the loop registers +1.307 ns, no endpoint under 0.5 ns. The base revision of the same build: +0.581, +0.599 and +1.352 ns (runs/release-1.0.rst).
   * - E3
     - STRIP_CTRL written through a clock gate of its own, as the set-up registers are, needs one more gate on the frozen tree, late by its own delay against 0.476 ns of skew, and an enable-flop ECO would not match a gated register in the patched RTL.
     - serious
     - STRIP_CTRL is an ungated clk_core register with a write enable, two flops and their select, as the specification states.
     - RTL part: the synthesis of the patched RTL (``make synth-guard``) clocks both ``u_regs.cfg_guard`` flops from clk_core and keeps 162 clock gates, as the base does. Layout part: both flops hang on the register port's leaf clknet_leaf_82_clock_trunk_2_regs, which had two sinks, with no clock cell added. Sign-off's frozen check of the clock tree passes with the two flops as its only exception, and clk_core skew is 0.586 ns on the guard database against 0.587 ns on the base (``make clock-report-guard``).
   * - E4
     - The scan shift simulation reads the placement stage's chain file, so any flop added to a chain makes it fail, and two flops in a middle chain break the stitcher's balance of one flop (837 against 834).
     - serious
     - The STRIP_CTRL flops stand beside the register port and join the shortest clk_core chain. The ECO traces the chains of the patched database into a chain file of its own, which the guard database's shift simulation reads.
     - ``make guard-scan-shift`` on release build 8's guard database: the flops took positions 837 and 838 of chain 3 (840 flops), and all eight chains shift with no wrong bit (runs/guard-eco.rst).
   * - E5
     - The patch brings back the guard logic that synthesis removed in the base (saturating subtract, 17-bit sum and compare, 16-bit select), which the spare groups near the strip manager cannot build. The base eco stage's log counts a cell whose master and place both changed only as resized, so it does not bound the moved instances.
     - serious
     - The ECO is sized from a synthesis of the patched RTL, and new cells are placed beside the strip manager with every existing cell locked. The stage counts every instance of the start whose place changed, whatever its master, and fails above 300, and sign-off's cells_moved goal bounds the same figure.
     - ``make cell-count-guard``: 42,500 logic cells against 41,969 in the base netlist (+531), 5,950 flops against 5,948, and 704,643 um2 of cells against 700,760 um2 (+3,883 um2). The netlist is flat, so the difference also holds cells that the mapping moved elsewhere (211 of it are inverters), and it is larger than the review's estimate of some 150 cells. Layout: the ECO copies 600 cone cells, 32 of them onto spare cells within 50 um, sweeps 206 old cells and legalizes with every existing cell locked. Nine cells of the start moved (the stage's own count and sign-off's cells_moved agree), against the limit of 300 (runs/guard-eco.rst).

Closure of the base revision
----------------------------

The first full pass was read again as a receiving physical design team would read it, from the constraints, worst paths, layout picture, run records and pending list. Each row gives the finding, the change and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - C1
     - Sign-off's extraction split the spare tie net spare_4_1_low1 into two pieces, and the split had been put down to the extraction alone.
     - moderate
     - The router's wire is whole, and the wire ordering that the extraction runs before it extracts leaves the tie pin's path unjoined. The eco stage now counts the pieces of every net in its own extraction and writes a split net again as one ordered tree, marked as ordered. The reroute of every spare tie net is gone.
     - runs/split-net.rst (decoded wire, ordering, resistors, rewrite on rebuild-1); sign-offs 8 and 9 pass parasitics, and the pending row is removed.
   * - C2
     - Data nets were bounded only by Liberty's 2.507 ns table edge; the worst path of sign-off 6 had a 2.17 ns transition.
     - serious
     - A 1.2 ns limit in both modes and in the sign-off configuration, under the slow tables' 1.263 ns point (specification, Clocking and timing budget), repaired from placement on. The eco stage's repair split three nets whose loads passed eight only with their antenna diodes, and a second eco round repairs slew and capacitance on the extracted result.
     - runs/transition-limit.rst: 106 nets over the limit before, none after placement and the tree. Sign-off 8 (one eco round) failed electrical on three nets, 19 pins, worst 1.705 ns; sign-off 9 (release build 5, two rounds) passes it.
   * - C3
     - The residency loop's 0.5 ns margin was measured only after the tree, on estimated parasitics.
     - serious
     - scripts/residency_loop.tcl (``make residency-loop-<stage>``, a step of ``make signoff``) times every endpoint that hold, restart and fifo_full_q reach, on the route, eco and final databases with the eco stage's or sign-off's slow extraction.
     - runs/residency-loop.rst. Release build 5, final database with sign-off 9's SPEF: strip-bank A_MEN +0.222 ns on the fill's write path, which passed the SRAM pin's hold delay cell. With that delay on the short input of the gate ahead of the pin (row C7), release build 6 keeps +0.704 ns at the SRAM enables and +0.654 ns at the clock-gate enables, and the check passes.
   * - C4
     - The two surviving mutants stood on claims that no test checked.
     - minor
     - Each claim is an assertion in the RTL (``no_stall_in_last_phase``, ``rounded_position_fixed``), evaluated in every bench run; the synthesized netlist is unchanged.
     - ``make assertions-bad`` (a step of ``make ci``) sees each fail on a broken copy; verification plan, Mutants.
   * - C5
     - The locked 64,000 cells stood against the requirements' about 32,000.
     - minor
     - The specification plans about 40,000 logic cells at LANES = 2, with 64,000 as a ceiling for synthesis spread (Floorplan).
     - runs/cell-count.rst; sign-off size passes (49,495 synthesized cells).
   * - C6
     - 10,448 of 37,074 timed endpoints are under an exception, with no account of why.
     - moderate
     - The specification's Constraints section gives the endpoints of each exception and why that many. None covers more than its reason.
     - Sign-off's own per-exception counts on rebuild-1; specification, Constraints.
   * - C7
     - The register area was 60.0% dense against under 60%, and every clock buffer was a buf_16, a tenth of the register area's cells in its own bins.
     - moderate
     - Leaf buffers that drive only flops are buf_8. The tree stage's clock slew repair now judges 130 ps at the slow-corner estimate and runs again after the last legalization, since release build 6 left one flop at 157.84 ps.
     - runs/cts-6.rst: register area 56.8%, cell area -35,300 um2, power -2.07 mW, skew 0.566 ns (release build 6); signoff-10 failed clock slew on one pin, and release build 7 (signoff-11) passes clock slew and every other check: SIGNOFF PASS.

The guard revision's layout ECO answers rows E2 to E5, and release build 8 signs off both revisions (runs/release-1.0.rst).

Review of release 1.1
---------------------

The plan for release 1.1 was read once against the requirements and the records of release 1.0 (commit 0c9703f). It asks that a rebuild from committed files give the signed-off databases, that the flow and sign-off time with one library, and that both revisions keep +0.3 ns of setup slack. Rows F1 to F5 give what that reading found and where each stands. The two clean builds of the release have not run yet, so F1 and F5 are open.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The GDS can never match a manifest, because the stream script writes the time into it.
     - serious
     - flow/stream.py writes the GDS with KLayout's time stamps off, and the SPEF files get a fixed date. scripts/manifest.py lists the SHA-256 of 40 files of both revisions (``make manifest``, ``make check-manifest``).
     - Two streams of release build 8's DEF a minute apart are byte-equal and equal that build's layout by XOR (runs/tree-repeat.rst). ``make manifest-bad`` in CI. The manifest check of the two clean builds has not run.
   * - F2
     - The guard revision cannot reach +0.3 ns if only macro-input paths are worked. On build 7's base the guard ECO ended at +0.268 ns, limited by the guard's saturating subtract into ``u_strip.base[13]_reg``.
     - serious
     - The guard routing repairs the new cones' setup on the extracted routes with 0.4 ns of margin (flow/guard_route.tcl), by sizing, in rounds on each new extraction up to round 4 (commit 2f729f7).
     - guard-eco-4 on dev build d1's base: one round took the points from -0.151 to +0.270 ns, and guard-signoff-4 (parasitics, slack and frozen only) reads +0.2705 ns on the subtract into ``u_strip.base[13]_reg``, 0.030 ns short (runs/release-1.1.rst). guard-eco-10 on build 9's base: four rounds took them from -0.300 to +0.344 ns, and guard-signoff-7 passes with +0.345 ns (runs/register-port.rst). Met on build 9; the release builds have not run.
   * - F3
     - The margins of the tree and eco stages were tuned with the library gap inside them, so the library must change before the margin work is judged.
     - moderate
     - Sign-off reads the kit's Liberty (signoff/libraries.toml). The margins are derived again in the specification (Clocking and timing budget, Layout margins).
     - runs/correlation.rst: the whole base gap of 0.137 ns at the slow corner is the library, and the extraction adds nothing. Dev build d1 ends the eco stage at +0.407 ns with the stages' margins unchanged, and its sign-off reads +0.4075 ns.
   * - F4
     - One matching pair of builds proves nothing (build 6 repeated cts-7, builds 7 and 8 did not), and the 0.38 ns came from a resizer choice on the path itself.
     - serious
     - The tree stage inserts its SRAM hold delay cells in pin-name order, where it had sorted pin objects by address, and every layout step runs at a fixed eight threads.
     - runs/tree-repeat.rst: cts-10 and cts-11 differ from the SRAM hold step on; cts-12 to cts-14 are byte-equal, and so are cts-15 to cts-18 of the stage as it now stands.
   * - F5
     - The first build of 1.1 cannot pass rebuilt and record against release build 8's views and figures, and a manifest cannot check the build it came from.
     - moderate
     - The release is two builds: a candidate whose views, figures and manifest are committed, and a clean build of that commit that must pass everything and match the manifest.
     - Neither build has run. Dev build d1's sign-off (runs/release-1.1.rst) fails rebuilt and record, as F5 expects.
