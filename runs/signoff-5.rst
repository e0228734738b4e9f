Sign-off 5: the ECO database of release build 1
===============================================

The whole ``make signoff`` of commit 112e17c, which puts the eco stage in the chain between route and final. The run used a copy of release build 1 (route-5.rst) and the database of the ECO trial (eco-1.rst), which that commit's eco stage would write again from the same inputs. Only final, the views, ``signoff run signoff/ortho_engine.toml -j 6`` and the project's own checks ran, at six threads. The run took 3,726 s, of which DRC took 2,979 s.

Verdict
-------

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 102 s
           fail pending/*: nothing fails under the pending row ortho_engine:antenna: remove the row
   OPEN  parasitics   0 of 3 items passed, 323 s
           fail slow_1p08V_125C: 1 of 55057 loaded nets have no or partial parasitics (unrouted or open?): spare_4_1_low1
   FAIL  electrical   19 of 20 items passed, 323 s
           fail pending/*: nothing fails under the pending row ortho_engine:electrical: remove the row
   FAIL  slack        42 of 43 items passed, 326 s
           fail pending/*: nothing fails under the pending row ortho_engine:slack: remove the row
   PASS  drc          3 of 3 items passed, 3165 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.37828, recorded as -0.84826 (within 0.143)
   SIGNOFF FAIL ortho_engine (not signed off): 25 passed; failed: antenna, slack, electrical, record; open: parasitics

Setup, slew and the antenna rule now pass. Their checks fail only because the pending rows of sign-off 4 still stand, and the record check fails because setup moved from -0.848 to +0.378 ns. Every other check passes, LVS and DRC included. The own checks pass: scan shift through all eight chains, the four-state reset simulation, the floorplan and scan targets, the IR feed points, and clk_core at 2.361 ns insertion and 0.476 ns skew, now read with the eco stage's slow-corner extraction (1.12 times the capacitance) where sign-off 4 read the route stage's nominal one.

Figures
-------

==========================  ===============  ===============
figure                      sign-off 4       sign-off 5
==========================  ===============  ===============
setup slack (slow, func)    -0.848 ns        +0.378 ns
setup slack (slow, shift)   +0.802 ns        +0.977 ns
hold slack (fast)           +0.028 ns        +0.080 ns
slew violators (slow)       22               0
antenna nets                1                0
power on the workload       26.54 mW         26.55 mW
static IR drop              0.20%            0.20% (2.40 mV)
cell area                   895,710 um2      896,678 um2
wire length                 2,966,000 um     2,969,131 um
==========================  ===============  ===============

The open net
------------

Sign-off's extraction gives spare_4_1_low1, the tie net of one group of spare cells, two pieces at every corner. The tie cell's pin and its first two resistors (62 ohm of vias and wire) form one piece, and the eight input pins with the nine other nodes the other. The route stage's own extraction (route-5) splits it in the same place, and the eco stage's reroute of the tie nets left its extraction as it was. Sign-off 4 read this as a pin left behind by legalization, but the drawn wire reaches every pin: its segments and vias join without a gap from the tie cell to each input, and LVS, which compares the connectivity of the GDS, passes. Where the extraction loses the join was not found.

The extraction is part of the sign-off command, so the item stays open with a reason that starts with 'tool:' in signoff/pending. In its place the project's check ``make check-nets-final`` (scripts/check_net_connectivity.py) joins the net's drawn segments, vias and pin shapes and fails if a pin is left apart:

.. code-block:: text

   spare_4_1_low1: 9 pins joined by 43 segments and 15 vias
   net connectivity: 1 of 1 nets joined

``make check-nets-bad`` moves spare_4_1_6 a row north on a copy of the database and sees the check fail:

.. code-block:: text

   FAIL spare_4_1_low1: pins in 4 groups; apart from spare_4_1_7/A2: spare_4_1_6/B1 spare_4_1_6/A2 spare_4_1_6/A1
   net connectivity: 0 of 1 nets joined

The eco stage still routes every spare tie net again, as commit 753d5cf added for this net. That did not change it and could be taken out.
