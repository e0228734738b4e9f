Global route 1 to 4: nets between the bank channels
===================================================

The route stage on the clock tree of cts-1. The first global route used the reductions that served other IHP blocks (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and stopped on overflow after 50 extra iterations and ten minutes:

.. code-block:: text

   Metal2          201167         98018           48.72%             1 /  1 / 383
   Metal3          334819        169309           50.57%             2 /  1 / 203
   Metal4          483898         66929           13.83%             2 /  2 / 306
   Metal5          570996         72070           12.62%             4 /  0 / 120
   Total          1590880        406326           25.54%             9 /  4 / 1012
   global route left 1012 overflow in gcells within (1432.8, 468.0) - (1958.4, 972.0) um

Of the overflowing gcells, 939 have no capacity at all, and all lie over the strip banks. The banks block Metal1 to Metal3 completely and Metal4 under their supply pins, so nothing can cross a bank north-south. 184 nets have pins in two or more of the column's four channels (fill data and plan bits that reach several banks, and the buffers that repair placed between them), and the router took the straight way over the banks rather than round through the logic at the column's west face. The congestion picture (congestion-1.png) shows the channels and that face.

We tried three fixes, judged at global route:

* Route 2: smaller reductions in the channels alone (region adjustments of 0.3, 0.2, 0.05 and 0.05). The overflow rose to 7,108 gcells, and we dropped it.
* Placement 7: soft placement blockages over the channels, so that logic stays out of them. The capture flops then left the banks' pins, and the read paths failed by 0.80 ns after detailed placement and by 0.71 ns after the tree's repair. We dropped it without routing.
* Route 3: smaller reductions everywhere (0.3 on Metal2 and Metal3, 0.1 above). The global route has no overflow and took 29 s.

.. code-block:: text

   Total          1990936        400030           20.09%             0 /  0 /  0
   global_route slow: setup WNS -0.613 TNS -36.128, hold WNS 0.151 TNS 0.000 ns
   global_route fast: setup WNS 1.805 TNS 0.000, hold WNS -0.017 TNS -0.017 ns

The detours show in the picture of route 3 (congestion.png) as a band along the column's west face. Setup at global route reads about 0.6 ns worse than after the tree, as expected from the router's estimates.

===========  ============================  ==========  ===========
run          Metal2 / Metal3 / above       overflow    route time
===========  ============================  ==========  ===========
route 1      0.65 / 0.5 / 0.15             1,012       607 s
route 2      as 1, channels 0.3 / 0.2      7,108       about 600 s
route 3      0.3 / 0.3 / 0.1               0           29 s
===========  ============================  ==========  ===========
