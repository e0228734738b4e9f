ECO 1: repair on the routed database
====================================

The eco stage (flow/eco.tcl) reads the routed database of release build 1, extracts it in a session of its own, scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does, and reads each corner separately. It then repairs slew, capacitance, setup and hold, legalizes only the changed cells, routes the changed nets incrementally and runs up to three antenna rounds. The runs were made at four threads, on a copy of the build.

Correlation
-----------

On the routed database of the first full pass, the flow's extraction equals sign-off's typical one net for net, since the platform's rules are the kit's. Three things made the flow's timing optimistic:

* Sign-off scales the extracted capacitance by 1.12 and 0.88 for the slow and fast corners. On the register port's read path that was 0.473 ns of setup.
* The route stage read one SPEF for both corners, which left fast hold on an SRAM address path 14 ps optimistic.
* The SRAM hold delay cells' nets shared their cells' names, and read_spef dropped their parasitics (fixed in commit c21e89f).

The flow times the standard cells with the kit's Liberty and sign-off with the platform's copy of an older revision. The kit's is the slower one, so the flow stays pessimistic there.

Runs
----

.. code-block:: text

   before: setup WNS slow -0.947 fast 1.841, hold WNS slow 0.103 fast 0.004 ns, violators setup 29 hold 0 slew 22 capacitance 0
   changed cells: 207 (44 added, 14 resized, 0 moved, 149 reconnected, 0 removed)
   detailed route: 752 s
   antenna round 1: 675 s, 1 nets left
   antenna round 2: 637 s, 2 nets left
   antenna round 3: 624 s, 0 nets left
   routing result: 0 violations, 0 antenna nets
   after: setup WNS slow -0.294 fast 1.841, hold WNS slow 0.195 fast 0.050 ns, violators setup 12 hold 0 slew 0 capacitance 0

The first run, with a 0.05 ns setup margin, removed every slew violation and the antenna net, and kept fast hold at +0.050 ns. Setup did not converge. The repair read +0.152 ns when it ended, but a resized driver's net falls back to the global route's estimate, which misses the detours round the bank column, and the routed result was -0.294 ns on the window path from ``u_strip.plan_used[4]_reg``, whose cells the repair had hardly touched.

The second run added a new route for the spares' tie nets and for any net that still breaks the antenna rule, and stopped on ODB-0370 because the spare cells are dont_touch. The third, with a 0.5 ns setup margin (300 changed cells), stopped on ODB-0372 because their nets are dont_touch as well. Commit 328c0c5 lifts both flags around the change, and its run (``make eco`` on the same routed database) ended clean:

.. code-block:: text

   nets to route again: 229, 1 of them for antennas
   changed cells: 300 (52 added, 73 resized, 0 moved, 174 reconnected, 1 removed)
   detailed route: 705 s
   antenna round 1: 662 s, 1 nets left
   antenna round 2: 592 s, 0 nets left
   routing result: 0 violations, 0 antenna nets
   after: setup WNS slow 0.277 fast 2.029, hold WNS slow 0.196 fast 0.050 ns, violators setup 0 hold 0 slew 0 capacitance 0

These are the flow's figures with sign-off's capacitance scaling. No sign-off run has read an ECO database, because the run ended too late for one, so the stage stays outside the chain to final (``make eco``) until a whole sign-off of its result passes.

Not done here: a whole sign-off of the ECO database, and a test of the stage's error exits on a bad input. Sign-offs 5 and 6 (signoff-5.rst, signoff-6.rst) later read this database, and commit 112e17c put the stage in the chain to final. They also showed that the open tie net was a split in the extraction, not a pin left behind, so the reroute of the spares' tie nets did not change it.
