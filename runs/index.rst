Runs
====

Each run below has a short record in this folder. Up to placement, timing is at the slow corner with placement parasitics and ideal clocks, with the clock gates' CLK pins modelled 0.35 ns early. From the clock tree on, clocks are propagated and hold is the worse of the slow and fast corners.

=================  =====================  ==================  =========  ========  ============  ========  ========  ============
run                RTL                    stage reached       WNS (ns)   TNS (ns)  hold          overflow  DRC       area (um2)
=================  =====================  ==================  =========  ========  ============  ========  ========  ============
place-1            before 1178c16         global placement    -0.729     -35.5     not timed     \-        \-        1,444,038
place-2            before 1178c16         detailed placement  -0.552     -13.8     not timed     \-        \-        1,448,785
place-3            06b7d8a (working)      global placement    -2.181     \-        not timed     \-        \-        \-
place-4            06b7d8a                detailed placement  -0.484     -9.52     not timed     \-        \-        1,448,839
place-5            6d51008                detailed placement  -0.559     -11.97    not timed     \-        \-        1,462,140
place-6            3706cf3 (c9dcf14)      detailed placement  +0.080     0.000     not timed     \-        \-        1,426,939
cts-1              3706cf3 (c9dcf14)      clock tree          +0.301     0.000     +0.050        \-        \-        1,512,739
route-1            3706cf3 (c9dcf14)      global route        \-         \-        \-            1,012     \-        \-
route-2            3706cf3 (c9dcf14)      global route        \-         \-        \-            7,108     \-        \-
route-3            3706cf3 (c9dcf14)      detailed route      +0.214     0.000     +0.003        0         0         1,512,739
signoff-1          3706cf3 (7b2e155)      sign-off            -0.177     -0.177    -0.201        0         336       1,512,739
place-7            3706cf3 (4dcd2ce)      detailed placement  -0.165     -0.483    not timed     \-        \-        1,429,427
cts-2              3706cf3 (4dcd2ce)      clock tree          +0.292     0.000     +0.048        \-        \-        1,515,359
cts-3              3706cf3 (a5269c7)      clock tree          +0.269     0.000     +0.120        \-        \-        1,541,682
route-4            3706cf3 (4dcd2ce)      detailed route      -0.873     -37.138   -0.064        0         0         \-
place-8            3706cf3 (c21e89f)      detailed placement  -0.224     -0.950    not timed     \-        \-        1,432,304
cts-4              3706cf3 (c21e89f)      clock tree          +0.242     0.000     +0.120        \-        \-        1,540,789
route-5            3706cf3 (d02c6f2)      detailed route      -0.400     -2.468    +0.003        0         0         \-
signoff-4          3706cf3 (d02c6f2)      sign-off            -0.848     -10.21    +0.028        0         0         \-
eco-1              3706cf3 (328c0c5)      ECO, routed         +0.277     0.000     +0.050        \-        0         \-
signoff-5          3706cf3 (112e17c)      sign-off            +0.378     0.000     +0.080        0         0         \-
signoff-6          3706cf3 (112e17c)      sign-off            +0.378     0.000     +0.080        0         0         \-
signoff-7          3706cf3 (c108d8f)      sign-off            +0.378     0.000     +0.080        0         0         \-
rebuild-1          3706cf3 (a8b6edb)      ECO, routed         +0.277     0.000     +0.050        0         0         \-
place-9            3706cf3 (004152b)      detailed placement  +0.012     0.000     not timed     \-        \-        1,435,509
cts-5              3706cf3 (004152b)      clock tree          +0.272     0.000     +0.120        \-        \-        1,545,750
route-6            3706cf3 (004152b)      detailed route      -0.329     -1.539    -0.030        0         0         \-
eco-2              3706cf3 (004152b)      ECO, routed         +0.164     0.000     +0.054        \-        0         \-
signoff-8          3706cf3 (004152b)      sign-off            +0.286     0.000     +0.079        0         0         \-
eco-3              3706cf3 (284dd0f)      ECO, routed         +0.150     0.000     +0.054        \-        0         \-
signoff-9          3706cf3 (19f57f8)      sign-off            +0.271     0.000     +0.079        0         0         \-
cts-6              3706cf3 (working)      clock tree          +0.278     0.000     +0.070        \-        \-        1,535,707
cts-7              3706cf3 (working)      clock tree          +0.292     0.000     +0.071        \-        \-        1,510,677
route-7            3706cf3 (9f0695a)      detailed route      -0.138     -0.138    +0.016        0         0         \-
eco-4              3706cf3 (9f0695a)      ECO, routed         +0.248     0.000     +0.050        \-        0         \-
signoff-10         3706cf3 (9f0695a)      sign-off            +0.370     0.000     +0.075        0         0         \-
cts-8              3706cf3 (5d1bc5c)      clock tree          +0.292     0.000     +0.062        \-        \-        1,510,723
route-8            3706cf3 (5d1bc5c)      detailed route      -0.060     -0.060    +0.006        0         0         \-
eco-5              3706cf3 (5d1bc5c)      ECO, routed         +0.326     0.000     +0.054        \-        0         \-
signoff-11         3706cf3 (683cc6a)      sign-off            +0.450     0.000     +0.078        0         0         \-
=================  =====================  ==================  =========  ========  ============  ========  ========  ============

Area is the placed design area, standard cells and macros, as the flow reports it, without fill. The cell counts by lane count are in cell-count.rst. The placement picture of place-5 is placement.png, the congestion pictures at global route are congestion-1.png (route-1) and congestion.png (route-5, repeated by release build 2), and the routed layout is layout.png (the final database of release build 7, drawn by flow/picture.tcl with PICTURE_WIDTH=1200 and QT_QPA_PLATFORM=offscreen) and layout-build9.png (build 9's final database after eco-10, drawn the same way). The worst paths of sign-off 11 are in worst-paths.rst and the residency loop check on the tree, route, eco and final databases of the baseline rebuild of commit a8b6edb in residency-loop.rst. Route timing is from OpenROAD's own extraction with the platform's nominal rules; the sign-off figures are in signoff-1.rst.

* place-1: first full netlist; the normalizer's operand decode fails (place-1.rst).
* place-2: decode registered; the residency loop fails at the strip banks' A_MEN, which decides the registered hold (place-2.rst).
* place-3: registered hold, compared with the combinational one on one flow; WNS from one net that repair left with a 2.39 ns slew (place-3.rst).
* place-4: the CI flow on commit 06b7d8a; the MAC lanes' read select and the hold_q input fail (place-4.rst).
* place-5: the CI flow on commit 6d51008; both fixed, and the unregistered lreq_ready port now sets WNS (place-5.rst).
* place-6: the two-entry line request buffer and the scan chains; placement timing met (place-6.rst).
* cts-1: trunk, balanced tree and repair at both corners; insertion 2.693 ns, skew 0.543 ns (cts-1.rst).
* route-1, route-2: global route overflow from nets between the bank channels, and a failed region fix (route-1.rst).
* route-3: smaller global reductions; no overflow, detailed route and antennas clean (route-1.rst, route-3.rst).
* signoff-1: the whole sign-off run of the routed design, and two runs of a few checks after the bench fix and two shift-constraint attempts (signoff-1.rst). Its figures are in signoff.csv, which ``signoff run --record`` writes.
* place-7, cts-2, cts-3, route-4: the 4 um keep-out and port buffers, the tree stage's SRAM pin buffers and margins, and a net routed round the bank column (place-7.rst, cts-2.rst, route-4.rst).
* place-8, cts-4, route-5: release build 1 from a clean clone, with repair at global route (route-5.rst).
* signoff-4: the whole ``make signoff`` of release build 1; DRC, gatesim and rtl clean (signoff-4.rst).
* eco-1: repair on the routed database with sign-off's corner parasitics, outside the chain to final (eco-1.rst).
* signoff-5: the whole sign-off of the ECO database on a copy of release build 1; setup, slew and antenna pass, and one tie net is split by the extraction (signoff-5.rst).
* signoff-6: release build 2, ``make signoff`` from a clean clone with the eco stage in the chain (signoff-6.rst).
* signoff-7: the same build with the pending rows of commit c108d8f and ``--record``; SIGNOFF OPEN on the 'tool:' row alone (signoff-6.rst).
* rebuild-1: a clean rebuild of commit a8b6edb to the final database, which repeats release build 2's flow, for the figures before the transition limit and the decoded wire of the split tie net (split-net.rst, transition-limit.rst, residency-loop.rst).
* place-9, cts-5, route-6, eco-2: release build 3, ``make signoff`` on a clean clone of commit 004152b with the 1.2 ns transition limit (transition-limit.rst).
* signoff-8: its whole sign-off; every check passes but electrical, on three nets that the eco stage's repair split (transition-limit.rst).
* eco-3, signoff-9: SIGNOFF PASS; runs/signoff.csv was then renewed from the same build with ``--only bench,size,placement,routing,power,slack,exceptions --record``. Release build 5, release build 3's databases in a clone of commit 284dd0f, whose ``make signoff`` reran the eco stage with its second round and everything after it (transition-limit.rst).
* cts-6, cts-7: the tree stage on copies of release build 5's detail database, with the SRAM hold delay on the short inputs of the gate ahead of the pin (cts-6) and with buf_8 leaf buffers as well (cts-7) (cts-6.rst).
* route-7, eco-4, signoff-10: release build 6, ``make signoff`` on a clean clone of commit 9f0695a; SIGNOFF FAIL on one flop's clock slew (157.84 ps against 150 ps) and on the record of cell area and power, which the buf_8 leaves lowered (cts-6.rst, residency-loop.rst). runs/signoff.csv was recorded again from it.
* cts-8, route-8, eco-5, signoff-11: release build 7, ``make signoff`` on a clean clone of commit 5d1bc5c, with the clock slew repair after the last legalization; commits 683cc6a and be0ad23 (configuration and record only) were pulled in before its sign-off step (cts-6.rst, residency-loop.rst). runs/signoff.csv was then recorded from it, and its views were published in views/base.
* guard-eco-1, guard-eco-2: the guard layout ECO (``make guard-layout``) on release build 7's final database, before and after the routing of the patch's new nets was fixed (commit 7667797); guard-signoff-1 is ``--only parasitics,routing,slack,electrical,frozen,equiv`` on guard-eco-2, which passes all six (guard-eco.rst).
* cts-9, route-9, eco-6, signoff-12, signoff-13: release build 8, ``make signoff`` on a clean clone of commit 5efeea7, the build of release 1.0. Its tree stage did not repeat release build 7's. signoff-12 (``--release``) failed only the record check on setup slack (+0.065 ns against +0.450 ns), and signoff-13, after the figure was recorded from the same build, ends SIGNOFF PASS (release-1.0.rst).
* guard-eco-3, guard-signoff-2, guard-signoff-3: the guard layout and its whole sign-off with the release bars on release build 8. guard-signoff-2 failed only the record check, on two figures that runs/signoff.csv did not yet hold, and guard-signoff-3 repeated it after they were recorded (guard-eco.rst, release-1.0.rst).
* cts-10, cts-11: two concurrent runs of the tree stage of commit 0c9703f on release build 8's detailed placement, with a database and a dump after each step; they part at the SRAM hold delay cells (tree-repeat.rst).
* cts-12 to cts-14: the same after the fix of commit c76bb12, byte-equal (tree-repeat.rst).
* place-10 to place-13: four placements that keep logic shared by several banks out of the pair channels (soft blockages, fences, soft blockages with the capture registers placed first, and cells moved out after global placement); the last two overflow in global route and none is kept (bank-channels.rst).
* cts-15 to cts-18: the tree stage with the hold delay behind the pin, on place-12's detailed placement, byte-equal four times (tree-repeat.rst).
* d1 (place, cts-19, route-10, eco-7, final, signoff-14): dev build on release build 8's placement with the hold delay behind the pin, and its sign-off with the kit's Liberty (release-1.1.rst).
* guard-eco-4, guard-signoff-4: the guard layout on d1's final database, with the second round's setup repair, and its sign-off of parasitics, slack and frozen (release-1.1.rst).
* correlation-1: the flow against sign-off on release build 8's final databases of both revisions (correlation.rst).
* place-14, cts-20, route-11, eco-8, signoff-15: build 9, ``make final`` on a clean clone of commit 90bef73, the repaired register port, and its first sign-off, which failed one flop's clock slew (register-port.rst).
* eco-9, signoff-16: the eco stage with the buf_16 leaf buffer, and its whole sign-off with ``--record``, SIGNOFF PASS but skew 0.622 ns in the own checks (register-port.rst).
* eco-10, signoff-17: the eco stage with the clock sink moved to the leaf of its channel, and the whole sign-off with ``--record`` that build 9's base figures come from (register-port.rst).
* guard-eco-5 to guard-eco-7: the guard layout on eco-8 and eco-9, stopped by RSZ-0074 and then with the second round sizing only; not signed off (register-port.rst).
* guard-eco-8, guard-signoff-5: the guard layout on eco-10 and its whole sign-off with ``--record`` (register-port.rst).
* guard-eco-9, guard-signoff-6: the guard layout on eco-10 with the changed nets' escaped names and the new leaf rule (commit 34e630a), and its whole sign-off, which passes with setup +0.125 ns; two trial layouts with other setup margins followed, neither kept (register-port.rst).
* guard-eco-10, guard-signoff-7: the guard layout on eco-10 with the sizing rounds repeated (commit 2f729f7), and its whole sign-off with ``--record``, which passes with setup +0.345 ns; build 9's guard figures and views/guard come from it, and layout-guard-build9.png is its final database, drawn as layout-build9.png (register-port.rst).

From cts-2 on, the hold column is the fast corner. Route and ECO timing is the flow's own; route-4 and route-5 use nominal parasitics for both corners and eco-1 scales them as sign-off does.
