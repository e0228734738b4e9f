Clock tree 1: trunk, balanced tree and repair at both corners
=============================================================

The clock tree stage on placement 6. clk_core runs from its pin at the south-west corner through three trunk buffers (1,383 um) to the centroid of its 5,853 sinks at (834, 549) um, where the tree starts. The nine SRAM clock pins are taken off the net before the tree is built and hung on its leaves afterwards, and each clock gate is moved to the middle of its registers.

.. code-block:: text

   trunk: 3 buffers over 1383 um to (834, 549), centroid of 5853 sinks
   clk_core  5853 sinks, 1590 buffers, 160 clock gates, levels 11 to 18
   clk_hk      79 sinks,   29 buffers,   2 clock gates, levels 5 to 7
   before repair  slow setup WNS -0.176  hold WNS -0.946    fast setup WNS 1.777  hold WNS -0.408
   sram hold: 391 delay cells on 2008 inputs with setup to spare
   after repair   slow setup WNS  0.301  hold WNS  0.062    fast setup WNS 1.859  hold WNS  0.050
   residency loop: worst slack 0.611 ns at u_seq.u_quad_gate.u_cell/GATE
   Design area 1512739 um^2 56% utilization.

The SDC is read again with propagated clocks, so that the port budgets follow the mean arrival. SRAM input hold is fixed first with delay cells next to the pins, and the rest by repair_timing at both corners.

The project's clock script (``make clock-report-cts``) measures, with placement parasitics at the slow corner:

.. code-block:: text

   clk_core: 5853 sinks, 160 clock gates, 1590 buffers on the way
     insertion 2.693 ns (latest arrival, u_strip.g_bank\[7\].u_sram.u_macro/A_CLK)
     skew      0.543 ns over the late arrivals, 0.500 ns over the early ones
   PASS clk_core within 2.7 ns insertion and 0.6 ns skew

The floorplan check passes at this stage, with 326 clock leaves in the ECO area at six sinks or fewer. The insertion delay has only 7 ps to spare, and routed parasitics may take it over the target.

Worst paths after repair:

.. code-block:: text

   setup slow  u_resamp.inner_weight[1]_reg     -> u_resamp.inner_product[20]_reg    0.301
   hold slow   u_strip.fill_entry1[21]_reg      -> u_strip.g_bank[5] (A_DIN)         0.062
   hold fast   u_strip.g_bank[0].captured[1]_reg -> u_strip.fill_entry1[1]_reg (SCD) 0.050
   loop        u_resamp.second_half_reg         -> u_seq.u_quad_gate (GATE)          0.611
