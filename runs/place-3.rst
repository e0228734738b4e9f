Placement 3: registered hold
============================

Placement 2 left the combinational compare 0.351 ns short at the strip banks' A_MEN pins, so ``hold`` was moved onto the next-state values of the ring registers and of the S3 load (the plan's fallback). Both versions of the RTL were placed with one version of the flow, so the comparison holds although the flow had moved on since placement 2. This is the working copy that became commit 06b7d8a.

=============================================  =====================  ===================
placed path (slow corner, ideal clocks)        combinational hold     registered hold
=============================================  =====================  ===================
stall to strip A_MEN and A_REN                 5.43 ns, +1.11 ns      4.42 ns, +2.10 ns
worst strip A_MEN, any path                    +0.394 ns              +0.321 ns
hold_q input logic                             \-                     +0.48 ns, 22 stages
=============================================  =====================  ===================

The loop itself now has 2.10 ns of slack to the SRAM enables, well over the 0.5 ns the plan asks for before the tree. The strip banks' A_MEN pins are now limited by another path, restart to the fill buffer's pop to the fill write enable (22 to 26 stages). It is not part of the hold loop, but it ends on the same pins and it sets the margin that the eviction guard will have to share. Registering the restart needs a late select on lreq_ready for the next req_next, and is left for the next round.

The same run showed WNS of -2.181 ns, which came from one net in ``ore_seq`` that repair left on a nor4_1 with a 2.39 ns slew, and -0.54 ns on ``phase`` to the MAC lanes' coefficient registers, whose logic did not change but whose ``phase`` flops gained load from the new decodes. Both are read again in placement 4.

The RTL keeps the specification's compare in an assertion that checks ``hold_q`` in every simulated cycle, and two more assertions check the registered read plan and ``phase_last``. Each was seen to fire on a deliberately wrong variant. All ten testbench runs pass, and per-cycle traces of the ports, ``stall`` and ``hold`` are identical to those of the combinational version.
