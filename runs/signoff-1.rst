Sign-off 1: the first whole run of the routed design
====================================================

``signoff run signoff/ortho_engine.toml -j 8 --record`` on the routed and filled database of route-3 (RTL of 3706cf3, flow of 7b2e155), in both modes (func and shift) at the slow, typical and fast corners. A second run (sign-off 2, ``--only bench,gatesim,power,ir,slack``) followed on the same database with the bench of b3e9d92, which no longer compares scan_out, and that commit's shift constraints. A third (sign-off 3, ``--only slack,constrained,exceptions``) tried the shift constraints of 13a0712.

A first attempt of this run stopped every logic check at once: the netlist written from the database named each SRAM hold delay cell and its net alike (``ERROR: Failed to detect width for identifier \sram_hold_6418546``). The final stage now renames such nets, and the run below is on that database.

Verdicts
--------

=============  ==========  ==========  ==================================================================
check          run 1       run 2       figure or first miss
=============  ==========  ==========  ==================================================================
lock, design   pass                    
bench          pass        pass        eleven runs, 40.00 cycles per cell
coverage       pass                    99.9% of lines, 99.5% of branches
mutants        pass                    29 of 30, 19 of 20
gatesim        fail        fail        random starts: reg_rdata differs at 313.3 ns (see below)
size           pass                    
equiv          pass                    compared with scan_en and scan_mode at 0
rtl            fail                    265 MAC-lane registers differ (see below)
structure      pass                    four constant and sixteen unread bits listed
crossings      pass                    
placement      pass                    
macros         pass                    
grid           pass                    
routing        pass                    no router marker, open or short
antenna        pass                    
power          error       pass        run 2: 27.04 mW on the workload (clock 12.57 mW)
ir             error       pass        run 2: 0.58% (6.96 mV), 280 feed points a net
corners        pass                    
parasitics     pass                    
slack          fail        fail        setup -0.177 ns, hold -3.8 ps (see below)
clocks         pass                    
electrical     fail                    SRAM input slew up to 2.08 ns against 0.595 ns
sdc            pass                    
constrained    pass                    
exceptions     pass                    
drc            fail                    NW.b1, NBL.c and NBL.d at the macro edges
lvs            pass                    SRAMs as black boxes
=============  ==========  ==========  ==================================================================

Timing
------

Worst slack in each mode and corner (run 1):

.. code-block:: text

   func  slow   setup -0.177  u_regs.bus_addr[2]_reg/Q -> u_regs.read_core[2]_reg/D
   func  slow   hold   0.116  u_strip.s4_window[162]_reg/Q -> u_strip.first_word[96]_reg/SCD
   func  typ    setup  1.569  lreq_ready -> lreq_data[0]_reg/D
   func  typ    hold   0.074  u_strip.s4_window[162]_reg/Q -> u_strip.first_word[96]_reg/SCD
   func  fast   setup  2.119  lreq_ready -> lreq_data[5]_reg/D
   func  fast   hold  -0.004  u_strip.plan_slot[13]_reg/Q -> u_strip.g_bank[6].u_sram.u_macro/A_ADDR[7]
   shift slow   setup -0.177  u_regs.bus_addr[2]_reg/Q -> u_regs.read_core[2]_reg/D
   shift slow   hold  -0.201  rst_core_n -> u_core_reset.held_reg/RESET_B   (removal, run 1 only)
   shift typ    setup  2.818  u_regs.bus_addr[2]_reg/Q -> u_regs.read_core[2]_reg/D
   shift fast   setup  4.480  u_regs.bus_addr[0]_reg/Q -> u_regs.read_core[2]_reg/D
   shift fast   hold  -0.004  u_strip.plan_slot[13]_reg/Q -> u_strip.g_bank[6].u_sram.u_macro/A_ADDR[7]

Every clk_core register-to-register path meets the period at the slow corner. The setup miss is the register port's read multiplexer into ``read_core``, which crosses from clk_hk under a 7 ns bound and which the flow's repair left 0.18 ns short. The hold miss is 3.8 ps at one SRAM address pin. In the shift mode the reset pins miss removal by 0.201 ns at the two reset-synchronizer flops. The tester holds both resets inactive through the shift, so we tried two ways of saying so. Cutting their hold alone (run 2) removes the misses but fails the constrained check, which wants a bound on an asynchronous input whose hold is cut. A 7 ns bound as in the functional mode (run 3) counts the 10 ns input budget of the shift mode and fails recovery at all 5,850 flops by up to 9.38 ns. The constraints are back to those of run 1, and the removal miss stands open.

Electrical
----------

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 160 pins over; worst u_strip.g_bank[3].u_sram.u_macro/A_ADDR[1] 2.082 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place12739/X 312.6 fF (at most 300)
   fail port_buffers: 79 ports meet logic with no buffer or pad between: dem_tlast, dem_tready, dem_tvalid, fill_tready, lreq_data[0] and 74 more

The clock-tree stage fixes SRAM input hold with sg13g2_dlygate4sd3_1 cells placed on the pins, and its repair does not look at their output slew. The fix is a stronger delay cell or a buffer behind each, and a slew repair after the hold step. The flow never buffers its ports.

Gate-level simulation
---------------------

From all ones every run passes. From the three random starts every run stops at 313.3 ns, the end of the first reset, with reg_ack high in both the model and the netlist and reg_rdata different (expected 89d70064, seen 10fd1d51 on the synthesised netlist and 8b7f9cf5 on the final one). The values look like unreset register contents on both sides. We have not found the cause yet. In run 1 the final netlist also stopped at cycle 1 on scan_out, which the stitched chains drive, so power and IR had no workload; the bench now compares only the functional outputs, and in run 2 power passes.

RTL match
---------

.. code-block:: text

   fail registers: 265 of 5958 registers' next states differ from the RTL: u_rpc.g_lane[1].u_lane.product_keep, u_rpc.g_lane[0].u_lane.g_poly[0].g_used.value[41], ...
   note: 29 registers of the RTL have no partner: u_rpc.g_lane[1].u_lane.sum[47], u_rpc.g_lane[1].u_lane.operand_valid, u_rpc.g_lane[1].u_lane.operand_poly[1], ...
   note: 2 registers of the final netlist have no partner: u_rpc.g_lane[1].u_lane.product_keep[1], u_rpc.g_lane[1].u_lane.product_keep[3]

Every differing register is in the MAC lanes, and the unpartnered ones are lane 1's control registers, which flat synthesis merged with lane 0's. The final netlist equals the synthesised one (equiv passes), and the bench passes on the RTL and, from all ones, on both netlists. Whether the miss is in the matching of merged registers or in the netlist is not settled yet.

LVS passes (11 of 11 items, 1,188 s), with the kit's SRAMs as black boxes.

Power and IR
------------

Run 2 took the activity of the workload run (601.5 us) on the final netlist with extracted parasitics at the typical corner: 27.04 mW in all, of which 12.57 mW in the clock network, 6.71 mW sequential, 7.35 mW combinational and 0.42 mW in the SRAMs. The static drop with the 280 feed points a net at the chip's TopMetal2 crossings is 0.58% (6.96 mV), against 3%.

DRC
---

The DRC check ended after 3,422 s and fails three rules, all where a macro meets the standard cells:

.. code-block:: text

   fail rule/NBL.c: 40 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (800.36, 1280.21) ...
   fail rule/NBL.d: 149 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (1436.84, 744.66) ...
   fail rule/NW.b1: 147 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1436.84, 744.66) ...
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   note: density was not checked

The markers lie on the west face of the bank column (x = 1436.84), the DEM bank's east side (x = 800.36) and the channel edges, where the cells' n-wells stand 1 um from the macros' wells and buried n-layer. The keep-out around each macro must be at least 3.2 um, which is a floorplan change. The check reads the SRAMs as black boxes; the deck's own run files also hold 3,820 markers inside their outlines, which the check leaves out.

The run wrote its figures to runs/signoff.csv (``--record``), for the record check of later runs.
