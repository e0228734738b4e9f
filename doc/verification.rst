Njombe-ORE verification
=======================

The top-level testbench ``ortho_engine_tb`` drives ``ortho_engine`` (instance ``dut``) and the cycle-exact reference model ``ore_model`` (instance ``ref_model``) from the same inputs. Every clk_core output of the two is compared at every falling edge of clk_core, and reg_ack at every falling edge of clk_hk, with reg_rdata compared while reg_ack is high for a read, and for a write once a read has been acknowledged since power-on. The first difference ends the run with ``BENCH FAIL``, the cycle, the signal and both values. Comparison starts once each reset has been seen low at a clock edge, so no output is judged before reset has acted.

The model is used for nothing else. The stream models and the checks below were written from the specification and the interface specification alone, so a fault shared by the model and the RTL is still caught by them where it changes a count, a frame or a register value.

Testbench
---------

clk_core runs at the period given by ``+period_ns`` (7.1428 ns by default). clk_hk runs at 20 ns and starts 3.3 ns in, so its edges drift across the clk_core cycle. scan_en, scan_mode and scan_in are held at zero.

The same files build the testbench for either revision. The guard revision's build defines ``ORE_GUARD_REVISION`` (eco/design.json), which sets the reference model's parameter ``GUARD_REVISION`` and the register shadow's view of STRIP_CTRL. No file is edited to switch.

Four models surround the design. The three stream models share rst_core_n with the engine, as the integration notes require.

=====================  =====================================================================================
model                  behaviour
=====================  =====================================================================================
``ore_tb_memory``      takes line requests in order and returns 64 beats a line after a set latency. Request ready and beat gaps follow a seeded xorshift generator. Pixel k of line n of image i is a 12-bit hash of (i, n, k), and the upper four bits of each lane carry random values. It can misplace fill_tlast on one line.
``ore_tb_dem_cache``   sends the tiles of a grid once each, in raster order, 256 quads a tile with dem_tlast on the last. Post heights come from one of eight terrain functions. Beat gaps and a pause before each tile are set per run, and it can misplace dem_tlast on one tile.
``ore_tb_compressor``  takes pixels always, at a random rate, or with a stop after each pixel that begins 0 to 40 cycles after the transfer and lasts 3, 45, 130 or 170 cycles, so stops begin at every phase of the interval and meet every FIFO depth. It can also be stopped, or paced to one pixel in a set number of cycles.
register driver        two masters, each a set of tasks in the testbench, that make four-phase transfers on clk_hk. The first changes its inputs at the falling edge of clk_hk and holds reg_req until it sees reg_ack, as software would. The second looks at reg_ack just after each rising edge of clk_hk and changes its inputs 1 ns after that edge. It lowers reg_req 1 ns or 40 cycles after reg_ack rises, and raises the next request 1 ns after reg_ack falls. Only the handshake run uses the second.
=====================  =====================================================================================

Checks
------

Besides the model comparison, the testbench checks:

* the number of pixels per grid, 256 D\ :sup:`2` TX TY, and that no pixel arrives beyond it;
* pix_tlast on exactly every 16D-th pixel, counted from the start of the grid or from the last core reset;
* every pixel of a grid whose cells are all outside the image equals BACKGROUND;
* STATUS on every poll: CELLS lies between the pixels taken when the request rose and those taken when reg_ack rose plus the four that the output FIFO holds, BUSY is high while more than four pixels are still due and low once all are taken, and unlisted bits are zero;
* STATUS at the end of a grid: BUSY low, CELLS equal to the cell count, and the framing bits as the stream faults of the run require;
* read-back of every register against a shadow copy that follows the writes, the busy rule and the resets, with unlisted addresses and bits reading zero, and STRIP_CTRL reading zero in the base revision and following every write, busy or not, in the guard revision;
* AXI4-Stream rules on lreq and pix (valid never withdrawn, data stable while waiting), pix_tdata[15:12] zero, requested lines within LAST_LINE, and at most 32 lines outstanding;
* every line requested is delivered whole and taken by the engine by the end of the run (no fill beat dropped);
* fill_tready, dem_tready, lreq_valid and pix_tvalid low while rst_core_n is low, and reg_ack low while rst_hk_n is low;
* reg_ack against reg_req at every rising edge of clk_hk, outside a housekeeping reset. reg_ack rises only at an edge that sees reg_req high, falls only at an edge that sees reg_req low, and falls at the first such edge. It rises once in each transfer that no housekeeping reset restarts;
* in the workload run, the same number of cycles between every pair of consecutive pixels;
* in the guard run, the lines refetched in each grid over the mesa: none where the lift is within the guard in effect, and some where it is larger (Eviction guard below).

Every run has a watchdog on clk_core cycles, and every wait for a port has its own time-out. Each check above, except the data-stability rule of the streams and the rules on reg_ack, was seen to fail once on a copy of the model with a matching fault placed in both the reference and the design position, and the model comparison was seen to fail on a fault in the design position alone. The rules on reg_ack were seen to fail on the RTL and model of commit b0ee7df, whose register port answered a transfer again after a core reset (runs/register-port.rst).

Camera set-up
-------------

Every run uses an affine camera. Both denominators hold only the constant term, normally c[0][1] = c[0][3] = 4096, so Q = 4096 x 16384 >>> 12 = 16384 and the quotient is exactly 64 N. With LINE_SCALE = 1024 the line in sixteenths of a pixel is then 16 LINE_OFF + N, and a coefficient c on a term of value m moves it by c m / 4096 sixteenths. The sample works the same way.

The normalizers use DLAT = DLON = 1024 and LAT_SCALE = LON_SCALE = 32768, so P = 512 (R - R\ :sub:`c`) and L = 512 (C - C\ :sub:`c`) about a chosen centre cell. A coefficient c on P then moves the line by c/8 sixteenths per grid row. Heights enter through H = (h - H_OFF) H_SCALE / 256, and the terrain of the DEM cache gives the shape (a mesa for refetches, plateaus for jumps, noise for the image edges). Small coefficients on every higher-order term of the sample numerator carry each monomial to the output. One grid of the tiles run leaves the affine camera: it adds small terms of every order to both denominators, so that the lanes that sum the denominators see varied products.

A hit needs the lowest window line at or above the oldest line held, so a window that moves up always restarts the ring in the base revision. The workload therefore moves the line down along the walk order. Tiles stacked north to south keep that order across tile changes, while tiles side by side return to the top of the grid and restart the ring.

Runs
----

Each run is selected with ``+test=NAME``, and names joined by '+' are made one after another in one simulation. The base revision's configuration (signoff/ortho_engine.toml) has the first twelve runs below. The guard revision's (signoff/ortho_engine_eco.toml) has all thirteen, with registers and handshake joined in one simulation (``+test=registers+handshake``), because sign-off allows a bench twelve runs. In the sign-off runs of the present RTL the base revision's runs took 13.2 to 14.4 s of Verilator simulation and the guard revision's 14.9 to 16.0 s, depending on the load of the machine (sign-off's figure rtl_simulation_s). The handshake run takes 1.1 to 1.8 s of wall time.

.. list-table::
   :header-rows: 1
   :widths: 12 50 28 10

   * - run
     - stimulus
     - rules exercised
     - review
   * - workload
     - One tile of D = 2 (1,024 cells) with the line moving 6/16 per row, then four tiles stacked north to south with D = 1 (1,024 cells). Fast fill, fast DEM cache, compressor always ready.
     - interval and slot timing, residency hits, tile loading into finished quads, every monomial
     - S2, R5
   * - misses
     - One line per row against a fill that delivers a line in about 1,024 cycles, so the bottom window line misses at the start of every row and arrives during the hold. Misses fall on all eight banks. Random request ready, negative DLAT.
     - hold, fill during a hold, bank ownership by the fill
     - R1
   * - refetch
     - A mesa lifts the line by four lines, so rows that cross it move the window above the oldest line held. In four rows the memory controller stops taking requests from the sixth pixel of the row until the restart in the next row has held the pixels for 300 cycles. It stops again in the last mesa row and resumes 600 cycles after the START of a second grid with windows on lines 26 to 34.
     - restart on lo < base, discard of lines in flight, two requests left on the port across a restart and across a START
     - R1
   * - jumps
     - Plateaus move the window 40 lines twice, after the ring has filled, then 30 lines twice. Cells outside the image lie between rows.
     - restart on lo > req_next, discard, base following a held window
     - S1
   * - edges
     - A six-line image with windows on lines 0 to 5 against samples 0, 1, 254 and 255, and cells outside on all four sides. A third grid has a line denominator of 96, so abs(N) >= 4 abs(Q) in its first and last rows, and a negative sample denominator.
     - clamping of lines and samples, outside cells, BACKGROUND, divider limits
     - R3
   * - backpressure
     - Every window spans two words. The compressor stops after each pixel at every phase of the interval. The second grid adds misses, so holds and a full output FIFO meet.
     - fifo_full_q stall, reads held over a stall, FIFO depth
     - R2
   * - tiles
     - 2 by 2 tiles of D = 1 from a DEM cache that pauses before every tile (bubbles, including the first tile after reset). GRID.SUBDIV = 3 with two stacked tiles from a fast DEM cache, which waits for the walk. Two tiles side by side with D = 2 and full rational polynomials.
     - tile order, DEM free limit, bubbles at issue, SUBDIV = 3, saturated terms, inexact quotients
     - R4, S4
   * - wide
     - Three tiles across and two down with D = 1, lines 234 to 266 and a memory controller that takes requests in 5 of 16 cycles. The compressor is stopped until the output FIFO is full, then takes one pixel every 40 cycles.
     - tile column count past 1, ring restarts at each tile change, second entry of the request buffer, FIFO push in the cycle of a pop with a pixel waiting
     -
   * - images
     - Two images on the same lines (4142 to 4159) with different pixel functions, without a reset. A fill latency of 2,000 cycles leaves lines of the first image in flight at its end.
     - START clears the anchor and discards lines in flight
     - S3
   * - registers
     - Read-back of the map while idle, writes while busy, START while busy, STATUS polls, misplaced fill_tlast and dem_tlast, then a grid with every cell outside.
     - busy rule, framing bits and their clearing, unlisted addresses
     -
   * - resets
     - Random register contents, then each reset alone and both together at minimum length. An access held across each reset. A reset of each kind in each of 36 clk_core cycles from the request. A core reset in mid-row with the fill in mid-line and the DEM cache in mid-tile, then rows of another length. A housekeeping reset in mid-grid. A START held across a core reset, which runs a grid on the reset register file while the DEM cache offers a quad in the first cycle after the reset. A write and a read held past reg_ack across a core reset and 20 clk_hk cycles after it, with the bus moved to a write of LON_OFF. A write raised during a core reset with the bus moved one cycle after its capture.
     - the outcome of a reset in each phase of a transfer, reg_ack held through a core reset, bus taken only at the capture, domain separation, port silence during reset, row framing after a core reset
     - R9, R10, S5
   * - handshake
     - Second master only. A core reset of 12 cycles in each clk_hk cycle of a write and of a read of LAT0, from the request to five cycles or more after the fall of reg_ack, at three phases, with reg_req lowered at once or held 40 cycles past reg_ack (384 cases). A read of STEP before each access and a read of LON0 at once after it.
     - one answer for each transfer, by its own access, reg_ack held until reg_req falls, capture only after the acknowledge has fallen, the outcome of a core reset in each cycle of a transfer
     - R10
   * - guard
     - Guard revision only. Thirteen grids over a mesa that lifts the window by one to three lines under each GUARD of 0 to 3, and by four lines under GUARD = 3. GUARD rewritten in back-to-back transfers through the grid of the misses run. A START with lines in flight and GUARD = 3 before plateaus that jump past the ring and onto a full ring. GUARD = 3 and a core reset in mid-image.
     - eviction guard in the base update, STRIP_CTRL written while busy and during a hold, read-back, core reset clears GUARD
     - E1, E3

For a reset during a transfer the testbench expects the following, from the specification, section Resets. After a housekeeping reset a write always lands and a read returns the register. After a core reset, or both, a write lands and a read returns zero if reg_ack rose after the core reset ended. Otherwise the access was made before the reset and is not made again, so a write is cleared by the reset and a read returns the old value. Without a reset, a transfer of the resets run lasts at most 18.2 clk_core cycles from request to the fall of reg_ack, so the 36 offsets cover it.

The interface asks for reg_addr, reg_we and reg_wdata to be stable only until reg_ack rises. One case of the resets run keeps reg_req high after reg_ack, moves the bus to a write of LON_OFF and then resets the core. reg_ack must stay high through the reset and for the 20 clk_hk cycles after it, and the access is not made again. A write of LAT_OFF is therefore cleared by the reset, and LAT_OFF and LON_OFF must both read zero afterwards.

Another case raises a write of LAT0 four clk_hk cycles into a core reset of 30 cycles and moves the bus to a write of LON_OFF one cycle later, before reg_ack. The interface asks for a stable bus until reg_ack, so this goes beyond it. The specification, however, takes the bus only at the edge that captures the request, and the core makes the access some seven edges later, after the release. LAT0 must then read the first value and LON_OFF zero. Since the core is never asked again after reg_ack, no legal transfer shows a bus captured a second time while a request waits (mutant ``!req_hk`` stuck at 1 under Mutants).

Register handshake
~~~~~~~~~~~~~~~~~~

The handshake run uses the second master only. Its requests rise 1 ns after reg_ack falls, so the core's acknowledge of the last transfer is often still in the synchronizer when the next request rises. Each case makes these transfers in turn:

* a write of STEP and, before a read, a write of LAT0, then a read of STEP, which leaves a known nonzero value in the core's read data register;
* the swept access, a write or a read of LAT0, with reg_req lowered at once after reg_ack or held for 40 clk_hk cycles past it;
* a read of LON0 as soon as reg_ack is low and the reset has begun, then a write and read-back of LAT_OFF and a read of LAT0.

A core reset of 12 clk_core cycles begins k clk_hk cycles after the rising edge before the request, 2.38, 9.05 or 15.71 ns after that edge (a third of a clk_core cycle, then thirds of the clk_hk cycle). k runs from 0 to 11 when reg_req is lowered at once and from 0 to 51 when it is held, so at least the last five offsets of each phase fall after reg_ack has fallen. The reset's edges are moved off the clock edges as for every reset. The 384 cases take about 91,000 clk_core cycles.

The testbench checks, from the ports alone:

* LON0 reads zero, its own value after a core reset. A stale acknowledge would answer this read with the value of STEP.
* If reg_ack rose before the reset was released, a write leaves LAT0 at zero and a read returns the old value. If it rose after the release, LAT0 reads the written value and a read returns zero.
* LAT_OFF reads back its write.
* For each access and mode, some reg_ack rose during the reset, some after the release, and some reset began after reg_ack had fallen. With reg_req held, some reset also fell while reg_ack was high.

The rules on reg_ack under Checks apply to every transfer. The outcomes in the base revision's run:

======  ============  ==========  ==========  ===========  =============  ================
access  reg_req held  reg_ack     reg_ack     reg_ack      reset with     reset after
                      before the  during the  after the    reg_ack held   reg_ack fell
                      reset       reset       release
======  ============  ==========  ==========  ===========  =============  ================
write   at once       21          3           12           0              15
read    at once       18          6           12           0              15
write   40 cycles     139         7           10           110            17
read    40 cycles     139         5           12           110            16
======  ============  ==========  ==========  ===========  =============  ================

Requests left on the port
~~~~~~~~~~~~~~~~~~~~~~~~~

A request loaded before a restart or a START stays in the request buffer until it is taken, and its line is dropped when it arrives. The refetch run holds lreq_ready low while the window steps down off the mesa, so both entries fill, and keeps it low over the restart in the next row. At the end of the first grid it keeps two requests waiting across the START and the first compare of the second grid.

The testbench sees neither the buffer nor the restart, so it infers both from the ports. With the compressor always ready, the last pixel before a hold leaves in the first cycle of the hold, which is the cycle of the compare that restarts. Suppose a request waits at that pixel, and the next requests taken are that line, its successor and then a line out of sequence, all before the next pixel. Both entries were then full at the restart, because every request loaded after a restart belongs to the new placement. A new line below the one that waited marks a window above the oldest line held. A START with a request waiting over the whole register transfer is followed in the same way. On this inference the testbench checks that:

* a request waiting when a hold or a START begins stays on the port until it is taken;
* the first pixel after such a restart comes only after the memory controller has delivered the lines of the waiting requests and every line of the new window (four, fewer at the image edges).

The refetch run also fails unless at least one restart above the oldest line held and one START found both entries full. The present RTL gives four restarts and one START. With the second grid the run ends after 64,000 cycles instead of 53,000.

We ran the refetch run on copies of the reference model and the RTL that were changed alike, so that the model comparison could not see the change, and on two copies of the testbench with a stop removed. Where the counts are corrected, the dropped requests also leave ``outstanding`` and ``discard``, so the changed design keeps its counts consistent.

==========================================================  ==============================================================
change                                                      first failure of the refetch run
==========================================================  ==============================================================
a restart empties the request buffer, counts corrected      line 85 withdrawn from the port (cycle 11,370)
a restart empties the request buffer, counts unchanged      line 85 withdrawn from the port (cycle 11,370)
a START empties the request buffer, counts corrected        line 90 withdrawn from the port (cycle 52,669)
a restart drops the second entry only, counts corrected     no restart above the oldest line held with both entries full
a restart leaves the waiting requests out of ``discard``    pixel after 167 lines, before the four window lines from
                                                            request 165 (cycle 13,075)
no request stops in the first grid                          no restart above the oldest line held with both entries full
no stop at the end of the first grid                        no START with both entries full
==========================================================  ==============================================================

A design that drops only the second entry keeps the head on the port, so only the count of restarts with both entries full finds it. The previous testbench passes all eleven runs on the first of these copies, because none of its runs has a request waiting on the port at a restart.

Eviction guard
~~~~~~~~~~~~~~

The guard run checks the guard revision against the reference model and, apart from it, against the rule that a lift within the guard refetches nothing. Terrain 8 is a mesa 64 m high over posts x 6 to 10 and y 8 to 12, and the camera lifts the line there by exactly k lines (c = -1024 k on H, with H = h - 100). The line moves down half a line a row, and row 8 is on line 101 west of the mesa. The first full mesa row therefore lifts lo from 100 to 100 - k while base stands at 100 - GUARD. For k = 1 and GUARD = 2 this is the case of review finding E1 (lo from 100 to 99 with base at 98).

The testbench counts the lines taken on the request port since each START, and calls a line taken a second time in the same grid a refetch. A grid fails if a lift within the guard in effect refetches any line or a larger lift refetches none. The guard in effect is zero in the base revision.

Refetched lines of run ``test=guard`` in the guard revision's sign-off (lines requested in brackets):

==========  ==============  ==============  ==============  ==============
lift        GUARD = 0       GUARD = 1       GUARD = 2       GUARD = 3
==========  ==============  ==============  ==============  ==============
1 line      165 (204)       0 (38)          0 (37)          0 (36)
2 lines     330 (369)       132 (170)       0 (37)          0 (36)
3 lines     367 (406)       233 (271)       132 (169)       0 (36)
4 lines                                                     132 (168)
==========  ==============  ==============  ==============  ==============

The run prints the refetches of the three lifts at GUARD = 0 and the refetches that each guard saves against them. Sign-off records them as figures of the guard revision:

======================================  ======
figure                                  value
======================================  ======
bench_refetches_guard0                  862
bench_refetches_saved_guard1            497
bench_refetches_saved_guard2            730
bench_refetches_saved_guard3            862
======================================  ======

The rest of the run covers GUARD changes and the other ways of placing the ring:

* The grid of the misses run, with STRIP_CTRL rewritten with 1, 0, 3 and 2 in turn in back-to-back transfers and read back after every eighth write. While the fill lags, base + 32 bounds the requests, so a changed guard moves the requests at once. The compressor is always ready, so a hold begins in the cycle after a push and the next pixel follows about 40 cycles after it ends. A write that ends more than 44 cycles before the next pixel, with no pixel since it began, was made during a hold. Of 496 writes, 174 were, and the run fails if none is.
* A START with lines of that grid still in flight (the run fails if none is) and GUARD = 3, on plateaus (terrain 6, c = 565 on H) that move the window about 37 lines at rows 4 and 5, past every line requested, and about 28 lines at rows 10 and 11. At row 10 the ring is full with base three lines above the old window, so the new window's last three lines are the first beyond the ring and the hold must free them. A print added to a copy of the strip manager showed that compare once (l = 140, base = 108, fill_next = req_next = 140, no restart). It is not part of the run.
* GUARD = 3, a grid started and a core reset after 100 pixels. STRIP_CTRL must then read zero, and a lift of one line must refetch (165 lines).

Each of these changes was built into a copy of the testbench, the model or the patched RTL and failed the guard run:

====================================================================  ============================================================
change                                                                first failure of the guard run
====================================================================  ============================================================
model without the guard in its base update, against the patched RTL   lreq_valid differs at cycle 19,424, first grid with GUARD = 1
guard left out of the base update of both RTL and model               165 lines refetched on a lift of one line within a guard of 1
compare of both taking GUARD = 3 whatever STRIP_CTRL holds            no line refetched on a lift of one line above a guard of 0
GUARD kept over a core reset in both                                  STRIP_CTRL reads 3 after the core reset, expected 0
rewrite grid with a fast fill and no lift (testbench)                 no write of STRIP_CTRL fell in a hold
====================================================================  ============================================================

The first row is the failure that review finding E1 predicted. It shows first as lreq_valid, one grid before the lift of E1's case.

Throughput figure
-----------------

The workload run prints two figures, measured at the transfer (pix_tvalid and pix_tready) of the first and the last pixel of a grid:

* ``FIGURE cycles_per_cell N``, with N = (last - first) / (cells - 1) over the 1,024 cells of one tile;
* ``FIGURE cycles_per_cell_tiles N``, the same over the four-tile grid.

Both were 40.00 with LANES = 2, the interval of the specification. The run also fails if the spacing of any two pixels differs from the first, so a single bubble or stall in a resident stream is caught.

Limits
------

* A stall can only begin in phase 0 of a slot, because ``hold`` is raised there and ``fifo_full_q`` rises only with a push in phase II-1. The backpressure run therefore varies the phase at which the compressor stops, and no stall falls between the two reads of a cell.
* Pixel values are checked only by the model comparison. The independent checks cover counts, framing, BACKGROUND, registers and stream rules.
* The guard run belongs to the guard revision's configuration only. It was also built for the base revision and run once by hand, where it passes with every lift refetching and STRIP_CTRL reading zero.
* Coverage is not yet part of CI. It joins at RTL freeze.
* Only core resets are swept against the second master. Housekeeping resets during a transfer are made by the first master, in the resets run.

Mutants
-------

The mutants check of commit 6d51008 left four survivors, and the ten runs of that commit left five on the RTL that has the two-entry line-request buffer of the strip manager. We added the wide run and the core reset after the acknowledge, and ran the check with the ten runs and with all eleven on that RTL (``signoff run signoff/ortho_engine.toml -j 2 --only bench,mutants``).

==================  ==================  ==================
runs                all modules         control logic
==================  ==================  ==================
ten runs            27 of 30            18 of 20
eleven runs         29 of 30            19 of 20
with assertions     29 of 30            19 of 20
repaired port       28 of 30            19 of 20
with the moved bus  29 of 30            19 of 20
==================  ==================  ==================

The third row is from the RTL with the assertions described below (``signoff run signoff/ortho_engine.toml -j 2 --only design,bench,coverage,mutants``). Its draw, its verdicts and the runs that catch each mutant are the same as without them.

The last two rows are from the RTL with the repaired register port and the base revision's twelve runs, before and after the write with a moved bus joined the resets run (``signoff run signoff/ortho_engine.toml -j 6 --only design,bench,coverage,mutants``). The draw is the same as before the repair, but the repair left ``!req_hk`` stuck at 1 unseen by every legal transfer.

The draw numbers the mutants anew whenever the RTL moves, so they are named here by place and change.

==========================================================  ==============  ==============================================================
mutant                                                      verdict         test or reason
==========================================================  ==============  ==============================================================
``!req_hk`` stuck at 1 in ``u_regs.capture``                caught, resets  The bus is captured again while a request waits. The core is never asked again after reg_ack, so a bus moved after reg_ack never reaches it. The resets run moves the bus after the capture of a write raised during a core reset, and the mutant's access then writes LON_OFF instead of LAT0.
``lreq_spare_data[7]`` stuck at 0                           caught, wide    Requests for lines 234 to 255 wait in the second entry of the request buffer while lreq_ready is low. The earlier runs with a random lreq_ready request only lines with bit 7 clear.
``tile_x_q[0]`` stuck at 0 in the tile-column increment     caught, wide    The column count steps from 1 to 2 only in a grid three tiles across. The mutant repeats column 1, so the walk never ends the tile row.
``stall`` stuck at 0 in the normalizer's ``slot_end``       survives        Not reachable. ``hold`` is loaded only for phase 0, and ``fifo_full_q`` rises only with the push at a slot end, so ``stall`` is never high in phase II-1, where ``slot_end`` is decoded. The assertion ``no_stall_in_last_phase`` checks this in every run.
``phase == ROUND_PHASE`` inverted in the sample divider     survives        Not reachable. The mutant loads the rounded position in every phase but the rounding phase. The scaled quotient, the sign and SAMP_OFF are all fixed from the rounding phase to the slot end (set-up writes are ignored while busy), and the position is used only at the slot end, so both load the same value. A test at the edges of a sixteenth does not change that. The assertion ``rounded_position_fixed`` checks that the value is fixed in every run.
==========================================================  ==============  ==============================================================

Each of the five was also applied by hand to a copy of the RTL and built into the testbench. The first three fail the runs named, through the model comparison, and the last two pass all eleven runs. Applied again to the repaired RTL, ``!req_hk`` stuck at 1 fails the resets run through the model comparison (reg_rdata at cycle 12,578) and passes the handshake run.

Assertions behind the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor rests on a claim about the RTL, and each claim is written as an assertion in the RTL, so every run of the testbench checks it. The testbench reaches nothing inside ``dut``, so the assertions are placed in the modules that hold the signals.

==========================  ================  ====================================================================================
assertion                   module            checked at every clk_core edge while the core reset is released
==========================  ================  ====================================================================================
``no_stall_in_last_phase``  ``ortho_engine``  ``stall`` and ``phase_last`` are never high together.
``rounded_position_fixed``  ``ore_div``       With a cell in S3, ``total`` (the scaled quotient with its sign, offset and rounding half) keeps its value in every phase after ROUND_PHASE.
==========================  ================  ====================================================================================

The second assertion holds in both dividers. The other half of its claim, that the position is read only at the slot end, follows from the structure and is not asserted. The S3 output registers load at the slot end, and the hold compare of the strip manager takes ``s3_load_outside`` and ``s3_load_line`` only in phase II-1.

Sign-off builds the testbench with Verilator 5.046 and no ``--assert`` option. Verilator evaluates assertions unless ``--no-assert`` is given, and the testbench model that sign-off compiles contains the failure messages of all three instances. A failed assertion fails the run.

Both are concurrent assertions and the last items of their modules. Synthesis reads the RTL with ``--ignore-assertions``, and because no line of the logic moves, the design is unchanged. We wrote it out with write_rtlil after read_slang and hierarchy, with the options of the synthesis script, and again after proc and simplemap, and both files are byte-identical to those of the RTL without the assertions. ``make synth`` on this version then wrote a netlist byte for byte equal to that of the frozen RTL (compared with cmp against the baseline rebuild of commit a8b6edb).

Note that an immediate assertion in an ``always`` block still leaves an empty process, which shifts Yosys's internal numbering. A first version written that way gave a different netlist in ``make synth`` (49,658 cells instead of 49,504, with the same flops), so assertions must not be added in that form while the RTL is frozen.

``make assertions-bad`` applies a patch from tests/cases to a copy of the RTL in the build folder for each claim and builds the testbench with sign-off's Verilator options and the kit's models of the SRAM macros and the clock-gate cell. It passes only if one short run stops on the assertion of that claim, and it is a step of ``make ci``.

========================  =====================================================================  ============  ============================================================
case                      change to the copy                                                     run           first failure
========================  =====================================================================  ============  ============================================================
``stall_in_last_phase``   ``stall`` is also high in phase II-1 while pix_tready is low           backpressure  ``no_stall_in_last_phase`` at 17,794 ns
``scale_after_rounding``  the scaled quotient also steps in the rounding phase                   jumps         ``rounded_position_fixed`` in ``u_rpc.u_line_div`` at 4,282 ns
========================  =====================================================================  ============  ============================================================

The second change moves no output. Built with ``--no-assert``, that copy passes all eleven runs, so only the assertion sees it. The mutant ``phase == ROUND_PHASE`` inverted, applied by hand to both dividers, passes all eleven runs with the assertions on.
Both revisions
~~~~~~~~~~~~~~

We ran the function checks of both configurations on the present RTL and testbench, each with its twelve runs (``signoff run signoff/ortho_engine.toml --only design,bench,coverage,mutants -j 6`` and the same for signoff/ortho_engine_eco.toml, which ``make guard-checks`` runs).

==================  ==================  ==================
revision            all modules         control logic
==================  ==================  ==================
base                29 of 30            19 of 20
guard               29 of 30            19 of 20
==================  ==================  ==================

Both draws are the same, with the same verdicts and the same runs catching each mutant, and the survivors are the two above. The draw put no mutant in the guard logic, which is a few expressions among some 40,000 cells, so we placed ten there by hand, each in a copy of the patched RTL, and ran the guard, registers and resets runs on it:

======================================================================  ==============================================================
mutant                                                                  first failure
======================================================================  ==============================================================
write enable of STRIP_CTRL stuck at 0                                   guard: reg_rdata differs at cycle 17,669
write enable without the address compare                                guard: lreq_valid differs at cycle 2,212
no core reset of GUARD                                                  guard: reg_rdata differs at cycle 249,716
read-back bit 1 stuck at 0                                              guard: reg_rdata differs at cycle 28,537
write data bit 0 stuck at 1                                             guard: reg_rdata differs at cycle 475
``guard_above_base`` inverted in the select of base                     guard: lreq_valid differs at cycle 2,212
``cfg_guard == 0`` stuck at 1 in ``guard_above_base``                   guard: lreq_valid differs at cycle 17,907
bit 1 of GUARD stuck at 0 in lo - GUARD                                 guard: lreq_valid differs at cycle 32,853
bit 0 of GUARD stuck at 1 in base + GUARD + 1                           guard: lreq_valid differs at cycle 32,852
saturation of lo - GUARD at 0 removed                                   survives all three runs
======================================================================  ==============================================================

The last one cannot change an output. The select passes lo - GUARD only when l > base + GUARD + 1, that is when lo - GUARD > base >= 0, and then the subtraction does not wrap.

Coverage
--------

The coverage check of signoff counts the RTL's lines and branches over all runs (``signoff run signoff/ortho_engine.toml -j 2 --only bench,coverage``). Both figures below are from the same RTL as the mutants above.

==================  ==========================  ==========================
runs                lines                       branches
==================  ==========================  ==========================
ten runs            99.652 % (860 of 863)       99.211 % (377 of 380)
eleven runs         99.884 % (862 of 863)       99.474 % (378 of 380)
with assertions     99.884 % (862 of 863)       99.474 % (378 of 380)
==================  ==========================  ==========================

The last row is from the same run as the last row of the mutants.
Both revisions were measured again on the present RTL and testbench, with the runs of the mutants above.

==================  ==========================  ==========================
revision            lines                       branches
==================  ==========================  ==========================
base                99.884 % (862 of 863)       99.474 % (378 of 380)
guard               99.885 % (868 of 869)       99.481 % (383 of 385)
==================  ==========================  ==========================

The guard revision reaches every line and branch that it adds. The unreached ones are the same in both and are listed below.

The paced compressor of the wide run adds the push into the output FIFO in the cycle in which the head is taken with a second pixel waiting. Two branches and one line stay unreached:

* ``ore_coef_file``, the arm of ``coef_step < II`` that reads zero, and its one line. It cannot be reached from the ports, because ``coef_step`` is loaded from the next value of ``phase``, which never reaches II.
* ``ore_reset_sync``, the ``scan_mode`` arm of the reset select. The testbench holds scan_mode low, because it runs the functional mode only. The bypass is a scan-mode function and is not checked by this testbench.

The FIFO branch above is reached only for entry 0. A push that meets a shift with two or three pixels behind the head needs a count of three or more before the edge, and ``fifo_full_q`` stalls the slot end at that count.
