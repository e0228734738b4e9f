Write decode and the bank channels
==================================

On release build 8 the base revision's worst setup path at the slow corner ran from ``u_strip.fill_next[1]_reg`` to strip bank 4's A_WEN. It had 20 stages, six nets of 46 to 220 fF and a 0.69 ns hold delay cell at the pin. With the kit's Liberty, sign-off read -0.072 ns on it (runs/correlation.rst), where the tree stage's estimate had read +0.905 ns.

.. image:: awen-path-build8.png

The picture is scripts/path_picture.sh on release build 8's final database, with the path's cells joined in order from the fill register (green) to the delay cell at A_WEN (red). The strip banks stand in pairs against the east edge, each pair facing a 70 um pin channel, and no wire crosses a bank. Global placement had put the decode's gates into the channels between banks 6 and 2 and between banks 5 and 1, because the rows there are free and near the banks' pins. From the fill register west of the column the decode goes into one channel, up into the next, back out west of the column and into a third channel to bank 4. A net between two channels must leave one channel, pass the column's west face and enter the other, so the router laid it at several times the distance that placement and the tree stage estimate. ``_42658_``, a nand2_2, drove 194 fF that way for 0.97 ns. Every path to the pin then passed the delay cell in front of A_WEN, which hold needed only on the short paths.

Placement
---------

We tried three ways of keeping logic that serves several banks out of the channels. Each legalized and passed the tree stage, and none routed, because the channels' mouths cannot take the banks' inputs once the logic that decodes them stands outside.

==========================================  =============  ==============  ========================================
placement                                   HPWL after     setup after     global route
                                            legalization   placement
==========================================  =============  ==============  ========================================
release build 8                             2.34 m         +0.012 ns       no overflow
soft blockages over the channels            \-             -0.932 ns       not run: capture registers pushed out,
                                                                           A_DOUT through six wire buffers
one fence a channel, its banks' own cells   3.68 m         -1.942 ns       not run: global placement with regions
                                                                           stopped at iteration 290
soft blockages, capture registers placed    2.70 m         -0.211 ns       3,948 overflow in the column
first
cells on nets between channels moved to     2.43 m         -1.125 ns       1,592 overflow in the column
the column's west face (345 of 3,775)
==========================================  =============  ==============  ========================================

.. code-block:: text

   global route left 3948 overflow in gcells within (1432.8, 129.6) - (2023.2, 1360.8) um,
     worst 7 at (1432.8000, 1166.4000) - (1440.0000, 1173.6000)
   global route left 1592 overflow in gcells within (1432.8, 316.8) - (2023.2, 1072.8) um,
     worst 4 at (1432.8000, 943.2000) - (1440.0000, 950.4000)

The worst gcells stand at the channels' west ends. Moving cells out also took the residency loop at strip bank 0's A_MEN to +0.443 ns after the tree stage, under its 0.5 ns. The placement stays as in release 1.0. A wider channel would need a taller column, and the column leaves only 115 um below it for the pix\_ pins.

Hold delay behind the pin
-------------------------

The tree stage now walks back from an SRAM pin that misses hold through buffers and inverters, and at a gate whose other inputs meet hold it goes on along the short inputs only. The delay cells go where the walk stops, and at the pin only where no gate separates the short paths from the long ones. This covers every input of the strip banks and of the DEM bank. On release build 8's placement (cts-19, in dev build d1) the stage placed 828 delay cells, and its estimate puts bank 4's A_WEN above +1.07 ns, against +0.905 ns before. The worst SRAM input is then the DEM bank's A_MEN at +0.784 ns.

.. code-block:: text

   release build 8   SRAM worst: DEM A_MEN 0.794, bank 4 A_WEN 0.905, DEM A_WEN 0.987
   d1 (cts-19)       SRAM worst: DEM A_MEN 0.784, DEM A_WEN 0.966, bank 3 A_MEN 1.061, bank 3 A_WEN 1.073
