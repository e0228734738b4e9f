Placement 6: request buffer, scan chains and the scan enable bound
==================================================================

The flow of commit c9dcf14 (RTL of 3706cf3) from an empty build folder at eight threads, through detailed placement. It is the first placement with the two-entry line request buffer and with the scan chains stitched right after global placement.

.. code-block:: text

   floorplan    core 2018.40 x 1345.68 um, die 2049.12 x 1375.92 um, utilization 52.0%
   scan: 5923 flops in chains of 835/835/835/835/835/835/834/79, 108895 um of links, 10 shared reset ties
   place        Design area 1426939 um^2 53% utilization
   detail       wns max 0.000   tns max 0.000   worst slack max 0.080
   residency loop: worst slack 1.396 ns at u_strip.g_bank[3].u_sram.u_macro/A_MEN, gate latency 0.35 ns

The worst paths now run from the row address into the strip manager's fill pointers (+0.119 ns after global placement). lreq_ready reaches only the buffer's own registers, and its worst endpoint has +0.49 ns.

A run of the same RTL with the scan stitching but with scan_en still bounded at 7 ns showed -1.447 ns, all from scan_en to the clock gates' SCE pins: repair_design built the enable's 6,050-load tree from sg13g2_buf_1 cells with slews up to 1.25 ns. The tester changes scan_en at least half a shift period ahead of the next edge, so the flow now bounds it at 20 ns. Sign-off reads the constraints with scan_en held by case analysis and never sees this bound.

=====================  ===========  ===========  ===========
figure                 placement 5  placement 6  target
=====================  ===========  ===========  ===========
WNS (detailed)         -0.559 ns    0.000 ns     -0.36 ns
TNS (detailed)         -11.97 ns    0.000 ns
residency loop         +0.478 ns    +1.396 ns    +0.5 ns
=====================  ===========  ===========  ===========
