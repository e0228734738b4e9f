Route 4: the wider keep-out routed, and a net round the bank column
===================================================================

The route stage of commit 4dcd2ce on clock tree 2 (placement 7), at six threads. The 4 um keep-out routes as cleanly as the 1 um one did:

.. code-block:: text

   global route overflow: 0
   Number of violations = 20290, 8333, 7201, 124, 0
   detailed route: 2197 s
   antenna round 1: 526 s, 0 nets left
   routing result: 0 violations, 0 antenna nets
   Total wire length: Metal2 1,073,215 um, Metal3 1,404,452, Metal4 194,168, Metal5 293,538

Timing with the flow's own extraction, both corners with the same parasitics:

.. code-block:: text

   global_route slow: setup WNS -0.553 TNS -29.565, hold WNS 0.048 TNS 0.000 ns
   global_route fast: setup WNS 1.881 TNS 0.000, hold WNS -0.078 TNS -0.411 ns
   detailed_route slow: setup WNS -0.873 TNS -37.138, hold WNS 0.035 TNS 0.000 ns
   detailed_route fast: setup WNS 2.100 TNS 0.000, hold WNS -0.064 TNS -0.550 ns

The tree stage had left +0.292 ns. The worst routed paths start at ``u_strip.fill_next[1]_reg`` and end at the fill counter and the banks' A_MEN. On each of them one sg13g2_a22oi_1 drives 180 fF with 2.3 ns of slew and 1.83 ns of delay, on a net that runs between two bank channels and is routed round the column, which no wire crosses. The placement estimate takes the straight line. This is the same cause as the SRAM input slew of the first sign-off run, on a net inside the logic.

The stage now repairs slew, capacitance and setup on the global route's parasitics before detailed routing, and routes the changed nets again (commit d02c6f2). On this database that repair took the global-route setup WNS from -0.553 to -0.027 ns with 71 buffers for slew and capacitance, and 33 buffers and 66 upsized cells for setup, in under two minutes. Hold repair at the same point legalized after every step and had not finished after six minutes, so it was left out. The trial stopped there and was not routed.

The flow's timing after routing is not sign-off's. Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, and times the standard cells with the platform's Liberty, so the flow's figures above are a guide only.
