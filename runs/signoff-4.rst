Sign-off 4: release build 1
===========================

The whole ``make signoff`` of release build 1 (route-5.rst): the clone of commit d02c6f2, through the final stage and the hand-off views, then ``signoff run signoff/ortho_engine.toml -j 8`` and the project's own checks. The ECO stage was not in the chain. Sign-offs 2 and 3 are the partial reruns recorded in signoff-1.rst.

.. code-block:: text

   SIGNOFF FAIL ortho_engine (not signed off): 22 passed; failed: gatesim, rtl, antenna, drc, parasitics, record; open: slack, electrical
   5 passed, 1 failed   (scan shift, four-state reset, clock report, floorplan check and feed points pass)

gatesim, rtl and drc fail only on their pending rows, which their checks now contradict ("nothing fails under the pending row ... remove the row"). The rows are removed. So the bench's fix for reg_rdata at a write's acknowledge, the synthesis that keeps equal registers apart, and the 4 um macro keep-out each did what they were meant to do. DRC took 2,458 s with the SRAMs as black boxes, and LVS passes.

Misses
------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.84826 ns (at least 0), u_strip.fill_next[0]_reg/Q to u_strip.g_bank[6].u_sram.u_macro/A_MEN; 22 of 12589 endpoints miss, by 10.21 ns in all
   fail slew/func/slow_1p08V_125C: 22 pins over; worst u_strip.g_bank[7].u_capture_gate.u_cell/GATE 3.1 ns (at most 2.507)
   fail nets: 1 nets break an antenna rule: net12634 on Metal2 at u_rpc.g_lane[1].u_lane.coef_q[21]_reg/D (ratio 310.36, at most 200.00)
   fail slow_1p08V_125C: 1 of 55006 loaded nets have no or partial parasitics (unrouted or open?): spare_4_1_low1
   fail setup_slack_ns: -0.84826, recorded as -0.17683 (within 0.143)

The setup and slew misses are the nets that the router takes round the bank column (route-5.rst). Hold now passes at every corner in both modes (worst +0.028 ns), the shift-mode removal and the register port's crossing bound pass, and no SRAM input breaks its slew limit. The open net is a spare's tie net. Legalization after the repair at global route moved one spare cell a row up, and the dont_touch net kept its old guides. The record check compares with the figures of sign-off 1.

Figures
-------

==========================  ===============  ===============
figure                      sign-off 1       sign-off 4
==========================  ===============  ===============
setup slack (slow)          -0.177 ns        -0.848 ns
hold slack                  -0.201 ns        +0.028 ns
SRAM input slew             2.08 ns (160)    within limits
slew violators (slow)       160              22
DRC markers                 336              0
power on the workload       27.04 mW         26.54 mW
static IR drop              0.58%            0.20% (2.39 mV)
cell area                   866,820 um2      895,710 um2
synthesised cells           \-               49,495
wire length                 \-               2,966,000 um
==========================  ===============  ===============

The project's clock script reads 2.093 ns insertion and 0.462 ns skew on clk_core with the route stage's extraction, and 0.938 ns and 0.067 ns on clk_hk. The scan shift passes through all eight chains of the final database, and the floorplan check passes with 319 clock leaves in the ECO area.

Record
------

The whole run did not write its figures. Two runs of a few checks on the same build with ``--record`` (``--only lock,design,size,bench,power,slack,goals`` and ``--only placement,routing``) rewrote runs/signoff.csv from this database, so cell area, slack, power, cells and wire length now come from sign-off 4. The exception and endpoint counts stay from sign-off 1 (timed endpoints 36,952 there and 37,074 here). A later whole run of this build has not yet read the new figures back.
