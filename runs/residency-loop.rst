Residency loop after the clock tree
==================================

The worst path of the residency loop at the end of the tree stage of release builds 1 and 2 (cts-4, whose report the clean rebuild of commit 112e17c wrote again byte for byte): the first path of build/cts/reports/residency_loop.rpt, which flow/cts.tcl writes with report_checks from clk_core to the strip banks' A_MEN and A_REN pins and the GATE pins of the clock gates outside the register and coefficient files, at the slow corner, with propagated clocks and the flow's estimated parasitics. The specification asks for 0.5 ns of slack on the loop; the path has 0.534 ns.

.. code-block:: text

   Startpoint: u_strip.fill_next[0]_reg
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_strip.g_bank[4].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
   Corner: slow

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock clk_core (rise edge)
                               2.358    2.358   clock network delay (propagated)
                      0.034    0.000    2.358 ^ u_strip.fill_next[0]_reg/CLK (sg13g2_sdfrbpq_1)
        8    0.059    0.313    0.557    2.915 v u_strip.fill_next[0]_reg/Q (sg13g2_sdfrbpq_1)
                      0.313    0.005    2.920 v _42653_/A (sg13g2_inv_1)
        4    0.034    0.261    0.349    3.269 ^ _42653_/Y (sg13g2_inv_1)
                      0.261    0.000    3.269 ^ _42654_/B (sg13g2_nor2_1)
        1    0.004    0.098    0.117    3.386 v _42654_/Y (sg13g2_nor2_1)
                      0.098    0.000    3.386 v place14460/A (sg13g2_buf_1)
        4    0.117    0.606    0.552    3.938 v place14460/X (sg13g2_buf_1)
                      0.619    0.073    4.012 v _42657_/A (sg13g2_nand2_1)
        1    0.003    0.136    0.163    4.175 ^ _42657_/Y (sg13g2_nand2_1)
                      0.136    0.000    4.175 ^ _42661_/A (sg13g2_nand4_1)
        1    0.019    0.389    0.394    4.568 v _42661_/Y (sg13g2_nand4_1)
                      0.390    0.002    4.571 v place13477/A (sg13g2_buf_1)
        1    0.074    0.385    0.494    5.064 v place13477/X (sg13g2_buf_1)
                      0.389    0.034    5.098 v _42662_/A (sg13g2_nand2_1)
        1    0.004    0.106    0.141    5.239 ^ _42662_/Y (sg13g2_nand2_1)
                      0.106    0.000    5.239 ^ _42663_/B1 (sg13g2_o21ai_1)
        1    0.007    0.146    0.124    5.363 v _42663_/Y (sg13g2_o21ai_1)
                      0.146    0.000    5.363 v _42664_/B2 (sg13g2_a22oi_1)
        2    0.009    0.174    0.207    5.571 ^ _42664_/Y (sg13g2_a22oi_1)
                      0.174    0.000    5.571 ^ _42666_/A (sg13g2_nand2_1)
        2    0.008    0.123    0.159    5.730 v _42666_/Y (sg13g2_nand2_1)
                      0.123    0.000    5.730 v _68616_/B (sg13g2_nor2_1)
        3    0.025    0.365    0.334    6.064 ^ _68616_/Y (sg13g2_nor2_1)
                      0.365    0.000    6.065 ^ _76977_/A (sg13g2_nand2_1)
        1    0.005    0.122    0.177    6.242 v _76977_/Y (sg13g2_nand2_1)
                      0.122    0.000    6.242 v place12567/A (sg13g2_buf_2)
        3    0.101    0.268    0.334    6.577 v place12567/X (sg13g2_buf_2)
                      0.289    0.061    6.638 v _77077_/B (sg13g2_nor2_1)
        2    0.062    0.805    0.764    7.402 ^ _77077_/Y (sg13g2_nor2_1)
                      0.805    0.024    7.425 ^ _77078_/B (sg13g2_or2_1)
        1    0.004    0.068    0.309    7.735 ^ _77078_/X (sg13g2_or2_1)
                      0.068    0.000    7.735 ^ sram_hold_33719697/A (sg13g2_dlygate4sd3_1)
        1    0.006    0.073    0.625    8.360 ^ sram_hold_33719697/X (sg13g2_dlygate4sd3_1)
                      0.098    0.000    8.360 ^ u_strip.g_bank[4].u_sram.u_macro/A_MEN (RM_IHPSG13_1P_256x48_c2_bm_bist)
                                        8.360   data arrival time

                               7.143    7.143   clock clk_core (rise edge)
                               2.249    9.391   clock network delay (propagated)
                              -0.200    9.191   clock uncertainty
                               0.085    9.277   clock reconvergence pessimism
                                        9.277 ^ u_strip.g_bank[4].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
                              -0.383    8.894   library setup time
                                        8.894   data required time
   ---------------------------------------------------------------------------------
                                        8.894   data required time
                                       -8.360   data arrival time
   ---------------------------------------------------------------------------------
                                        0.534   slack (MET)
