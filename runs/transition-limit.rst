Data transition limit of 1.2 ns
===============================

Sign-off 6 found the slow-corner worst path (u_strip.plan_used[4]_reg to u_strip.s4_window[129]_reg) with an o21ai_1 driving 145 fF at a 2.17 ns transition and 1.71 ns of delay, behind a register that drove 207 fF at 0.67 ns. Liberty's only bound is its 2.507 ns table edge. Commit 004152b sets a data transition limit of 1.2 ns in both modes' SDC (set_max_transition) and as timing.max_slew_ns in the sign-off configuration, under the slow tables' 1.263 ns point, and the specification gives the reason (Clocking and timing budget). Liberty's fanout limit of 8 already binds, and both nets above have fanouts of 1 and 7, so no fanout limit was added. The flow's repairs read the limit from the SDC from placement on.

Runs
----

* Before: the baseline rebuild of commit a8b6edb, a clean clone at eight threads whose flow is that of release build 2. Its databases were counted against the new limit with ``make transition-count-<stage>`` (scripts/transition_count.tcl, slow corner), on the placement estimate up to the tree and on the eco stage's slow extraction after it. Its sign-off figures are those of sign-off 7 (release build 2).
* After: release build 3, ``make signoff THREADS=8`` on a clean clone of commit 004152b, and its whole sign-off (sign-off 8).

Counts
------

=============================  ============================  ============================
nets over 1.2 ns, slow corner  before                        after (release build 3)
=============================  ============================  ============================
placement (estimate)           50 nets, 206 pins, 1.914 ns   none
detailed placement (estimate)  49 nets, 193 pins, 1.861 ns   none
after the tree (estimate)      57 nets, 200 pins, 1.909 ns   none
eco stage (eco extraction)     106 nets, 455 pins, 2.183 ns  3 nets, 28 pins, 1.729 ns
sign-off electrical check      not run with the limit        19 pins over, worst 1.705 ns
=============================  ============================  ============================

==============================  ============================  ============================
figure                          before                        after (release build 3)
==============================  ============================  ============================
placement WNS (flow)            -0.160 ns                     +0.012 ns
after the tree, slow setup      +0.242 ns                     +0.272 ns
after the tree, hold            +0.275 / +0.120 ns            +0.225 / +0.120 ns
residency loop after the tree   +0.534 ns                     +0.599 ns
cell area after the tree        1,540,789 um2 (with macros)   1,545,750 um2 (with macros)
sign-off setup, func, slow      +0.378 ns (sign-off 7)        +0.286 ns (sign-off 8)
sign-off setup, shift, slow     +0.977 ns                     +1.062 ns
sign-off hold                   +0.080 ns                     +0.079 ns
sign-off cell area              896,678 um2                   901,461 um2
sign-off wire length            2,969,131 um                  2,965,555 um
sign-off power (workload)       26.55 mW                      26.46 mW
==============================  ============================  ============================

The limit cost 4,783 um2 of cells (0.5%) and no wire or power. Placement and the tree stage repaired every net under it. The eco stage left three nets over it. Its repair counts antenna diodes as fanout, which sign-off does not, and it split three nets that exceeded eight loads only with their diodes (net13024 with eight loads and a diode, net12688 with six loads and four diodes, u_regs.bus_wdata[21] with eight loads and a diode). The one-drive buffers that it added (fanout21753, fanout21754, fanout21764) drove 1,255, 860 and 1,046 um of routed wire, and the first reached 1.73 ns. Sign-off 8 failed the electrical check on those nets alone. Every other check of its 29 passed, DRC and LVS among them.

The worst setup path of sign-off 8 is no longer a slow net. It runs from u_strip.fill_next[1]_reg through the bank decode to bank 0's A_WEN (+0.286 ns), with 0.671 ns in the hold delay cell ahead of the macro pin:

.. code-block:: text

        8   65.0462    0.1984    0.5154    2.5803 v u_strip.fill_next[1]_reg/Q (sg13g2_sdfrbpq_2)
        ...
        3  111.7933    0.5865    0.5668    6.5341 v _76962_/Y (sg13g2_nand2_2)
        2  160.3075    0.2676    0.3852    7.2087 ^ place12513/X (sg13g2_buf_4)
        1    8.9092    0.0569    0.2851    7.4938 ^ sram_input_5319230/X (sg13g2_buf_2)
        2   15.0675    0.1269    0.6710    8.1648 ^ sram_hold_12919739/X (sg13g2_dlygate4sd3_1)
                       0.1692    0.0012    8.1660 ^ u_strip.g_bank[0].u_sram.u_macro/A_WEN (RM_IHPSG13_1P_256x48_c2_bm_bist)
                                           0.2858   slack (MET)

The fix for the three nets is a second round in the eco stage (commits 0979d1e and 284dd0f): slew and capacitance are repaired again on the extracted parasitics of the routed result, and the touched nets are routed again. Its first form estimated the new nets on the global routes, which no longer reached the pins that the first round had added, and the resizer stopped (RSZ-0074). New nets are now estimated from placement.

Release build 5
---------------

Release build 5 took release build 3's databases up to the route stage into a clone of commit 284dd0f and ran ``make signoff THREADS=8``, which reran the eco stage and everything after it. The first round repeated release build 3's eco stage (250 changed cells, 28 pins on three nets over the limit). The second round repaired slew and capacitance on that extraction: 18 changed cells (2 added, 2 resized, 14 reconnected), one cell moved, five nets routed again, one antenna round, no router violation. Its extraction then found no net over the limit (``make transition-count``: none), and the flow read +0.150 ns of setup at the slow corner and +0.054 ns of hold at the fast one.

======================  ======================  ======================
figure                  sign-off 8              sign-off 9
======================  ======================  ======================
electrical              19 pins over            passes
setup, func, slow       +0.286 ns               +0.271 ns
setup, shift, slow      +1.062 ns               +1.062 ns
hold                    +0.079 ns               +0.079 ns
cell area               901,461 um2             901,514 um2
wire length             2,965,555 um            2,965,941 um
power (workload)        26.46 mW                26.47 mW
======================  ======================  ======================
