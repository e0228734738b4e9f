Guard layout ECO
================

The guard revision is made from the base revision's final routed database by ``make guard-layout``. Its inputs are the base's final database, the base and guard syntheses and the point list of ``make guard-points``. The runs below started from release build 7's final database (signoff-11), at the stage's fixed four threads, in a clone of commit 7667797.

The stage runs two OpenROAD sessions and then the finishing stage's own script:

1. flow/guard_eco.tcl copies the guard netlist's fan-in cone of each changed next state into the database as new ``eco_`` cells, moves each register's D pin to its cone and removes the old logic that drives nothing any more. Spare cells of the right master within 50 um of a cone cell's place take its function. The two STRIP_CTRL flops are added on an existing clk_core leaf of the register port and stitched into the shortest clk_core chain. Since commit 34e630a the leaf must keep six sinks or fewer with them and have its latest clock arrival within 0.1 ns of the median at the register port's registers (runs/register-port.rst). Every existing cell is locked while the new ones are legalized, and only new and touched nets are repaired, at the eco stage's margins.
2. flow/guard_route.tcl routes the changed nets incrementally, runs up to three antenna rounds, extracts the result, repairs slew and capacitance again if anything is over a limit, repairs the new cones' setup while it is under 0.4 ns (by sizing only since commit 3a23742, and since commit 2f729f7 in rounds on each new extraction, up to round 4), reports timing at the points and writes the chain file that the scan shift simulation of the guard database reads.
3. flow/final.tcl places the fill again and writes the DEF and GDS. scripts/check_moves.tcl then counts every instance of the start whose place changed, whatever its master, and fails the stage above 300.

The patch
---------

.. code-block:: text

   points: 18 changed registers, new registers: {u_regs.cfg_guard[0]_reg} {u_regs.cfg_guard[1]_reg}
   cones: 600 cells, 245 leaves
   spares: 32 used within 50 um, 4 spare ties left idle
   sweep: 206 cells removed
   changed cells: 831 (570 added, 0 resized, 0 moved, 55 reconnected, 206 removed); 0 existing cells changed location
   changed cells: 1060 (672 added, 20 resized, 0 moved, 162 reconnected, 206 removed); 8 existing cells changed location

The second ``changed cells`` line is after repair. Repair added 102 buffers and resized 20 cells, 9 of them flops that drive the new cones (sdfrbpq_1 to sdfrbpq_2). Eight existing cells moved, all during the legalization of the repaired cells. The removed cells are the base's logic of the same 18 next states (93 a22oi_1, 46 a21oi_1 and 67 others).

The new flops took the following leaf and chain position:

================================  =====================================================================
item                              value
================================  =====================================================================
clock leaf                        clknet_leaf_82_clock_trunk_2_regs (clkbuf_leaf_82_clock_trunk_2_regs), 2 sinks before, 4 after
scan chain                        chain 3, the shortest on clk_core (838 flops before, 840 after)
chain positions                   837 and 838, between ``u_coef_file.g_word[54].value[11]_reg`` and ``u_regs.read_core[30]_reg``
reset, scan enable                nets of the register port's own flops (net16040, net18326)
================================  =====================================================================

The 32 spare cells used are 11 nand2_1, 8 inv_1, 7 nor2_1, 4 a21oi_1, one o21ai_1 and one xor2_1, in the spare groups at columns 3 to 7 of rows 0 to 4, each at most 47.5 um from the place that the cone cell would have taken. The full list with the cell each replaced is written to build/guard/eco/reports/spares_used.rpt. The other 568 cone cells are new. Each of the 76 spare groups holds ten small gates (two each of inv_1, nand2_1 and nor2_1, and one each of a21oi_1, o21ai_1, mux2_1 and xor2_1), none of them the a22oi_1 that makes up a sixth of the cones, and only groups within 50 um of a cone cell's place are used.

First run: open nets
--------------------

The first run ended without an error and with these routing figures:

.. code-block:: text

   detailed route: 1287 s
   antenna round 1: 743 s, 0 nets left
   routing result, round 1: 0 violations, 0 antenna nets
   after: setup WNS slow 0.327 fast 2.067, hold WNS slow 0.156 fast 0.056 ns, violators setup 0 hold 0 slew 0 capacitance 0

Its sign-off run failed parasitics and routing on 704 open nets, such as net21236 between a rebuffer and a new cone cell, while equiv, frozen, slack, electrical and power passed. Every one of the 704 was a net that the patch session had created. The incremental global route of the routing session takes the nets that have a wire when it starts, and a net that is created before it starts and has no wire gets no guide, so detailed route never saw these nets and counted no violation. A global route alone on the patched database showed 704 nets without guides after ``global_route -end_incremental``.

The routing session now makes each such net again under its own name, inside the incremental window, and moves its pins onto it. The same global route then left no net without guides. The stage also fails if any signal net with two pins or more has no wire after detailed route. That check reads 0 on release build 7's final database and fails on the first run's guard database with 704 nets, among them net21236.

Second run
----------

The second run, of commit 7667797 on the same start, made the 704 nets again and routed them with the rest:

.. code-block:: text

   new nets made again for the global route: 704
   wires removed from 455 touched nets
   detailed route: 2197 s
   antenna round 1: 926 s, 0 nets left
   routing result, round 1: 0 violations, 0 antenna nets
   nets without a wire: 0
   after: setup WNS slow -0.000 fast 2.067, hold WNS slow 0.156 fast 0.057 ns, violators setup 1 hold 0 slew 0 capacitance 0
   points: setup WNS slow -0.000 ns, hold WNS fast 0.313 ns over 20 D pins
   scan: 8 chains of 839/839/839/840/838/838/838/79 flops

The whole stage took 61 minutes, and the finishing stage two more. The flow's worst setup path is now the guard's own, from ``u_rpc.s3_line[0]_reg`` through the saturating subtract's carry chain to ``u_strip.base[13]_reg`` (8.369 ns of arrival against 8.369 ns required). The flow times the standard cells with the kit's Liberty, which is slower than sign-off's copy, and the repair's margin was judged on the placement estimate. ``signoff run signoff/ortho_engine_eco.toml --only parasitics,routing,slack,electrical,frozen,equiv`` on this database passed all six checks:

==========================  ===============================
figure                      value
==========================  ===============================
setup slack, worst mode     +0.268 ns
hold slack, worst corner    +0.084 ns
cells added                 672
cells removed               210
cells resized               20
cells moved                 8 (goal: 300 at most)
nets rerouted               2,016
==========================  ===============================

scripts/check_moves.tcl counted the same 8 moved instances, and 1,626 instances of the start that are gone. Of those, 1,420 are fill cells, which the finishing stage places again under new names, and 206 are the swept cells. Sign-off's cells_removed reads 210, and the four that it counts beyond the sweep were not looked into.

Release build 8
---------------

The guard layout of release 1.0 is ``make signoff-guard`` in release build 8, on that build's own base database, which differs from release build 7's from the tree stage on (runs/release-1.0.rst). The patch found the same 18 points, cones, spares, leaf and chain positions as the runs above. Routing took two rounds, because the first left ten pins over the 1.2 ns transition limit, among them an antenna diode on net21113:

.. code-block:: text

   new nets made again for the global route: 704
   detailed route: 1965 s
   antenna round 1: 644 s, 2 nets left
   antenna round 2: 681 s, 0 nets left
   slew and capacitance violators after round 1: 10
   nets over a limit: net21113
   detailed route: 582 s
   routing result, round 2: 0 violations, 0 antenna nets
   after: setup WNS slow -0.156 fast 2.056, hold WNS slow 0.148 fast 0.056 ns, violators setup 4 hold 0 slew 0 capacitance 0
   build/guard/final/ortho_engine.odb: 9 instances of the start moved, 1611 removed, limit 300 moved

The stage took 80 minutes at four threads and the finishing stage three. The flow's own setup figure is negative on the kit's Liberty, at the strip manager's base registers. The base database started at -0.072 ns in the same timing, where sign-off reads +0.065 ns. The guard revision's sign-off figures are in runs/release-1.0.rst.
