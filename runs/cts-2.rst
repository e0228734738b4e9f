Clock tree 2 and 3: repair for what routing and sign-off see
============================================================

Both runs take placement 7. Clock tree 2 is the stage of commit 4dcd2ce, clock tree 3 the repair steps of commit a5269c7 without its residency-loop margin. Each corner was then timed in a process of its own, with placement parasitics, as sign-off times it.

The first sign-off run showed three faults that the stage could not see:

* SRAM input slew up to 2.08 ns against 0.595 ns. None of the 160 pins was driven by a hold delay cell. 154 had placement repair buffers, whose nets run from one bank channel round the column to the next, because no wire crosses a bank. One such pin (``g_bank[3]`` A_ADDR[1]) was estimated at 0.446 ns and extracted at 2.088 ns.
* Hold at the fast corner. One SRAM address pin lost 0.118 ns from the estimate to the extraction, and input ports lost up to 0.08 ns when a corner is timed alone, because their budgets hang on the register of mean arrival, which then changes.
* Removal in the shift mode. The flow reads only the functional constraints, which cut hold from the resets, so nothing repaired the synchronizer flops that rst_core_n reaches directly.

Clock tree 3 therefore buffers each SRAM input whose net crosses a macro (436 pins) and sizes up 123 small drivers of such nets, keeps 20% slew and capacitance margin in both design repairs, raises the hold margins to 0.15 ns at the SRAM inputs and 0.12 ns elsewhere, and at the end of the stage reads the shift constraints and puts a delay cell on each reset pin that misses removal.

======================================  ========================  ========================
figure (slow / typical / fast)          clock tree 2              clock tree 3
======================================  ========================  ========================
slew violators                          1 / 0 / 0                 0 / 0 / 0
worst SRAM input slew (limit 0.595 ns)  0.618 / 0.429 / 0.309     0.251 / 0.182 / 0.143
hold WNS                                +0.048 / +0.066 / -0.024  +0.280 / +0.200 / +0.053
shift removal from rst_core_n           -0.110 / -0.023 / -0.128  +0.498 / +0.360 / +0.132
setup WNS                               +0.293 / +1.380 / +2.004  +0.302 / +1.380 / +2.004
residency loop (slow)                   +0.329 ns                 +0.329 ns
area (um2)                              1,515,359                 1,541,682
======================================  ========================  ========================

Clock tree 3 took 835 s at four threads and added 1,436 hold cells, against 355. The residency loop stayed 0.17 ns short of its 0.5 ns in both runs. Its worst path ends at the capture gate of bank 3, where a sg13g2_nor3_1 drives 84 fF to a gate that the stage had moved to the middle of its registers (1.67 ns of slew), and the setup repair left it alone because it met the 0.3 ns repair margin. Commit a5269c7 therefore gives the strip banks' and pipeline gates' clock pins 0.2 ns more setup uncertainty while the stage repairs. That step was first run in the release build.

Clock tree 2 was routed in route-4; clock tree 3 was not routed.
