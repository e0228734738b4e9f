Placement 2: normalizer decode registered
=========================================

Same flow as placement 1, on the RTL with the normalizer's operand selects registered (working copy of 2026-12-22, before its commit), taken to detailed placement.

.. code-block:: text

   netlist 47,343 cells, 736,547 um2 of standard cells, 5,888 scan flops, 162 clock gates
   core 2007.36 x 1338.12 um, die 2038.08 x 1368.36 um, utilization 51.99% at floorplan
   after global placement    wns max -0.518  tns max -12.513
   after detailed placement  wns max -0.552  tns max -13.799
   u_strip.g_bank[3].u_sram.u_macro/A_MEN   6.431   6.783   -0.351 (VIOLATED)

The normalizer paths were gone. The worst paths now started at ``phase[1]_reg`` and ended in the strip manager's ring registers (``u_strip.discard``), and seven of the eight strip banks' A_MEN pins failed the loop by up to 0.351 ns. Both families run through the same decode of ``phase`` and the compare of the window against the ring pointers.

This decided the plan's fallback: the compare moves one cycle earlier onto the next-state values of the same registers, so ``hold`` leaves a flop and the loop to the SRAM enables is only the OR with ``fifo_full_q`` and the buffer tree. The cycle behaviour is unchanged. The RTL keeps the original compare in an assertion that checks the registered ``hold`` in every simulated cycle.

=====================  ===========  ==========
figure                 placement 1  placement 2
=====================  ===========  ==========
WNS (detailed)         -0.729 ns    -0.552 ns
TNS                    -35.5 ns     -13.8 ns
loop slack (A_MEN)     +0.117 ns    -0.351 ns
=====================  ===========  ==========

The loop logic was the same in both runs, so the 0.47 ns between them comes from where placement put it and how it was buffered. That spread alone is larger than the margin that the combinational compare had.
