Towards release 1.1
===================

Release 1.1 needs a candidate build from an empty build folder and a clean build of the candidate's commit. Neither has run. This record holds the dev build that tried the base revision's changes at full size, and the guard layout on it.

Dev build d1
------------

d1 is a clone of commit 0d2b199 with release build 8's synthesis, floorplan and power grid copied in (their stamps matched, so they were not redone) and ``make final`` from placement on, at eight threads. Its global placement carried channel fences that OpenROAD did not read, as its log shows: the placement log equals release build 8's line for line, and the placement is therefore release build 8's. Its tree stage is that of commit ec7a7ca apart from the count of delay cells that it prints (682 in its log, a count of sites found rather than of cells placed). Sign-off 14 is ``make signoff`` in the same clone, with the kit's Liberty.

=====================  =======================  ==============  ============  ================================
stage                  setup, slow (ns)         hold (ns)       violators     note
=====================  =======================  ==============  ============  ================================
tree (cts-19)          +0.292                   +0.062 (fast)   0             828 SRAM hold delay cells,
                                                                              residency loop +0.673 ns
global route           -0.679 before repair,    -0.019          \-            no overflow
                       0.000 after
detailed route         -0.042                   -0.130 (slow)   \-            the route stage's own extraction
eco, before            -0.532                   -0.105 (slow)   20 setup      sign-off's extraction and scaling
eco, after             +0.407                   +0.050 (fast)   0             two rounds, no slew or capacitance
                                                                              violator
sign-off 14            +0.4075                  +0.0500 (fast)  \-            kit Liberty; shift +0.9808 ns
=====================  =======================  ==============  ============  ================================

Before the eco stage the worst path was the fill's write decode to strip bank 2's A_WEN. Two buf_1 cells drove 169 and 175 fF there for 0.9 ns each, on nets between the pair channels (runs/bank-channels.rst). The eco stage sized them on their extracted wires. After it the worst path at sign-off is ``u_rpc.coef_step[0]_reg`` to ``u_rpc.g_lane[0].u_lane.coef_q[18]_reg/D``. The correlation script on d1's final database and sign-off 14's slow SPEF finds no endpoint under +0.3 ns and puts the worst SRAM input at +0.504 ns:

.. code-block:: text

   SRAM u_strip.g_bank[2].u_sram.u_macro/A_WEN 0.504088
   SRAM u_strip.g_bank[3].u_sram.u_macro/A_WEN 0.510973
   SRAM u_strip.g_bank[3].u_sram.u_macro/A_MEN 0.529745
   endpoints under 0.3 ns of setup slack in slow_1p08V_125C: 0
   correlation corner slow_1p08V_125C setup 0.407476 hold 0.108829 endpoint u_rpc.g_lane[0].u_lane.coef_q[18]_reg/D

On release build 8 with the kit's Liberty the same script found one endpoint under +0.3 ns on the base, bank 4's A_WEN at -0.072 ns, and 13 on the guard revision.

Sign-off 14 ends with the release 1.0 views and figures still committed, so it fails only rebuilt and record, as a first build of the release must:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.40748, recorded as 0.06513 (within 0.143)
   SIGNOFF FAIL ortho_engine (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

The project's own checks in the same ``make signoff`` pass 6 of 6: the residency loop at +0.530 ns (strip bank 3's A_MEN, 395 endpoints), clk_core insertion 2.406 ns and skew 0.575 ns, the scan shift through all eight chains, the four-state reset simulation, the floorplan and scan targets (strip manager 52.7%, registers 56.8%) and the IR feed points. Sign-off's figures: power 24.90 mW, IR drop 0.18% (2.14 mV), clock slew 135.0 ps, utilization 56.2%, wire 2.96 m. DRC took 51 minutes with the guard layout running beside it.

.. image:: layout-d1.png

Guard layout on d1
------------------

guard-eco-4 is ``make guard-layout`` in a clone of commit ec7a7ca with ``GUARD_BASE_DB`` set to a copy of d1's final database, and the guard revision's synthesis and points taken from release build 8 (their stamps matched). It is the method of release 1.0 with the routing's second round now repairing setup as well.

.. code-block:: text

   moved after repair: 6 existing cells
   points: setup WNS slow -0.151 ns after round 1, against a margin of 0.4 ns
   timing repair, round 2: 20 s
   routing result, round 2: 0 violations, 0 antenna nets
   after: setup WNS slow 0.270 fast 2.075, hold WNS slow 0.109 fast 0.050 ns, violators setup 0 hold 0 slew 0 capacitance 0
   existing cells moved: 7 (limit 300)

It added 689 cells, removed 206 and resized 18. guard-signoff-4 is ``signoff run signoff/ortho_engine_eco.toml --only parasitics,slack,frozen`` on it: all three pass, with setup +0.2705 ns and hold +0.0500 ns. The worst path is the guard's subtract from ``u_rpc.s3_line[0]_reg`` into ``u_strip.base[13]_reg``, 0.030 ns short of the block's +0.3 ns, and the next path in the report has +0.317 ns. This is the first of the attempts on that path. Its leaf and chain positions, residency loop, skew and insertion, and its whole sign-off, have not been taken.
