Placement 1: first full netlist at 140 MHz
==========================================

The first synthesis of the whole RTL (LANES = 2) was taken through floorplan, power grid and global placement on 2026-12-22. The RTL was the first complete set of units, before the commit that holds them, so the figures below belong to that working copy.

Timing was read at the slow corner with placement parasitics, ideal clocks, 5% derates, 0.2 ns setup uncertainty, and the clock gates' CLK pins modelled 0.35 ns early.

.. code-block:: text

   floorplan: cells 725065 um2, macros 659980 um2, core 2001.60 x 1334.34 um, die 2032.32 x 1364.58 um, utilization 51.9%
   residency loop: worst slack 0.117 ns at u_strip.g_bank[3].u_sram.u_macro/A_MEN, gate latency 0.35 ns
   worst slack max -0.729
   tns max -35.489

The worst paths all started at the phase counter and ended in the normalizer's carry-save registers (``u_rpc.u_norm.sum`` and ``carry``). The operand select of the shared multiplier was decoded from ``phase`` in the same cycle as the Booth stage. The normalizer was changed to decode its operand selects from the next phase into registers, which takes the decode out of those paths.

The residency loop met timing with only 0.117 ns to the strip banks' A_MEN pins, where the plan asks for 0.5 ns before the clock tree. The path ran from ``phase[2]_reg`` through the phase decode, the compare and the OR into ``stall``, and then through a buffer tree to all eight banks (6.45 ns arrival, 0.375 ns SRAM setup).

=====================  ==========  ==========
figure                 before      target
=====================  ==========  ==========
WNS                    -0.729 ns   -0.36 ns
TNS                    -35.5 ns
loop slack (A_MEN)     +0.117 ns   +0.5 ns
utilization            51.9%       52%
=====================  ==========  ==========
