Placement 5: registered read indices, start out of the hold compare
===================================================================

The CI flow of ``make ci`` on a clean checkout of commit 6d51008, with the same settings as placement 4. The whole CI run passed all five steps.

.. code-block:: text

   place        worst slack max -0.559   tns max -12.015   Design area 1462140 um^2 54% utilization
   detail       wns max -0.559           tns max -11.973
   residency loop: worst slack 0.478 ns at u_strip.g_bank[4].u_sram.u_macro/A_MEN, gate latency 0.35 ns

   lreq_ready (input port)  -> u_strip.outstanding[5]_reg    -0.559
   lreq_ready (input port)  -> u_strip.outstanding[3]_reg    -0.490
   lreq_ready (input port)  -> u_strip.req_next[14]_reg      -0.448

Both families of placement 4 are gone: no path from ``phase`` to the MAC lanes and none into ``hold_q`` is among the failing ones. The strip banks' A_MEN pins gained 0.114 ns and now sit at +0.478 ns, against the 0.5 ns the plan asks for.

The worst paths now start at the lreq_ready port. After its 3.9 ns budget, lreq_ready decides in the same cycle whether a new request is loaded, and so feeds the increments of ``req_next`` and ``outstanding``. The plan asks for every input to be registered near its pin, and lreq_ready is not. Registering it changes when a request is loaded, so it is a change of the specification's cycle behaviour (section Line requests) and of the reference model, and is the first item of the next round. TNS rose because these paths were already near the limit and the placement moved.

=====================  ===========  ===========  ===========
figure                 placement 4  placement 5  target
=====================  ===========  ===========  ===========
WNS (detailed)         -0.484 ns    -0.559 ns    -0.36 ns
TNS (detailed)         -9.52 ns     -11.97 ns
A_MEN, any path        +0.364 ns    +0.478 ns    +0.5 ns
=====================  ===========  ===========  ===========
