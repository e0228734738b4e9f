Sign-off 6: release build 2
===========================

Release build 2 is ``make signoff THREADS=8`` on a clean clone of commit 112e17c, the first commit with the eco stage in the chain to final. It rebuilt everything from the RTL, ran ``signoff run signoff/ortho_engine.toml -j 8`` and the project's own checks, and took 9,334 s in all.

==================  ==========  =================================================================
step                ends at     note
==================  ==========  =================================================================
synthesis           15:01       49,495 cells
floorplan, grid     15:01
placement           15:06       scan chains stitched
detailed placement  15:07
clock tree          15:16       slow +0.242 ns, fast hold +0.120 ns, residency loop +0.534 ns
route               16:14       global route without overflow, 3 antenna rounds leave 1 net
eco                 16:41       300 changed cells, 2 antenna rounds leave none
final, GDS          16:44
views               16:49       Liberty for each corner in its own OpenROAD process
sign-off run        17:33       DRC 2,559 s of it
own checks          17:36
==================  ==========  =================================================================

The clock tree, route and eco databases are byte for byte those of release build 1 and of the ECO trial (runs cts-4, route-5 and eco-1), so a clean rebuild repeats them at a fixed thread count, and the eco stage gave the same database at four and at eight threads. The flow's own figures after the eco stage, with sign-off's capacitance scaling for each corner:

.. code-block:: text

   before: setup WNS slow -0.947 fast 1.841, hold WNS slow 0.103 fast 0.004 ns, violators setup 29 hold 0 slew 22 capacitance 0
   changed cells: 300 (52 added, 73 resized, 0 moved, 174 reconnected, 1 removed)
   detailed route: 475 s
   antenna round 1: 427 s, 1 nets left
   antenna round 2: 393 s, 0 nets left
   routing result: 0 violations, 0 antenna nets
   after: setup WNS slow 0.277 fast 2.029, hold WNS slow 0.196 fast 0.050 ns, violators setup 0 hold 0 slew 0 capacitance 0

Sign-off read +0.378 ns of setup at the slow corner, 0.10 ns more than the flow, since it times the cells with the platform's older Liberty.

Verdict
-------

The same as sign-off 5 (signoff-5.rst), item for item and figure for figure:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 110 s
   OPEN  parasitics   0 of 3 items passed, 198 s
   FAIL  electrical   19 of 20 items passed, 199 s
   FAIL  slack        42 of 43 items passed, 203 s
   PASS  drc          3 of 3 items passed, 2559 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.37828, recorded as -0.84826 (within 0.143)
   SIGNOFF FAIL ortho_engine (not signed off): 25 passed; failed: antenna, slack, electrical, record; open: parasitics

Antenna, electrical and slack fail only on their pending rows, which nothing under them fails any more, and record on the move of setup slack. Of the project's checks, all but the sign-off run pass: scan shift, the four-state reset simulation, clk_core at 2.361 ns insertion and 0.476 ns skew (clk_hk 0.953 and 0.072 ns), the floorplan and scan targets and the IR feed points. The connectivity check of the split net, added after this commit, passes on the same database, and ``make check-nets-bad`` fails as it must.

The worst setup and hold paths of each mode and corner are in worst-paths.rst. Commit c108d8f then removed the three rows and turned the parasitics row into a 'tool:' row (signoff-5.rst), and sign-off 7 read the same database with them.

Sign-off 7
----------

``signoff run signoff/ortho_engine.toml -j 8 --record`` on the same build after commit c108d8f, 3,224 s (DRC 3,212 s of it, run beside the others):

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 263 s
           fail slow_1p08V_125C: 1 of 55057 loaded nets have no or partial parasitics (unrouted or open?): spare_4_1_low1 [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3212 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ortho_engine (not signed off): 28 passed; open: parasitics; not applicable: frozen, rebuilt, levels, faults, record

Every check passes but parasitics, whose only miss is the net of the 'tool:' row. runs/signoff.csv now holds this run's figures: setup +0.378 ns, hold +0.080 ns, 26.55 mW, 896,678 um2 of cells, 2,969,131 um of wire and 37,074 timed endpoints.
