Placement 7: wider macro keep-out and port buffers
==================================================

The first sign-off run found well markers wherever a standard cell stood 1 um from a macro (NW.b1 147, NBL.d 149, NBL.c 40) and 79 ports that met logic without a buffer. This run takes the netlist of placement 6 (RTL 3706cf3) through the floorplan, power grid, global and detailed placement of commit 4dcd2ce, at eight threads.

* Rows now stop 4 um short of every macro, since the kit's rules want up to 3.2 um of p-well between the cells' n-wells and a macro's buried n-layer.
* buffer_ports puts an sg13g2_buf_4 on every port once the chains are stitched, so that the scan ports get theirs too.

.. code-block:: text

   floorplan: cells 752900 um2, macros 659980 um2, core 2018.40 x 1345.68 um, die 2049.12 x 1375.92 um, utilization 52.0%
   [INFO RSZ-0027] Inserted 171 sg13g2_buf_4 input buffers.
   [INFO RSZ-0028] Inserted 74 sg13g2_buf_4 output buffers.
   residency loop: worst slack 0.970 ns at u_strip.g_bank[3].u_sram.u_macro/A_MEN, gate latency 0.35 ns
   PASS keepouts               4 um around every macro clear of rows and cells

The floorplan check fails the database of placement 6 on the new keep-out (``FAIL keepouts 1391 intrusions``), and the scan shift through all eight chains passes on the new one. The global route of the clock-tree stage on this placement has no overflow.

===========================  ============  ============
figure                       placement 6   placement 7
===========================  ============  ============
setup WNS, detailed (slow)   +0.080 ns     -0.165 ns
TNS                          0.000 ns      -0.483 ns
residency loop (placed)      +1.396 ns     +0.970 ns
area                         1,426,939     1,429,427
===========================  ============  ============

The worst paths end at the strip manager's fill counter (``u_strip.fill_top``), a chain of two-input gates that the repair after the tree shortens. The loop's lower slack comes from the bank enables, whose drivers now stand 3 um further from the pins.
