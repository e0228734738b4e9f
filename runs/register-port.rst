Register port under a core reset
================================

A core reset that fell while the core's acknowledge was already in the clk_hk synchronizer let reg_ack rise and fall again while reg_req was still high. ``req_hk`` was cleared only at an edge that saw reg_req low with reg_ack high, so a master that lowered reg_req after the edge at which it saw reg_ack never met that edge, and ``req_hk`` stayed set. After the release the core made the answered access again on the reset register file, and its acknowledge answered the master's next transfer, which the clk_hk side had never captured. A read of LON0 then returned the data of an earlier read of STEP. With reg_req held past reg_ack the same reset gave a second acknowledge in one transfer.

Fix
---

Commit 90bef73 changes the clk_hk side of ``ore_regs`` in both revisions (the guard patch keeps its three hunks at new line numbers):

* ``req_hk`` is cleared at the answer, the edge at which reg_ack rises, so the core is never asked again for an answered access;
* reg_ack falls at an edge that sees reg_req low, and no longer when the synchronized acknowledge falls;
* a request is captured only while reg_ack and the synchronized acknowledge are both low.

The reference model follows the same rules. The specification (Register port, Resets) derives the 12-cycle minimum of rst_core_n again: an acknowledge already in the first synchronizer flop reaches ``req_hk`` within three clk_hk edges (60 ns), before the core's request synchronizer leaves an 85.7 ns reset.

Tests before the fix
--------------------

The testbench gained a second register master, which samples reg_ack at the rising edge of clk_hk and changes its inputs 1 ns after it, a monitor of reg_ack against reg_req in every run, and the handshake run, which sweeps a 12-cycle core reset over every clk_hk cycle of a write and a read at three phases, with reg_req lowered at once or held 40 cycles (doc/verification.rst, Register handshake). Built against the RTL and model of commit b0ee7df, every run of the bench fails at cycle 47, on the monitor's rule that reg_ack falls at the first edge that sees reg_req low. Copies of the testbench with checks taken out show the fault behind that rule. Every case with reg_req lowered at once passes in all of them, so only the held mode meets the fault.

=====================================================  ==================================================================
checks taken out of the copy                           first failure of the handshake run on commit b0ee7df
=====================================================  ==================================================================
none                                                   reg_ack stayed high at an edge that saw reg_req low (cycle 47)
the fall of reg_ack at the first edge                  reg_ack fell at an edge that saw reg_req high (cycle 16,101, write
                                                       held, reset 3 cycles after the request)
both rules on the fall of reg_ack                      reg_ack rose twice in one transfer on LAT0 (cycle 16,116)
the same and the count of rises                        LAT0 reads the write made again after the release (cycle 16,324)
the same and the read of LAT0                          reg_ack rose at an edge that saw reg_req low (cycle 23,533, write
                                                       held, reset 37 cycles after the request)
every rule on reg_ack and the read of LAT0             LON0 reads the value of STEP (cycle 23,809, write held, reset 38
                                                       cycles after the request)
=====================================================  ==================================================================

The old resets run did not show the fault because its register driver changes reg_req at the falling edge of clk_hk, before the rising edge at which reg_ack fell, so ``req_hk`` was always cleared.

With the fix the repair left mutant ``!req_hk`` stuck at 1 in ``u_regs.capture`` unseen by every legal transfer (28 of 30 caught). The resets run now moves the bus one cycle after the capture of a write raised during a core reset, which the interface does not allow, to check the specification's rule that the bus is taken only at the capture (doc/verification.rst, Mutants). Both revisions then catch 29 of 30 mutants and 19 of 20 in control logic, with the survivors of before.

Layout of both revisions
------------------------

Build 9 is a clean clone of commit 90bef73 in which ``make final`` ran from an empty build folder at eight threads. The outline and the stage scripts up to the route stage are those of commit ec7a7ca, and the later commits that the runs below name were pulled into the clone before the steps that read them. Synthesis gave 49,421 cells with buffers and 41,895 logic cells, against 49,495 and 41,969 before the repair.

=====================  =======================  ==============  ==========================================
run                    setup, slow (ns)         hold (ns)       note
=====================  =======================  ==============  ==========================================
cts-20                 +0.295                   +0.070 (fast)   794 SRAM hold delay cells
route-11               +0.408                   +0.005 (fast)   the route stage's own extraction
eco-8                  +0.280                   +0.050 (fast)   the eco stage of commit 90bef73
signoff-15             +0.4586                  +0.0494         clocks fail: u_strip.plan_slot[5]_reg,
                                                                154.5 ps at the typical corner
eco-9                  +0.280                   +0.050 (fast)   the leaf buffer made a buf_16
signoff-16             +0.4586                  +0.0504         SIGNOFF PASS; own check of skew fails,
                                                                0.622 ns against 0.6 ns
eco-10                 +0.280                   +0.050 (fast)   the flop moved to the leaf of its channel
signoff-17             +0.4630                  +0.0498         SIGNOFF PASS, own checks 7 of 7
=====================  =======================  ==============  ==========================================

Sign-off 15 failed one item of its clocks check, at the flop that the eco stage now mends:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 464 s
           fail slew/func/typ_1p20V_25C: 154.5 ps (at most 150), u_strip.plan_slot[5]_reg/CLK; 1 of 5948 pins over

The tree stage had put that flop, which stands in the pair channel between strip banks 6 and 2, on a leaf with two flops of the channel between banks 5 and 1. The router took the leaf out of the column and back, 935 um of wire for a span of 380 um, where the tree stage's estimate had read 86 ps at the slow corner. A buf_16 on that leaf (eco-9) brought the slew down to 121 ps at the typical corner, but the flop kept the block's latest clock arrival, 2.486 ns, and the skew of clk_core read 0.622 ns in sign-off 16's own checks. The eco stage now moves such a sink to the nearest leaf of its own clock gate that has room (eco-10), here the leaf of the three other plan_slot flops in its channel, and routes and extracts the two leaves again before its timing repair:

.. code-block:: text

   clock slew: u_strip.plan_slot\[5\]_reg moved from clknet_split_16 to clknet_split_15
   clock slew: 1 sinks moved and 0 leaf buffers resized over 0.19 ns at the slow corner
   routing result, round clock: 0 violations, 0 antenna nets
   clock slew after the clock step: 0.145 ns at the slow corner

Sign-off 17 is ``make signoff SIGNOFF_FLAGS=--record`` on eco-10's final database, after ``make views`` and ``make publish-views``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 493 s
   PASS  drc          3 of 3 items passed, 2192 s
   SIGNOFF PASS ortho_engine: 30 passed; not applicable: frozen, levels, faults, record
   residency loop: worst slack 0.633 ns at u_strip.g_bank[2].u_sram.u_macro/A_MEN, 395 endpoints, 0 under 0.500 ns
   PASS clk_core within 2.7 ns insertion and 0.6 ns skew
   7 passed, 0 failed

Its worst setup path is ``phase[1]_reg`` to ``u_strip.base[10]_reg/D`` at +0.463 ns, and its worst hold path ``u_strip.plan_slot[11]_reg`` to strip bank 5's A_ADDR[7] at +0.050 ns. The worst clock slew of a sink is 90.1 ps at the typical corner, at ``u_coef_file.g_word[41].value[22]_reg``. clk_core's insertion is 2.392 ns and its skew 0.528 ns. Power is 25.25 mW and the static IR drop 0.16% (1.93 mV). The record check is not applicable in a run that writes the record.

The guard layout ECO stopped on build 9's first final database (guard-eco-5) in the second round of its routing step:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'eco_70937/Y' and net 'eco_25826' at grid (925200, 565200): found route to 1 pins, expected 2

With the extracted parasitics read, the resizer builds its buffer trees from global routes, and those of the patch's renewed nets stop short of their pins. The second round now only sizes cells (commit 3a23742). On the same base it then took the guard's points from -0.240 to +0.203 ns in the flow's timing (guard-eco-6), and on eco-9's base from -0.213 to +0.121 ns (guard-eco-7). Both bases were replaced, and neither guard layout was signed off. guard-eco-8 is the guard layout on eco-10's final database:

.. code-block:: text

   points: setup WNS slow -0.313 ns after round 1, against a margin of 0.4 ns
   after: setup WNS slow 0.168 fast 2.067, hold WNS slow 0.166 fast 0.048 ns, violators setup 0 hold 0 slew 0 capacitance 0
   build/guard/final/ortho_engine.odb: 15 instances of the start moved, 1492 removed, limit 300 moved
   PASS moved cells

It added 658 cells, removed 206 and resized 30, and used 29 spare cells within 50 um of their cones. The two STRIP_CTRL flops went on clknet_leaf_33_clock_trunk_2 (six sinks before) and into chain 3, the shortest on clk_core with 838 flops, at positions 545 and 546. Guard sign-off 5 is ``make signoff-guard SIGNOFF_FLAGS=--record`` after ``make guard-views`` and ``make publish-views-guard``, in a second clone of the same commit with ``GUARD_BASE_DB`` on a copy of eco-10's final database. It fails on one net:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 236 s
           fail slow_1p08V_125C: 1 of 55435 loaded nets have no or partial parasitics (unrouted or open?): u_regs.bus_wdata\[1\]
   FAIL  routing      5 of 6 items passed, 484 s
           fail opens: 1 of 55451 signal nets open: u_regs.bus_wdata[1] (spare_4_0_8/A0 on Metal1 at 711.288 84.820 um does not reach place15704/A)
   FAIL  lvs          10 of 11 items passed, 791 s
           fail opens: 1 opens: u_regs.bus_wdata[1] is in 2 pieces, the smallest with spare_4_0_8/A0 (711.36, 85.05)

The patch connected the A0 pin of spare mux spare_4_0_8 to ``u_regs.bus_wdata[1]``, and the routing step left the pin off the net's wire. The patch session's list of touched nets, which the routing step reads, holds this net as ``u_regs.bus_wdata[1]``, where every other bracketed name in it is escaped (``u_regs.bus_wdata\[0\]``). We have not yet traced how that name arose or why the routing step then kept the net's old wire. The three failing items stand in signoff/pending. Every other check of guard sign-off 5 passes, with setup +0.168 ns from ``u_rpc.s3_line[1]_reg`` to ``u_strip.base[11]_reg/D`` (the guard's saturating subtract), +0.905 ns in shift mode and hold +0.048 ns, timed with the partial parasitics of that one net.

The project's own checks of the guard layout pass 2 of 6 (the scan shift through all eight chains and the four-state reset simulation):

.. code-block:: text

   FAIL 1 partially unannotated drivers with loads after reading build/signoff/ortho_engine_eco/parasitics/slow_1p08V_125C.spef, first u_regs.bus_wdata\[1\]_reg/Q
   insertion 2.395 ns (latest arrival, u_strip.plan_slot\[1\]_reg/CLK)
   earliest  1.597 ns (u_regs.cfg_guard\[1\]_reg/CLK)
   FAIL clk_core skew 0.799 ns over 0.6 ns
   FAIL clock_leaves           1 of 324 leaves over six sinks, first: clknet_leaf_33_clock_trunk_2 8
   2 passed, 4 failed

The residency loop reads +0.624 ns, but its check stops on the open net's driver. The layout ECO put the STRIP_CTRL flops on the leaf with room nearest the register port on the shortest chain, and in build 9 that leaf already had six sinks and the block's earliest clock, so the skew and the leaf size fail. The patch session admits a leaf while its sinks and the new flops number eight at most, where the floorplan check allows a register-port leaf six, and it does not look at the leaf's clock arrival. Neither miss was seen on release build 8, where the same rule chose another leaf. Each miss stands in signoff/pending, and the guard revision of build 9 is not signed off.

The guard revision's misses
---------------------------

The open net came from the eco steps' list of changed nets. For a pin moved from one net to another, ``changed_nets`` joined the two names with ``concat``, which reads each name as a Tcl list and drops the backslashes that escape a flattened name's brackets. The patch reconnected the spare mux's A0 pin, so ``u_regs.bus_wdata\[1\]`` was listed as ``u_regs.bus_wdata[1]``; the routing step's ``findNet`` then missed it, and the net kept its old wires, which do not reach the new pin. Commit 34e630a appends each name as it stands, and the guard routing now refuses a list with a name that the database knows only in its escaped form. A copy of the guard routing's first 38 lines, run on guard-eco-8's patched database and list, stops at that check:

.. code-block:: text

   Error: gr_head.tcl, 38 touched net coef_rindex[0] is listed without the escapes of its database name

So a second net, ``coef_rindex[0]``, had been passed over too, on which no check of guard sign-off 5 failed. The base revision's eco stage uses the same list. With the fix, ``make final`` in build 9's base clone ran the eco stage again, and its database came out byte for byte equal to eco-10's, so no final, view or sign-off figure of the base changed.

The same commit changes the choice of the STRIP_CTRL flops' leaf. A leaf must keep six sinks or fewer with the new flops, the floorplan's rule for the register port, and its latest clock arrival must lie within 0.1 ns of the median arrival at the register port's clk_core registers (2.041 ns on build 9). Three leaves with room arrive outside that window, among them the one that guard-eco-8 took. On build 9 the rule takes ``clknet_split_0`` (three sinks before, latest arrival 2.013 ns), and the flops enter chain 3 at positions 708 and 709.

Guard layouts on eco-10's final database
----------------------------------------

All four are ``make guard-layout`` on the same copy of eco-10's final database, at eight threads.

==============  ===============================================  =============  ===========================================
run             change                                           points, flow   sign-off
==============  ===============================================  =============  ===========================================
guard-eco-9     commit 34e630a (escaped names, leaf rule)        +0.125 ns      guard-signoff-6: SIGNOFF PASS, setup +0.125 ns
trial           as guard-eco-9, patch session setup margin 1.2   +0.046 ns      not run
trial           as guard-eco-9, second round margin 0.8          +0.156 ns      not run
guard-eco-10    commit 2f729f7 (sizing rounds repeated)          +0.344 ns      guard-signoff-7: SIGNOFF PASS, setup +0.345 ns
==============  ===============================================  =============  ===========================================

guard-signoff-6 ended SIGNOFF PASS with 31 checks passed and the project's own checks 6 of 6, but its setup of +0.125 ns, from ``u_regs.cfg_guard[1]_reg`` through the guard's saturating subtract into ``u_strip.base[11]_reg``, stayed under the block's own margin of 0.3 ns. The subtract is 27 cells deep. Timed in a session of its own, its path from ``u_rpc.s3_line[1]_reg`` read +0.472 ns on guard-eco-9's patched database with the placement estimate, and -0.299 ns on the extraction after the first routing round, each stage's load 10 to 20% above the estimate. The second round sized 23 cells to +0.260 ns on the resizer's timing, which times a resized cell's nets on an estimate, and the extraction after rerouting read +0.125 ns.

Two trial layouts, neither kept: with a setup margin of 1.2 ns in the patch session the repair ended with its worst endpoint at +0.480 ns on a path of held cells, the subtract's estimate stayed at +0.479 ns, and the layout ended at +0.046 ns; a margin of 0.8 ns in the second round ended at +0.156 ns. Commit 2f729f7 instead repeats the sizing round on each new extraction, up to round 4, while the points stay under 0.4 ns and each round gains 0.02 ns or more. guard-eco-10:

.. code-block:: text

   points: setup WNS slow -0.300 ns after round 1, against a margin of 0.4 ns
   points: setup WNS slow 0.125 ns after round 2, against a margin of 0.4 ns
   points: setup WNS slow 0.275 ns after round 3, against a margin of 0.4 ns
   points: setup WNS slow 0.344 ns after round 4, against a margin of 0.4 ns
   points: margin not reached after round 4, the last
   build/guard/final/ortho_engine.odb: 20 instances of the start moved, 1526 removed, limit 300 moved
   PASS moved cells

Rounds 2 to 4 resized 24, 14 and 4 cells. Against the start's instance list the final database has 662 cells added, 206 removed and 37 resized, and 20 cells of the start moved; 29 spare cells were used within 50 um of their cones. Guard sign-off 7 is ``make signoff-guard SIGNOFF_FLAGS=--record`` after ``make guard-views`` and ``make publish-views-guard``, in a clone of commit 2f729f7 with ``GUARD_BASE_DB`` on the copy of eco-10's final database:

.. code-block:: text

   SIGNOFF PASS ortho_engine_eco: 31 passed; not applicable: levels, faults, record
   setup/func/slow_1p08V_125C pass 0.34456 ns (at least 0), u_regs.cfg_guard[1]_reg/Q to u_strip.base[11]_reg/D
   hold/func/fast_1p32V_m40C pass 0.047754 ns (at least 0), u_strip.plan_slot[11]_reg/Q to u_strip.g_bank[5].u_sram.u_macro/A_ADDR[7]
   routing opens pass 0 of 55454 signal nets open
   residency loop: worst slack 0.622 ns at u_strip.g_bank[2].u_sram.u_macro/A_MEN, 395 endpoints, 0 under 0.500 ns
   skew      0.514 ns over the late arrivals, 0.443 ns over the early ones
   PASS clock_leaves           324 leaves, six sinks or fewer
   6 passed, 0 failed

Setup in shift mode is +0.911 ns, the worst clock slew 91.1 ps at the typical corner, clk_core's insertion 2.395 ns, power 25.31 mW and the static IR drop 0.16% (1.93 mV). views/guard and the guard rows of runs/signoff.csv come from guard sign-off 7, and signoff/pending holds no row of the guard revision. The guard's subtract is still its worst path, with 0.045 ns over the block's margin.
