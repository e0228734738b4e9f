Placement 4: commit 06b7d8a through detailed placement
======================================================

This is the flow of ``make ci`` on a clean checkout of commit 06b7d8a (LANES = 2, eight threads), run from an empty build folder. Timing is at the slow corner with placement parasitics, ideal clocks, 5% derates, 0.2 ns setup uncertainty and the clock gates' CLK pins modelled 0.35 ns early. The whole CI run took 10 min 50 s and ended ``5 passed, 0 failed``.

.. code-block:: text

   floorplan    52.07% at floorplan, core 2007.36 x 1338.12 um, 1.5001
   place        worst slack max -0.483   tns max -9.410   Design area 1448839 um^2 54% utilization
   detail       wns max -0.484           tns max -9.520   9 macros legal, supplies VDD, VSS connected
   residency loop: worst slack 0.364 ns at u_strip.g_bank[0].u_sram.u_macro/A_MEN, gate latency 0.35 ns

Worst paths after global placement:

.. code-block:: text

   phase[1]_reg          -> u_rpc.g_lane[0].u_lane.coef_q[10]_reg   -0.483
   phase[1]_reg          -> u_rpc.g_lane[0].u_lane.coef_q[0]_reg    -0.453
   phase[1]_reg          -> u_rpc.g_lane[1].u_lane.coef_q[4]_reg    -0.447
   u_seq.running_q_reg   -> u_strip.hold_q_reg                      -0.410

Endpoints of the residency loop (any path into them):

.. code-block:: text

   u_strip.g_bank[0].u_sram.u_macro/A_MEN    6.533    6.170    0.364 (MET)
   u_strip.g_bank[3].u_sram.u_macro/A_MEN    6.539    6.129    0.410 (MET)
   u_strip.g_bank[4].u_sram.u_macro/A_MEN    6.538    6.111    0.428 (MET)
   u_seq.u_w3_gate.u_cell/GATE               6.173    5.604    0.569 (MET)

Two families of paths miss the placement target of -0.36 ns.

* The MAC lanes' coefficient registers. The lane's coefficient select is decoded from ``phase`` in the same cycle as the read mux of the coefficient file (80 words of 24 bits). The fix is the one that cleared the normalizer in placement 2: decode the select from the next phase into a register.
* The input of ``hold_q``. It now carries the compare of the next cycle with ``stall`` and the ring's next state, about 25 stages. Its slack went from +0.48 ns in the unit placement of placement 3 to -0.410 ns here, so the next round moves the busy and issue terms that feed it one cycle earlier as well.

The SRAM enables themselves have 0.364 ns to spare, short of the 0.5 ns the plan asks for, but the worst paths into them come through the restart to the fill's write enable (placement 3), not through ``stall``. The ``stall`` branch into A_MEN had 2.10 ns in placement 3. The clock gates' enables in the sequencer have 0.569 ns.

=====================  ===========  ===========  ===========
figure                 placement 2  placement 4  target
=====================  ===========  ===========  ===========
WNS (detailed)         -0.552 ns    -0.484 ns    -0.36 ns
TNS (detailed)         -13.8 ns     -9.52 ns
A_MEN, any path        -0.351 ns    +0.364 ns    +0.5 ns
utilization            51.99%       52.07%       52%
=====================  ===========  ===========  ===========

Not run here: the clock tree, routing and anything after, and the fast corner.
