Route 3: detailed routing
=========================

The route stage with the reductions of route 3 (see route-1.rst), on the clock tree of cts-1, at eight threads. The antenna diodes at the SRAMs (2,017 beside inputs and 448 beside gates driven by an SRAM) were placed before the global route, and repair_antennas then left none.

.. code-block:: text

   Number of violations = 20078, 8251, 7043, 121, 3, 0
   detailed route: 1826 s
   antenna round 1: 649 s, 2 nets left
   antenna round 2: 644 s, 0 nets left
   routing result: 0 violations, 0 antenna nets
   Total wire length = 2965951 um   (Metal2 1,103,053, Metal3 1,413,387, Metal4 153,956, Metal5 295,554)

Two long nets broke the antenna rule on their final wires, and each round of repair cost another pass of the router's first iterations (about 11 minutes).

Timing with the parasitics that OpenROAD extracts with the platform's nominal rules, both corners with the same parasitics:

.. code-block:: text

   detailed_route slow: setup WNS 0.214 TNS 0.000, hold WNS 0.053 TNS 0.000 ns
   detailed_route fast: setup WNS 2.059 TNS 0.000, hold WNS 0.003 TNS 0.000 ns

The clock script on the routed database with that extraction (``make clock-report-route`` with SPEF set):

.. code-block:: text

   clk_core: 5853 sinks, 160 clock gates, 1590 buffers on the way
     insertion 2.236 ns (latest arrival, u_strip.g_bank\[7\].u_sram.u_macro/A_CLK)
     skew      0.565 ns over the late arrivals, 0.524 ns over the early ones
   PASS clk_core within 2.7 ns insertion and 0.6 ns skew

Fast-corner hold has only 3 ps here. Sign-off times both corners with its own extraction, and its figures are in signoff-1.rst.

==================  ==============  ==============  ==========
figure              global route    routed          target
==================  ==============  ==============  ==========
slow setup WNS      -0.613 ns       +0.214 ns       0
slow hold WNS       +0.151 ns       +0.053 ns       0
fast hold WNS       -0.017 ns       +0.003 ns       0
overflow / DRC      0               0               0
clk_core skew       0.543 ns        0.565 ns        0.6 ns
insertion delay     2.693 ns        2.236 ns        2.7 ns
==================  ==============  ==============  ==========

The global-route column of the clock figures is from the tree stage with placement parasitics.
