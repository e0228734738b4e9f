Split spare tie net: where the join was lost
============================================

Sign-offs 5 to 7 extracted net spare_4_1_low1, the low tie net of spare group (4, 1), in two pieces at every corner: the tie cell's L_LO pin with two resistors, apart from the eight spare inputs. The drawn wire joins all nine pins, LVS passed, and the route stage's own extraction split it in the same place. We decoded the net on the route database of the baseline rebuild of commit a8b6edb (a clean clone at eight threads, as release build 2; its tree stage reads the same +0.534 ns on the residency loop, and its route stage the same -0.400 ns, -2.468 ns and +0.003 ns as route-5), with scripts/wire_graph.py, and extracted it with the flow's extraction command (OpenRCX, the platform's rules) in a session of its own.

The router's wire
-----------------

The router stores the net as 31 loose paths and no junction: eleven Metal2 and Metal3 segments, fifteen vias and five Metal2 patches, each path with one segment, one via or one patch, and no pin references. Every segment and via ends on another's end point, so the geometry is whole, as the project's drawn-connectivity check found.

.. code-block:: text

   net spare_4_1_low1: 31 paths, pins 9
     path 0: path on Metal2
       shape 2 point (704160, 236040)
       shape 3 point (704640, 236040)
     path 1: path on Metal2
       shape 7 point (703680, 236040)
       shape 8 point (704160, 236040)
     ...
     path 10: path on Metal2
       shape 52 point (698880, 240240)
       shape 53 point (698880, 242760)
     path 11: path on Metal1
       shape 57 point (704160, 236040)
       shape 58 via Via1_YY
     ...
   wire graph spare_4_1_low1: 31 pieces

The ordering
------------

A wire that is not marked as ordered is ordered into trees of paths, junctions and pin references before it is extracted, by OpenDB's wire ordering, which the extraction calls. Calling that ordering alone (odb.orderWires on the block) reproduces the split without any extraction. It starts one path at the tie pin and runs it up the via stack at (700.32, 242.76) um, west on Metal3 and down to Metal2 at (698.88, 240.24) um, where it ends at shape 12. The other eight pins form a second tree that passes the same point on Metal2 as shape 49 and branches there to spare_4_1_6 A1 and A2. No junction joins shape 12 to shape 49:

.. code-block:: text

   path 0: path on Metal1
     shape 2 point (700320, 242760)
     pin spare_4_1_tie1/L_LO
     shape 4 via Via1_XY
     shape 6 via Via2_YX
     shape 8 point (698880, 242760)
     shape 10 via Via2_YX
     shape 12 point (698880, 240240)
   ...
   path 4: junction at shape 33 on Metal2
     shape 48 point (698880, 237720)
     shape 49 point (698880, 240240)
   ...
   piece 0: paths [0], pins spare_4_1_tie1/L_LO
   piece 1: paths [1, 2, 3, 4, 5, 6, 7], pins (the eight spare inputs)

The extraction names its nodes by these shapes. The tie cell's two resistors are L_LO to node 8 (the via stack and the Metal3 segment, 40.72 ohm) and node 8 to node 12 (the Metal2 segment, 21.20 ohm), and the eight inputs' tree reaches node 49. Nodes 12 and 49 are the same point on the same layer.

.. code-block:: text

   *RES
   1 *106182:L_LO *38976:8 40.7216
   2 *38976:8 *38976:12 21.1968
   ...
   10 *38976:33 *38976:49 1.1968
   13 *38976:49 *106180:A1 20
   14 *38976:49 *106180:A2 20.2992

The router's wire is therefore whole, and the break lies in the ordering that both extractions run on it. The flow can still keep it out of the extraction, because an ordered wire is read as it stands.

The mend
--------

The eco stage now counts the pieces of every net in its own extraction of its database (scripts/spef_net_pieces.py, 55,006 nets with resistors). A net in more than one piece is written again by flow/mend_wires.py as one ordered tree from its driver, with the same segments, vias and patches, each patch on a branch of its own, and is marked as ordered. The script stops unless the rewritten wire has the same drawn content and the same length. The stage then extracts again and stops if any net is still split.

On the same route database, the rewritten net extracts as one piece of 16 resistors holding all nine pins, and the wire keeps its length of 19.19 um. The stage's own code (its extraction, the piece count, the rewrite in a session of its own and the second extraction) was then run on an eco database of the same rebuild, which the eco stage of commit 94e8160 wrote from its route database before the run stopped (the script file had been edited under it): it found spare_4_1_low1 split, wrote it again, and the second extraction counted 55,120 nets with resistors and none split. The piece count was seen to report the split on the route extraction (1 split of 55,006 nets) and to stop on an empty SPEF, and the rewrite was seen to stop when its patches were left out on purpose, since the drawn content then differed. Writing the tree without marking it as ordered was tried first, and the extraction ordered it again and left spare_4_1_6 A2 apart, so the mark is what keeps the ordering out.

The eco stage also no longer routes every spare tie net again. That step had been added for this net on the legalization diagnosis, and release builds 1 and 2 and the ECO trial kept the split with it.

Release builds 3 and 5, with the 1.2 ns transition limit, place and route the spare groups differently, and their eco stages find no split net, so the rewrite does not act there. Sign-offs 8 and 9 pass their parasitics checks, and the pending row of the split net is removed.
