Release build 1: placement 8, clock tree 4 and route 5
======================================================

The first build of the frozen RTL with every fix of this pass, from a clean clone at eight threads: the netlist with equal registers kept apart, the 4 um keep-out and port buffers, the tree stage's SRAM pin buffers and margins, and repair at global route. The clone was made at commit c21e89f and built to the clock tree. Commit d02c6f2, which changes only the route stage, was then pulled and the build went on from the route stage. Every stage checks the content of its inputs, so the stages before it were not redone.

Placement and tree
------------------

.. code-block:: text

   floorplan: cells 755433 um2, macros 659980 um2, core 2018.40 x 1345.68 um, die 2049.12 x 1375.92 um, utilization 52.1%
   [INFO RSZ-0027] Inserted 171 sg13g2_buf_4 input buffers.
   [INFO RSZ-0028] Inserted 74 sg13g2_buf_4 output buffers.
   residency loop: worst slack 1.153 ns at u_strip.g_bank[2].u_sram.u_macro/A_MEN, gate latency 0.35 ns
   detailed placement: wns max -0.224, tns max -0.950

   trunk: 3 buffers over 1404 um to (832, 572), centroid of 5878 sinks
   clk_core  5878 sinks, 1514 buffers, 160 clock gates, levels 11 to 17
   before repair  slow setup WNS -0.439  hold WNS -0.903    fast setup WNS 1.731  hold WNS -0.382
   sram inputs: 435 buffers at pins, 135 drivers of routes round a bank sized up
   sram hold: 747 delay cells
   after repair   slow setup WNS  0.242  hold WNS  0.275    fast setup WNS 1.860  hold WNS  0.120
   residency loop: worst slack 0.534 ns at u_strip.g_bank[4].u_sram.u_macro/A_MEN
   shift removal: 3 delay cells, worst slack 0.250 ns at reg_rdata[3]_reg/RESET_B
   Design area 1540789 um^2 57% utilization.

The outline is the one declared at the freeze, since the 2,533 um2 that the kept registers add round to the same number of rows. The residency loop now keeps 0.534 ns after the tree. The project's clock script measures 2.597 ns insertion and 0.443 ns skew on the tree (placement parasitics), and the floorplan check passes with 319 clock leaves of six sinks or fewer in the ECO area.

Route
-----

.. code-block:: text

   global route overflow: 0
   before_repair slow: setup WNS -0.934 TNS -11.695, hold WNS 0.097 TNS 0.000 ns
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0040] Inserted 46 buffers.
   [INFO RSZ-0051] Resized 41 instances: 41 up, 0 up match, 0 down, 0 VT
   global_route slow: setup WNS -0.003 TNS -0.003, hold WNS 0.097 TNS 0.000 ns
   global_route fast: setup WNS 1.723 TNS 0.000, hold WNS -0.051 TNS -0.180 ns
   detailed route: 1396 s
   antenna round 1: 393 s, 3 nets left
   antenna round 2: 374 s, 1 nets left
   antenna round 3: 388 s, 1 nets left
   routing result: 0 violations, 1 antenna nets
   detailed_route slow: setup WNS -0.400 TNS -2.468, hold WNS 0.113 TNS 0.000 ns
   detailed_route fast: setup WNS 1.862 TNS 0.000, hold WNS 0.003 TNS 0.000 ns

The repair at global route took a minute and met setup on the global route's parasitics. After detailed routing the flow's own extraction still shows -0.400 ns, again on a net that the router took round the column: a sg13g2_nor2_1 drives 189 fF with 2.39 ns of slew into the A_MEN logic of bank 6. The global route had seen only three slew violations, so its estimate does not show these detours either. One net (to ``u_rpc.g_lane[1].u_lane.coef_q[21]_reg``) keeps a Metal2 antenna ratio of 310 against 200 after three rounds of repair. The fast-corner hold misses at global route were scan data pins (SCD) behind the SRAM capture registers.

These figures use the flow's nominal extraction for both corners, which is optimistic at the slow corner against sign-off's.
