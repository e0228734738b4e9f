Runs
====

Each run below has a short record in this folder. Timing is at the slow corner with placement parasitics and ideal clocks, with the clock gates' CLK pins modelled 0.35 ns early. Nothing has been routed yet, so hold, overflow and DRC are not measured.

=================  =====================  ==================  =========  ========  ============  ========  ========  ============
run                RTL                    stage reached       WNS (ns)   TNS (ns)  hold          overflow  DRC       area (um2)
=================  =====================  ==================  =========  ========  ============  ========  ========  ============
place-1            before 1178c16         global placement    -0.729     -35.5     not timed     \-        \-        1,444,038
place-2            before 1178c16         detailed placement  -0.552     -13.8     not timed     \-        \-        1,448,785
place-3            06b7d8a (working)      global placement    -2.181     \-        not timed     \-        \-        \-
place-4            06b7d8a                detailed placement  -0.484     -9.52     not timed     \-        \-        1,448,839
place-5            6d51008                detailed placement  -0.559     -11.97    not timed     \-        \-        1,462,140
=================  =====================  ==================  =========  ========  ============  ========  ========  ============

Area is the placed design area, standard cells and macros, as the flow reports it. The cell counts by lane count are in cell-count.rst. The placement picture of place-5 is placement.png.

* place-1: first full netlist; the normalizer's operand decode fails (place-1.rst).
* place-2: decode registered; the residency loop fails at the strip banks' A_MEN, which decides the registered hold (place-2.rst).
* place-3: registered hold, compared with the combinational one on one flow; WNS from one net that repair left with a 2.39 ns slew (place-3.rst).
* place-4: the CI flow on commit 06b7d8a; the MAC lanes' read select and the hold_q input fail (place-4.rst).
* place-5: the CI flow on commit 6d51008; both fixed, and the unregistered lreq_ready port now sets WNS (place-5.rst).
