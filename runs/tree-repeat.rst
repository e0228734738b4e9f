Repeats of the tree stage
=========================

Release builds 7 and 8 and a third build of the same inputs gave the same detailed placement, byte for byte, and three different tree databases. The first line of their logs that differs is the HPWL after the legalization that follows hold repair: 2,588,339.5 um, 2,588,347.8 um and 2,588,327.4 um. From there the resizer chose other cells on the base's worst path, and setup at the slow corner moved by 0.38 ns.

Where it diverges
-----------------

We ran the stage of commit 0c9703f twice at the same time, at eight threads, on release build 8's detailed placement (cts-10 and cts-11). A copy of flow/cts.tcl wrote the database and a sorted text dump (every instance with master, place and orientation, every net with its pins) after each of 18 steps. The two runs were byte-equal through the SRAM input buffers and differed from the SRAM hold delay cells on:

=====================================  ===============
checkpoint                             cts-10 / cts-11
=====================================  ===============
tree, fanout split, balancer           equal
leaf buffers, clock slew, SRAM clocks  equal
SDC, design repair, setup repair       equal
SRAM input buffers                     equal
SRAM hold delay cells                  differ
design repair, hold repair, the rest   differ
=====================================  ===============

The dumps hold the same pins behind delay cells, in another order of names. The step collected its sites as OpenSTA pin objects and took them through ``lsort -unique``. The text of such an object is its address, and the same pin read in two sessions gave ``_999bcbe533560000_p_Pin`` and ``_993b24395c550000_p_Pin``, so the order of insertion changed from run to run. With it changed the delay cells' names, the order in which the legalizer met them and, from there, hold repair's choices. The two logs first differ at that legalization, as the release builds did:

.. code-block:: text

   cts-10  legalized HPWL        2588336.4 u
   cts-11  legalized HPWL        2588368.1 u

Setup repair and both design repairs, which run with the timer at eight threads, gave byte-equal databases in this pair. One pair proves little, so the fixed stage was run three more times (below).

Fix
---

The hold step keys its sites by full pin name and inserts them in name order (commit c76bb12). The shift-mode reset delay cells, which were grouped in the order that the timer returned its paths, are now inserted in the order of their net names as well. Every layout, ECO and view step runs at LAYOUT_THREADS, eight, whatever THREADS gives sign-off. The guard steps had asked for four threads, but the stage scripts set the thread count from THREADS again, so those steps now say what they use.

Three concurrent runs of the fixed stage at eight threads on release build 8's detailed placement (cts-12 to cts-14) wrote the same database and the same log:

.. code-block:: text

   90b6f5624703ce0a0093e30becec2311e132a195894c3c6ad68b93f1ba7d32a3  cts-12
   90b6f5624703ce0a0093e30becec2311e132a195894c3c6ad68b93f1ba7d32a3  cts-13
   90b6f5624703ce0a0093e30becec2311e132a195894c3c6ad68b93f1ba7d32a3  cts-14

All three legalized to 2,588,126.5 um.

The stage as it now stands, with the SRAM hold delay on the short inputs behind a pin (runs/bank-channels.rst), was run three more times at the same time, at eight threads, on the detailed placement of the channel blockages (cts-16 to cts-18). The three databases and logs are equal, and so is the database that the chain itself wrote from that placement with the commit before (cts-15), whose stage differs only in a count that it prints:

.. code-block:: text

   14bb9569a389023b8c404132a8dd811bfe32b38cc0994a96a0847ef9179d349d  cts-15, cts-16, cts-17, cts-18

Time stamps
-----------

Only two kinds of output carried the time. The GDS, streamed by the installed flow's script with KLayout's default options, held it in the library and in every structure, and ``write_spef`` puts it on its ``*DATE`` line. flow/stream.py now writes the GDS with time stamps off, and the route, eco and view steps give the SPEF a fixed date. Two streams of release build 8's DEF a minute apart are byte-equal, and KLayout's layout compare and an XOR of all 34 layers find them equal to that build's GDS. The DEF, database, LEF, Verilog, Liberty and SDC were written twice from one database and came out byte-equal.

Manifest
--------

``make manifest`` writes release/manifest.sha256, the SHA-256 of 40 files of both revisions: every stage's database, the synthesis netlists, the DEF and GDS, the eco stages' SPEF and the views. ``make check-manifest`` compares a build with it and fails on a changed or missing file. ``make manifest-bad``, which CI runs, sees the check fail on one changed byte of a small fake build and stop on an unreadable line.
