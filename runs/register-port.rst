Register port under a core reset
================================

A core reset that fell while the core's acknowledge was already in the clk_hk synchronizer let reg_ack rise and fall again while reg_req was still high. ``req_hk`` was cleared only at an edge that saw reg_req low with reg_ack high, so a master that lowered reg_req after the edge at which it saw reg_ack never met that edge, and ``req_hk`` stayed set. After the release the core made the answered access again on the reset register file, and its acknowledge answered the master's next transfer, which the clk_hk side had never captured. A read of LON0 then returned the data of an earlier read of STEP. With reg_req held past reg_ack the same reset gave a second acknowledge in one transfer.

Fix
---

Commit 90bef73 changes the clk_hk side of ``ore_regs`` in both revisions (the guard patch keeps its three hunks at new line numbers):

* ``req_hk`` is cleared at the answer, the edge at which reg_ack rises, so the core is never asked again for an answered access;
* reg_ack falls at an edge that sees reg_req low, and no longer when the synchronized acknowledge falls;
* a request is captured only while reg_ack and the synchronized acknowledge are both low.

The reference model follows the same rules. The specification (Register port, Resets) derives the 12-cycle minimum of rst_core_n again: an acknowledge already in the first synchronizer flop reaches ``req_hk`` within three clk_hk edges (60 ns), before the core's request synchronizer leaves an 85.7 ns reset.

Tests before the fix
--------------------

The testbench gained a second register master, which samples reg_ack at the rising edge of clk_hk and changes its inputs 1 ns after it, a monitor of reg_ack against reg_req in every run, and the handshake run, which sweeps a 12-cycle core reset over every clk_hk cycle of a write and a read at three phases, with reg_req lowered at once or held 40 cycles (doc/verification.rst, Register handshake). Built against the RTL and model of commit b0ee7df, every run of the bench fails at cycle 47, on the monitor's rule that reg_ack falls at the first edge that sees reg_req low. Copies of the testbench with checks taken out show the fault behind that rule. Every case with reg_req lowered at once passes in all of them, so only the held mode meets the fault.

=====================================================  ==================================================================
checks taken out of the copy                           first failure of the handshake run on commit b0ee7df
=====================================================  ==================================================================
none                                                   reg_ack stayed high at an edge that saw reg_req low (cycle 47)
the fall of reg_ack at the first edge                  reg_ack fell at an edge that saw reg_req high (cycle 16,101, write
                                                       held, reset 3 cycles after the request)
both rules on the fall of reg_ack                      reg_ack rose twice in one transfer on LAT0 (cycle 16,116)
the same and the count of rises                        LAT0 reads the write made again after the release (cycle 16,324)
the same and the read of LAT0                          reg_ack rose at an edge that saw reg_req low (cycle 23,533, write
                                                       held, reset 37 cycles after the request)
every rule on reg_ack and the read of LAT0             LON0 reads the value of STEP (cycle 23,809, write held, reset 38
                                                       cycles after the request)
=====================================================  ==================================================================

The old resets run did not show the fault because its register driver changes reg_req at the falling edge of clk_hk, before the rising edge at which reg_ack fell, so ``req_hk`` was always cleared.

With the fix the repair left mutant ``!req_hk`` stuck at 1 in ``u_regs.capture`` unseen by every legal transfer (28 of 30 caught). The resets run now moves the bus one cycle after the capture of a write raised during a core reset, which the interface does not allow, to check the specification's rule that the bus is taken only at the capture (doc/verification.rst, Mutants). Both revisions then catch 29 of 30 mutants and 19 of 20 in control logic, with the survivors of before.
