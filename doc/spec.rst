Njombe-ORE specification
========================

Njombe-ORE orthorectifies one camera channel. It walks a grid of ground cells, takes the height of each cell from a DEM tile, maps the cell through the rational polynomial camera model to a source line and sample, and resamples the source image there with a 4x4 cubic-convolution kernel. One output pixel leaves on the east port for every ground cell. The block is a single flat partition in IHP SG13G2 with clk_core at 140 MHz (7.143 ns), nine SRAM macros and about 40,000 logic cells.

This document is the reference for the RTL, the reference model and the testbench. Every rule that decides a value or a cycle at a port is given here. The port and register tables are in the interface specification (doc/interface.rst), which also states the outcome wherever two requests meet on one resource.

Data flow
---------

Cells flow west to east through six stages. Each stage holds one cell for one slot of II cycles and hands it to the next stage at the slot boundary.

========  =================  =========================================================
stage     module             work in its slot
========  =================  =========================================================
S0        ``ore_seq``        issue a cell, read its DEM quad, interpolate the height
S1        ``ore_norm``       offsets and scales, then the 20 cubic monomials
S2        ``ore_mac_lane``   80 products dealt to LANES lanes
S3        ``ore_div``        two dividers, then scale and offset to line and sample
S4        ``ore_strip``      residency compare, bank reads, window extraction
S5        ``ore_resamp``     row and column filters, push into the output FIFO
========  =================  =========================================================

``ore_coef_file`` holds the 80 coefficients and ``ore_regs`` holds the register port and the set-up registers. The SRAMs, clock gates and synchronizers sit behind the wrappers ``ore_sram_256x48``, ``ore_sram_256x64``, ``ore_clock_gate``, ``ore_sync`` and ``ore_reset_sync``.

Slots, stall and hold
---------------------

The interval is II = ceil(80 / LANES): 40 cycles for LANES = 2, 27 for 3 and 20 for 4. One phase counter, ``phase``, counts 0 to II-1 and wraps. It is cleared by reset and advances in every cycle in which ``stall`` is low, whether or not any cell is in flight. A slot boundary is the edge at which ``phase`` wraps from II-1 to 0. At that edge every stage takes the cell of the stage before it, with its valid bit, and S0 takes the cell that it issued in phase 0 of the slot just ending.

``stall`` is the OR of two terms, and every decision below uses register values from the start of the cycle:

* ``hold``, the residency miss of the cell in S4 (see Residency compare). Its value in a cycle is the compare of that cycle's registers, but it is held in a flop that is loaded one cycle early from their next-state values, so that the loop to the SRAM enables starts at a register.
* ``fifo_full_q``, a register set when the output FIFO will hold three or more pixels after the current edge.

While ``stall`` is high, ``phase`` keeps its value, every stage register keeps its value, and no SRAM is read. The only read-side ring state that moves is what the compare of the held cell changes (see Residency compare), and it repeats the same change in every cycle of a hold. The fill side of the ring, the line requests, the DEM tile loader, the output FIFO and the register port keep running. A stall therefore never drops or repeats an SRAM read. A word read in the cycle before a stall is still on the macro's output when the stall ends, because a write does not change A_DOUT, and it is captured then.

The reference model is cycle-exact, so the latency of every stage is fixed. A cell issued in phase 0 of slot n is pushed into the output FIFO in phase II-1 of slot n+5, counting only cycles without a stall. ``hold`` is a single-cycle loop: the compare at the edge that ends a hold lets the cell read in the next cycle.

Ground grid and walk
--------------------

The grid is made of tiles. A tile is 16 by 16 DEM quads, and each quad covers D by D ground cells, where D = 2^GRID.SUBDIV for field values 0 to 2 (D = 1, 2 or 4), and the field value 3 also gives D = 4. A tile therefore has 16D rows of 16D cells. The grid is TX = GRID.TILES_X + 1 tiles wide and TY = GRID.TILES_Y + 1 tiles high.

The walk visits tiles in raster order (tile index t = ty * TX + tx) and, inside a tile, rows top to bottom and cells west to east. A row of one tile is a row segment, and pix_tlast is set on the last pixel of every row segment. The DEM cache sends each tile once, in the same order. The compressor receives the grid as a sequence of row segments of 16D pixels. This order keeps the DEM port free of any tile number and keeps the walk inside one tile at a time, at the cost of row segments that the compressor must place itself.

For the cell in tile (tx, ty), row r and column c of the tile, with 0 <= r, c < 16D:

* grid row R = ty * 16D + r and grid column C = tx * 16D + c;
* quad q = 16 * (r div D) + (c div D), and in-quad position a = r mod D, b = c mod D;
* latitude lat = LAT0 + R * DLAT and longitude lon = LON0 + C * DLON, computed exactly as signed integers (LAT0, LON0 signed 24 bits, DLAT, DLON signed 16 bits).

DEM tile load
~~~~~~~~~~~~~

A DEM beat carries one quad: dem_tdata[15:0] is the north-west post h00, [31:16] the north-east post h01, [47:32] the south-west post h10 and [63:48] the south-east post h11, each a signed 16-bit height. Quad q of a tile is written to DEM SRAM address q. The loader counts quads over the whole grid: the k-th beat accepted after a start is global quad G = k, which belongs to tile G div 256 and goes to address G mod 256. dem_tlast is expected on every 256th beat. A beat whose dem_tlast disagrees with that count sets STATUS.DEM_FRAMING and is stored all the same.

The loader overwrites quads that the walk has finished with, so the next tile loads while the current one is walked and a tile change costs no cycle when the DEM cache keeps up. Let the next cell to issue be in tile t and row r. Quads below ``free_limit`` = 256t + 16 (r div D) are finished. The loader may write global quad G only if G < free_limit + 256. When every cell of the grid has been issued, free_limit is 256 TX TY and no further quad is taken.

The loader has a two-entry input buffer. dem_tready is a register. It is set for the next cycle when, after the current edge, a grid is running, the buffer holds at most one beat and fewer than 256 TX TY beats have been accepted since the start. A beat is accepted when dem_tvalid and dem_tready are both high. In each cycle the head of the buffer is written to the SRAM and removed if the buffer is not empty, its quad may be written (rule above), and the sequencer is not reading the SRAM in that cycle.

Cell issue and height
~~~~~~~~~~~~~~~~~~~~~

In phase 0 of a slot without a stall, S0 issues the next cell if a grid is running, cells remain, and its global quad 256t + q has been written (fewer quads written means a bubble: the slot carries no cell). Issuing reads the quad from the DEM SRAM in that same cycle. No cell is issued while ``stall`` is high.

The height is the bilinear interpolation of the four posts at the cell centre, whose position inside the quad is fx = (2b+1)/(2D) east and fy = (2a+1)/(2D) south. With X = 8 fx and Y = 8 fy (integers 1 to 7):

* top = (8-X) h00 + X h01 and bottom = (8-X) h10 + X h11;
* h = ((8-Y) top + Y bottom + 32) >>> 6, a signed 16-bit height (>>> is an arithmetic shift).

Normalizer and monomials
------------------------

Normalized coordinates are signed 16-bit values in Q2.14 (16384 is 1.0). sat16 clamps a value to -32768..32767.

* P = sat16(((lat - LAT_OFF) * LAT_SCALE) >>> 16), with LAT_OFF signed 24 bits and LAT_SCALE unsigned 16 bits;
* L = sat16(((lon - LON_OFF) * LON_SCALE) >>> 16), likewise;
* H = sat16(((h - H_OFF) * H_SCALE) >>> 8), with H_OFF signed 16 bits and H_SCALE unsigned 16 bits.

The product of two normalized values is mul(x, y) = sat16((x * y) >>> 14). The 20 terms, in the usual RPC order and each formed exactly as written, are:

=====  ======  ================  =====  ======  ================
term   name    value             term   name    value
=====  ======  ================  =====  ======  ================
0      1       16384             10     PLH     mul(LP, H)
1      L       L                 11     L3      mul(LL, L)
2      P       P                 12     LPP     mul(L, PP)
3      H       H                 13     LHH     mul(L, HH)
4      LP      mul(L, P)         14     LLP     mul(LL, P)
5      LH      mul(L, H)         15     P3      mul(PP, P)
6      PH      mul(P, H)         16     PHH     mul(P, HH)
7      LL      mul(L, L)         17     LLH     mul(LL, H)
8      PP      mul(P, P)         18     PPH     mul(PP, H)
9      HH      mul(H, H)         19     H3      mul(HH, H)
=====  ======  ================  =====  ======  ================

The terms are written into a double-buffered term store during S1 and read from it during S2.

Polynomials
-----------

Coefficient c[t][p] is a signed 24-bit value for term t and polynomial p: 0 line numerator, 1 line denominator, 2 sample numerator, 3 sample denominator. Its product index is i = 4t + p. Each sum

    S_p = sum over t of c[t][p] * m_t

is formed exactly in a signed 48-bit accumulator, so the order of the products does not change it.

Lane i (0 <= i < LANES) takes products i, i + LANES, i + 2 LANES and so on, one per cycle from phase 0 of S2, and keeps one partial sum per polynomial. The multiplier has two pipeline stages. After the last product the partial sums of the four polynomials are added across lanes, early in S3. For LANES = 2 and 4 every lane reads the same term in a cycle; LANES = 3 reads three terms a cycle.

Dividers
--------

Each divider takes N = S_num >>> 12 and Q = S_den >>> 12 (signed 36 bits) of its polynomial pair. The cell is outside the image if Q = 0 or abs(N) >= 4abs(Q). Otherwise

    qm = floor(abs(N) * 2^20 / abs(Q)), 22 bits, found two bits a step in 11 radix-4 steps,

and the quotient q = qm with the sign of N * Q, in Q2.20. Scale and offset then give the position in sixteenths of a pixel:

* line16 = (q * LINE_SCALE + LINE_OFF * 2^20 + 2^15) >>> 16;
* samp16 = (q' * SAMP_SCALE + SAMP_OFF * 2^20 + 2^15) >>> 16, with q' the sample quotient.

LINE_SCALE, LINE_OFF, SAMP_SCALE and SAMP_OFF are unsigned 16 bits. The integer line is l = line16 >>> 4 with phase fl = line16[3:0], and likewise s and fs for the sample. The cell is also outside the image if l < 0, l > LAST_LINE, s < 0 or s > 255. The divisions, scaling and offsets finish inside S3 for every LANES.

Strip manager
-------------

Ring layout
~~~~~~~~~~~

The ring holds 32 source lines of 256 pixels in eight 256x48 SRAMs. Line n is stored in bank n mod 8, slot (n div 8) mod 4, so each bank holds four lines of 64 words and word w of line n is at address 64 ((n div 8) mod 4) + w. A word holds four 12-bit pixels, pixel 4w + k in bits 12k+11..12k. A fill beat gives pixel 4w + k from fill_tdata[16k+11:16k] and ignores the upper four bits of each lane.

Ring state
~~~~~~~~~~

============  ==============================================================
register      meaning
============  ==============================================================
base          oldest line held; lines below it may be overwritten
fill_next     next line that the fill will store
req_next      next line to request
anchored      the ring has been placed on a window since the start
outstanding   lines loaded into the request buffer and not yet fully received, discards included
discard       lines still to arrive that belong to an earlier placement
beat          beat count inside the line being received, 0 to 63
============  ==============================================================

The resident lines are exactly base <= n < fill_next. All line numbers are 16 bits, and comparisons with base + 32 are made in 17 bits. LAST_LINE must be at most 65,534, because the pointers count to LAST_LINE + 1 without wrapping only below that. A larger value gives no defined output.

Window and residency compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a cell inside the image, the window rows are lines clamp(l-1), l, clamp(l+1), clamp(l+2) and the window columns are samples clamp(s-1) to clamp(s+2), where line clamps go to 0..LAST_LINE and sample clamps to 0..255. Clamping comes before the compare and the addresses, so edge pixels repeat and no request names a line outside the image. Let lo = clamp(l-1) and hi = clamp(l+2).

In phase 0 of S4, with a valid inside cell and with or without a stall:

* ``hit`` = anchored and lo >= base and hi < fill_next;
* ``hold`` = not hit;
* a restart happens if not anchored, or lo < base (a window above the oldest line held, which is refetched), or lo > req_next (a forward jump past every line requested);
* otherwise base becomes max(base, lo).

A restart sets base, fill_next and req_next to lo, sets anchored, and adds req_next - fill_next (the lines in flight) to discard. The restart cycle stores no fill beat. The cell's own compare repeats in every cycle of the hold, so base follows the held window and the fill side is never left without a free slot, whatever the jump. A cell outside the image, or a bubble, skips the compare, raises no hold and reads nothing.

The eviction guard of the guard revision changes only the last rule: base becomes max(base, lo - GUARD), saturated at 0, where GUARD is STRIP_CTRL[1:0]. The base revision has no guard, and STRIP_CTRL reads as zero. The section Eviction guard below gives the register and its timing.

Line requests
~~~~~~~~~~~~~

Requests leave through a two-entry buffer. lreq_valid and lreq_data are the registers of its head entry, and lreq_data keeps the last line shown while lreq_valid is low (zero after reset). A request is taken at an edge where lreq_valid and lreq_ready are both high, and the second entry then moves to the head.

A new request for req_next is loaded when the buffer holds at most one request at the start of the cycle, a grid is running, the ring is anchored, no restart happens in this cycle, req_next < base + 32, req_next <= LAST_LINE and outstanding < 32. lreq_ready takes no part in this decision. Loading increments req_next and outstanding. The new request goes to the head if the head is empty or taken at the same edge, and behind it otherwise. With lreq_ready held high, one request can therefore be taken in every cycle.

Requests loaded before a restart or a start stay in the buffer until they are taken, and their lines are discarded when they arrive. They are part of req_next - fill_next, which the restart and the start add to ``discard``.

Fill
~~~~

Beats arrive in request order, 64 to a line. The fill side has a two-entry input buffer, and fill_tready is a register set for the next cycle when the buffer will hold at most one beat after the current edge. In each cycle the head beat is removed if the buffer is not empty, no restart happens, and either discard is non-zero (the beat is dropped) or bank fill_next mod 8 is not read in this cycle (the beat is written to word ``beat`` of line fill_next). Each removed beat increments ``beat``. On the 64th beat ``beat`` returns to 0 and outstanding decrements; a dropped line decrements discard, and a stored line increments fill_next. fill_tlast is expected on the 64th beat, and a disagreement sets STATUS.FILL_FRAMING.

A fill beat is stored in any cycle in which its bank has no read. The reads of one cell take two cycles in each of at most four banks, so every bank is free for the fill for at least II - 2 cycles of a slot, and for every cycle of a hold.

Bank reads and window extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a hit, S4 reads word w0 = clamp(s-1) div 4 of every window line in phase 1 and word w1 = clamp(s+2) div 4 in phase 2, each only in a cycle without a stall. The window lines fall in distinct banks except at the top and bottom image edges, where a clamped line repeats and its bank is read once. Each SRAM output goes straight into a capture flop, and a 2:1 select after the capture flops gives each bank pair (k, k+4) one 48-bit bus. The 4x4 window p[j][k] (row j, column k) is ready well before the end of the slot.

Eviction guard
~~~~~~~~~~~~~~

The guard revision keeps up to three lines above the window in the ring, for scenes in which the terrain lifts the window above the oldest line held. With GUARD = G, a compare that does not restart moves base only to G lines above the window's first line, so the fill does not overwrite those lines, and a later window lifted by up to G lines is still resident. A lift of more than G lines restarts the ring and refetches, as in the base revision. A restart sets base to lo itself, whatever the guard.

* ``hit`` and ``hold`` do not depend on GUARD. After every compare base <= lo still holds, so the registered forms of ``hold`` and of the restart decision stay exact.
* Requests stop at base + 32, so while the window moves down the ring holds G fewer lines ahead of it. The window and the guard lines must fit in the ring, which GUARD + 4 <= 32 gives for every GUARD.
* STRIP_CTRL is a register of two flops on the free-running clk_core, loaded through a write enable, and not through a clock gate as the set-up registers are. The ECO then adds two scan flops and their select on an existing clock leaf, and no clock gate on the frozen tree.
* A write to 0x0D lands in the cycle in which the core makes the access (Register port), whether or not the engine is busy. The compare of that cycle uses the old GUARD and every later compare the new one. This is safe during a grid and during a hold, because GUARD only bounds how far base moves: a larger GUARD leaves base where it is, and a smaller one moves base up to lo - GUARD at the next compare, as a window that moved down would.
* rst_core_n clears GUARD. STRIP_CTRL reads back GUARD in bits 1:0 and zero above.

The guard revision is the frozen RTL with the patch eco/guard.patch, which ``make guard-rtl`` applies to a copy in build/guard/rtl. The strip manager already holds the guarded update behind a GUARD input that the base ties to zero, so the patch changes only ``ore_regs``.

Resampler
---------

The weights come from a 16-phase cubic-convolution table (a = -0.5, Q1.10, signed 12 bits). Row w[f] holds the weights of taps -1, 0, +1 and +2 for phase f:

=====  =====  =====  =====  =====     =====  =====  =====  =====  =====
f      w0     w1     w2     w3        f      w0     w1     w2     w3
=====  =====  =====  =====  =====     =====  =====  =====  =====  =====
0      0      1024   0      0         8      -64    576    576    -64
1      -28    1014   40     -2        9      -55    487    663    -71
2      -49    987    93     -7        10     -45    399    745    -75
3      -63    944    158    -15       11     -34    313    821    -76
4      -72    888    232    -24       12     -24    232    888    -72
5      -76    821    313    -34       13     -15    158    944    -63
6      -75    745    399    -45       14     -7     93     987    -49
7      -71    663    487    -55       15     -2     40     1014   -28
=====  =====  =====  =====  =====     =====  =====  =====  =====  =====

For each window row j, r_j = (sum over k of w[fs][k] p[j][k] + 32) >>> 6. Then v = (sum over j of w[fl][j] r_j + 2^13) >>> 14, and the output pixel is v clamped to 0..4095. A cell outside the image gives BACKGROUND instead. The pixel is pushed into the output FIFO in phase II-1 of S5, with pix_tlast set for the last cell of a row segment.

Output FIFO
~~~~~~~~~~~

The FIFO has four entries. pix_tvalid, pix_tdata and pix_tlast come from registers, and the head is shown in the cycle after it is pushed into an empty FIFO. While pix_tvalid is low, pix_tdata and pix_tlast keep the last pixel shown (zero after reset). A pixel leaves when pix_tvalid and pix_tready are high. ``fifo_full_q`` is set when the count after the current edge is three or more, so at most one push can follow the stall and the FIFO never overflows. pix_tready reaches only the FIFO.

Grid start and end
------------------

Writing CTRL.START while the engine is idle starts a grid. The sequencer restarts at tile 0, the loader's count returns to 0, the cell count returns to 0, anchored is cleared, the lines in flight (req_next - fill_next, counted after a line that the fill completes in the same cycle) are added to discard and fill_next is set to req_next, so that lines still arriving from the previous grid are dropped and never match the new image, whose lines are numbered from 0 again. The engine is busy from the start until the last cell of the grid has been pushed into the output FIFO. A grid is running while the engine is busy. A START written while busy is ignored.

Protocol model check
--------------------

The line-request, fill and eviction rules of the strip manager (sections Strip manager, Slots, stall and hold, and Grid start and end) are checked in two Murphi models with rumur. The models were written from this specification alongside the first RTL of ``ore_strip``, not from it. The message model (model/murphi/strip_messages.m) treats every port transfer and every compare as one atomic message and explores every interleaving. The pipeline model (model/murphi/strip_pipeline.m) steps one clk_core cycle a rule, with the compare in phase 0 of S4 and the ring state written later by the fill and request sides. ``make model`` runs both through model/murphi/run.sh, outside CI, with four threads and a limit of five minutes each. A model that runs past the limit fails.

Scale
~~~~~

Both models run at the smallest ring in which a request can meet a resident line, a line in flight and a discarded line on one slot.

========================  ================  ===============  ===============
quantity                  design            message model    pipeline model
========================  ================  ===============  ===============
ring lines                32                4                4
banks, slots a bank       8, 4              2, 2             2, 2
window lines              4                 2                2
beats (words) a line      64                3                2
outstanding limit         32                4                4
last image line           LAST_LINE         9                7
interval II               20 to 40          none             4
read phases               1 and 2           one message      1 and 2
fill input buffer         2                 none             2
line request buffer       2                 2                2
eviction guard            0 (base)          0                0
========================  ================  ===============  ===============

At the model's scale a window needs both banks, so every hit reads every bank, and the window at the last image line is clamped to one line in one bank.

Message model
~~~~~~~~~~~~~

The messages are the window compare (a new cell's window, then the repeated compare of a held cell), the line request (loaded into the request buffer and taken by the memory controller), the fill beat, the last beat of a line, the window read after a hit, grid start and grid end. The memory controller is a queue of accepted requests that returns lines in request order after any delay. A beat waits at the port while its bank is read. A message that the state does not expect stops the check: a beat with no line outstanding, a beat out of step with ``beat``, a last beat at the wrong count, a dropped beat of the current placement, or a stored beat of an earlier placement or of the previous grid.

Pipeline model
~~~~~~~~~~~~~~

Each rule is one cycle. Its inputs are ``fifo_full_q`` for the next cycle, lreq_ready, whether the memory controller drives fill_tvalid, a register write (START or the end of the grid) and, at a slot boundary, the cell that enters S4 (a bubble, or a line with a one-word or straddling column pattern). The tables are the ring state registers, the window registers of S4 (lo, hi, w0, w1), the two-entry request buffer, the two-entry fill buffer with its registered fill_tready, the bank-busy rule, the ring words and each bank's A_DOUT. ``stall`` is ``hold`` OR ``fifo_full_q`` and nothing else. While it is high, ``phase``, the stage and the capture flops hold, and no bank is read. The fill side, the request side and the compare keep running. A_DOUT changes only on a read, so a fill write and a cycle without a read leave it unchanged. Every decision uses the register values from the start of the cycle.

Properties
~~~~~~~~~~

=======================  =================================================================================
property                 how it is checked
=======================  =================================================================================
slot ownership           A fill write never lands in the slot of a resident line, and resident lines never span more than one ring. One line and the line a ring later are never both in flight for the current placement.
data                     Every word of every resident line holds that line of the current grid (a line tag per word, kept only where it is meaningful). A window read returns its own lines, and in the pipeline model each capture takes the word of its own line and column. A word read is never replaced before its capture.
order                    Lines of the current placement are in flight and stored in request order, after every line of an earlier placement. ``discard`` equals the number of lines in flight that belong to an earlier placement. ``outstanding`` equals the lines in the request buffer, at the memory controller and in the fill buffer.
deadlock                 No stuck or stuttering state (rumur's deadlock check). A hold ends within 28 messages in the message model and within 9 cycles in which the memory controller is ready on both ports in the pipeline model, so a memory controller that is ready infinitely often always ends a hold. From every state a state without a hold can be reached (rumur liveness).
=======================  =================================================================================

Cover points show that each case named below is reached: a restart above the oldest line with lines in flight, a restart past every requested line with the ring full, a jump of a ring length onto a full ring during a hold, a grid start with lines in flight and with beats in the fill buffer, a fill beat stored into a bank of the held window, an output stall at the compare and between the two reads of a straddling window, a fill beat waiting for a read, a restart with beats in the fill buffer, and a restart and a grid start with both request entries waiting.

Results
~~~~~~~

Run by model/murphi/run.sh with rumur 2025.02.02 (Debian package), ``cc -std=c11 -O2 -mcx16``, four threads.

===============  ==========  ============  ==========  =========
model            states      rules fired   time        verdict
===============  ==========  ============  ==========  =========
messages         40,378      122,917       3 s         no error
pipeline         139,886     1,310,576     44 s        no error
===============  ==========  ============  ==========  =========

The pipeline model spends about 11 s on the states and 33 s on the liveness property. The whole script, with generation and compilation, takes about 56 s.

Results with the eviction guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-guard`` checks both models with the guard of the guard revision. It runs the same script with constants replaced in the checked copies (MURPHI_CONST), each set in a folder of its own under build/guard/murphi. Guards 1 and 2 run at the scale above. A guard of 3 cannot run there, because the guard lines and the window must fit in the ring (GUARD + 4 <= 32 at full size, GUARD + 2 <= 4 in the model): the message model deadlocks and in the pipeline model a hold outlasts its bound. Guard 3 therefore runs on a ring of six lines (two banks of three slots, an outstanding limit of six), where a hold may take more messages and cycles. Its bounds are 44 messages and 13 ready cycles, the smallest that pass (43 and 12 fail).

Run by ``make model-guard MURPHI_THREADS=2`` (6 min 10 s in all), and the guard of 3 at the models' own scale by run.sh with MURPHI_CONST="GUARD=3":

========  =====  ====  ==========  ============  ======  ==================================
model     guard  ring  states      rules fired   time    verdict
========  =====  ====  ==========  ============  ======  ==================================
messages  1      4     40,827      123,516       4 s     no error
pipeline  1      4     145,442     1,384,976     64 s    no error
messages  2      4     39,184      118,405       4 s     no error
pipeline  2      4     141,692     1,358,432     61 s    no error
messages  3      6     135,139     421,849       19 s    no error
pipeline  3      6     376,872     3,854,976     188 s   no error
messages  3      4     24,840                    2 s     deadlock
pipeline  3      4     134,210                   47 s    hold outlasts its cycle bound
========  =====  ====  ==========  ============  ======  ==================================

Every cover point is reached in the passing runs, and the liveness property holds. On one thread the pipeline model at six lines took 287 s, close to the script's limit of five minutes, so ``make model-guard`` should not be run with fewer than two threads. At six lines the models keep their LAST_LINE of 9 and 7, which leaves no room for a jump of more than a ring past a full ring as at four lines. A restart past every line requested on a full ring is still reached. The full design's GUARD of 3 on its 32-line ring is therefore checked by the models only in this scaled form, and otherwise by the guard run of the testbench.

Findings
~~~~~~~~

* Grid start as first written counted the lines in flight twice. It added req_next - fill_next to ``discard`` and left fill_next as it was, so the restart at the first compare of the new grid added the same lines again. Lines of the new grid were then dropped, and the next one was stored under the number of the first. With fill_next set to req_next in the start, as Grid start and end now reads, both models pass. A start that only clears ``anchored`` and leaves the discard to that restart also passes both.
* A line whose last beat is taken in the start cycle must not be counted both as completed and as still in flight. Counted from the values at the start of the cycle, ``discard`` ends one too high and the first line of the new grid is dropped. Grid start and end now counts the lines in flight after that line. The RTL and the reference model take the beat and count it so, while the pipeline model takes no beat in a start cycle, which gives the same ring state one cycle later.
* ``base`` must move during a stall. The compare in phase 0 moves it in every cycle of a hold, as Slots, stall and hold and the residency compare state. With ``base`` frozen during a stall, a window one ring ahead of a full ring is never requested and the hold never ends.
* The restart cycle must take no fill beat, because a restart rewrites ``discard`` and fill_next from the values at the start of its cycle. The rule in Fill is needed.
* The table of shared resources in the interface specification described line n, still in flight, being stored before line n + 32 overwrites it. With the outstanding limit at one ring, line n + 32 can only be requested once line n has been stored or discarded, so only a discarded line n can still be in flight and it is dropped. The interface specification now states it so.
* In the phase schedule of this specification ``hold`` is raised only in phase 0, where no read is scheduled, so the stall term in the read enables matters for output stalls in phases 1 and 2. There it keeps A_DOUT from being overwritten before its capture.
* With the two-entry request buffer the message bound of a hold rose from 27 to 28. A restart can now find two requests waiting on the port instead of one, and each needs its own request message before its line can arrive and be dropped.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Pixel values are replaced by line tags, and only the word index within a line is kept. Sample clamping, the pair select, the window extraction and the resampler are left out. A cell outside the image behaves as a bubble and is modelled as one. ``fifo_full_q`` is a free input in every cycle, which allows more stalls than the design can cause. In the design both terms of ``stall`` rise only in phase 0, so the stalls in phases 1 and 2 that the model explores are a superset. The memory controller is well behaved, so the framing bits of STATUS are not reached, and a framing mismatch is treated as a model error. Resets, the register port, the DEM side and a change of LAST_LINE between grids are not modelled. The registered forms of ``hold`` and of the restart decision are not modelled separately, since they read the same values one cycle earlier.

Decisions
~~~~~~~~~

* The scale was chosen so that each run stays well under the limit while a line, the line a ring later and a discarded line can all meet on one slot. LAST_LINE leaves room for a jump of more than a ring past a full ring.
* A start takes no fill beat in its cycle. The design takes one and counts it as Grid start and end says; both keep ``discard`` equal to the lines of earlier placements.
* Two bookkeeping bits travel with each line in flight and are never seen by the design. One marks a line of an earlier placement and the other a line of an earlier grid. They turn "discarded exactly when it should be" and "never taken as the new image's" into plain checks.
* Fairness is expressed as a bound on a hold. The message model counts every message during a hold. The pipeline model counts the cycles in which the memory controller is ready on both ports. The bounds are the smallest that pass (27 and 8 fail).
* Ring words, request and queue entries, window registers and A_DOUT are undefined whenever nothing can read them, so the checks see only meaningful state.

Seen to fail
~~~~~~~~~~~~

Each of these copies of the models, changed in one place, was run through the same script and failed.

================================================  ==========  ===================================================================
change                                            model       first error found
================================================  ==========  ===================================================================
grid start as first written                       messages    discard no longer equals the lines of earlier placements
same, with only the checks a testbench can see    messages    deadlock with the window on the last line
same                                              pipeline    lines of the current placement out of request order
fill beat taken in the start cycle                pipeline    discard no longer equals the lines of earlier placements
fill beat taken in the restart cycle              pipeline    discard no longer equals the lines of earlier placements
no discard at a restart                           messages    discard no longer equals the lines of earlier placements
``base`` moves only on a hit                      messages    deadlock
``base`` frozen during a stall                    pipeline    hold outlasts its cycle bound
held stage keeps reading its banks                messages    deadlock
read enables not qualified by ``stall``           pipeline    word read replaced before its capture
``beat`` cleared by a restart                     pipeline    fill beat counted out of step
eviction guard of 3 at model scale                both        deadlock, hold outlasts its cycle bound
request buffer emptied by a restart               both        ``outstanding`` no longer equals the lines in flight
================================================  ==========  ===================================================================

The rows above the last were run on the models with a one-entry request register, before the request buffer. The last row was run on the present models.

With the deadlock check off and one start per grid, the grid start as first written fails next on a line stored under the number of another.

Testbench scenarios
~~~~~~~~~~~~~~~~~~~

Each counterexample becomes a directed run of the top-level testbench, checked against the reference model.

* Grid start with lines in flight. Keep fill_tvalid low from the last cell of a grid until after the first compare of the next, so that k >= 1 lines requested ahead are still in flight, and write CTRL.START as soon as STATUS.BUSY falls. Let the first window of the new grid start at line 0. Its output must match the reference for its own image. With the first wording of Grid start and end, lines 0 to k - 1 of the new grid were dropped and line k was stored as line 0, or the hold never ended when the window sat on LAST_LINE.
* Start beside a last beat. Repeat the run above while moving the fill timing one cycle at a time, so that in one run the last beat of a line of the previous grid is at the head of the fill buffer in the cycle in which the start takes effect. The first line of the new grid must be stored and used.
* Forward jump onto a full ring. With lines n to n + 31 resident, let the next window start at n + 31 (within the requested lines) and, in a second run, past req_next. The hold must end in both.
* Window on the last line. A cell whose clamped window lies on LAST_LINE, not yet resident, must be held until the line is stored, with the fill writing the bank that the window reads.
* Output stall between the two reads. Hold pix_tready low so that ``fifo_full_q`` rises in phase 2 of a cell whose window straddles a word boundary. The pixel must match the reference.
* Restart beside a last beat. Jump the window above ``base`` in the cycle in which a line's last beat is at the head of the fill buffer. The first line of the new placement must be stored and used.
* Restart in the middle of a line. Restart while ``beat`` is between 1 and 62. The remaining beats must be dropped, and no FILL_FRAMING must be set.
* Restart with two requests waiting. Hold lreq_ready low long enough for both entries of the request buffer to fill, then jump the window above ``base``. Both requests must stay on the port until taken, their lines must be dropped, and the first request of the new placement must follow them.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on clk_hk. The register file itself is in the clk_core domain.

* On the clk_hk side, ``req_hk`` is set when reg_req is high and ``req_hk``, reg_ack and the synchronized acknowledge are all low. In that cycle reg_addr, reg_we and reg_wdata are captured into bus registers that have no reset.
* On the clk_core side, ``req_hk`` passes through a two-flop ``ore_sync``. When the synchronized request is high and ``ack_core`` is low, the access is made in that cycle and ``ack_core`` is set. A read captures the addressed register into a read-data register that has no reset. ``ack_core`` is cleared when the synchronized request is low.
* Back on the clk_hk side, ``ack_core`` passes through a two-flop ``ore_sync``. When ``req_hk`` and the synchronized acknowledge are both high, the transfer is answered. In that edge reg_ack is set, ``req_hk`` is cleared and reg_rdata takes the core's read data, which is stable by then. reg_ack is cleared at an edge at which reg_req is low.

Each transfer is therefore answered once, by its own access. The request to the core ends at the answer, so no later acknowledge can belong to it, and the next request is captured only after the core's acknowledge has fallen and passed the synchronizer.

Writes to set-up registers and coefficients while the engine is busy are acknowledged and have no effect, so a grid runs with the set-up that it started with. STRIP_CTRL of the guard revision is not a set-up register and is written while busy too (Eviction guard). Reads are always allowed. The register map is in the interface specification.

Resets
------

rst_core_n and rst_hk_n are active low, asserted asynchronously and released through ``ore_reset_sync`` (two flops) in their own domains. A reset of one domain clears only that domain.

* rst_core_n clears the engine, the ring state, the FIFO, the set-up registers, coefficients and STRIP_CTRL (to zero) and the core side of the handshake. The memory controller's fill and request ports and the DEM cache share this reset, and so must the compressor's pix\_ input, which drops a partial row segment. A row segment cut by a core reset is never completed.
* rst_hk_n clears the clk_hk side of the handshake, reg_ack and reg_rdata. The bus registers keep their contents.

Minimum lengths: rst_core_n low for 12 clk_core cycles (85.7 ns) and rst_hk_n low for 4 clk_hk cycles. A core reset clears ``ack_core`` at once, but an acknowledge already taken by the first synchronizer flop still answers the transfer, at most three clk_hk edges (60 ns) after the reset falls. The 12 cycles cover those edges, so ``req_hk`` has fallen before the core's request synchronizer leaves reset, and an answered access is never made again. No port accepts a transfer while its logic is in reset: fill_tready, dem_tready and lreq_valid are low and pix_tvalid is low during a core reset and until its release has passed the synchronizer, and reg_ack is low during an hk reset.

Outcome of a reset in each phase of a register transfer:

* An hk reset before reg_ack has risen may leave the access made or not made. A request that has already entered the core's synchronizer is made with the captured bus. If reg_req is still high after the release, a new transfer starts with a fresh capture of the bus.
* An hk reset after the core has made the access leaves the access made. The core sees the request fall and clears its acknowledge. If reg_req is still high after the release, the access on the bus is made again once that acknowledge has fallen.
* A core reset while ``req_hk`` is high clears the register file and the acknowledge. If reg_ack rises before the release, from an acknowledge already in the synchronizer, the access is not made again, so a write is cleared by the reset and a read returns the old value. Otherwise the core sees the request after the release and makes the access again, on the reset register file, so a write lands and a read returns the reset value.
* A core reset after ``req_hk`` has fallen only clears the acknowledge. reg_ack stays high until reg_req falls, and the access is not made again.

Scan
----

Every register is a scan flop. Eight chains are stitched by location after placement: chains 0 to 6 hold clk_core registers in nearly equal lengths and chain 7 holds the clk_hk registers, so no chain changes clock. scan_en drives the test enable of every clock gate, so shift reaches every register. While scan_mode is high, ``ore_reset_sync`` passes its reset pin straight through, so shifting through a synchronizer never resets its domain. The RTL declares the scan ports and ties scan_out low. Each synchronizer's first stage is followed in its chain by its own second stage, so that its output still drives that flop alone, and no chain ends on a first stage. The stitching writes the chain order, which the scan shift simulation reads.

Floorplan
---------

The planned size is about 40,000 logic cells at LANES = 2. The plan's first estimate was about 32,000 standard cells. The trial syntheses of LANES = 2, 3 and 4 gave 40,118, 47,431 and 44,355 logic cells, so the plan takes the nearest of them, which is also the lane count that meets 40 cycles a cell. The locked limit of 64,000 cells is a ceiling that covers the spread that synthesis settings cause (buffers, ties and mapping scripts), not a target.

The block is sized from the netlist of the frozen RTL (commit 3706cf3, LANES = 2). Standard cells after scan mapping take 752,900 um2 and the nine macros 659,980 um2 (eight strip banks of 596.48 by 118.78 um and the DEM bank of 784.48 by 118.78 um). At 52% starting utilization the core needs 2.716 mm2, which at 3:2 gives a core of 2,018.40 by 1,345.68 um. A margin of about 15 um on each side, on the row and manufacturing grids, makes the die 2,049.12 by 1,375.92 um. The floorplan script derives these numbers from the netlist at every run, so they follow the RTL.

* The strip banks form one column against the east edge, flush with the north edge. They stand as four pairs (banks k and k + 4), the upper bank R0 and the lower bank MX, so that both face a 70 um channel with their pins. The column is 8 x 118.78 + 4 x 70 = 1,230 um tall, which leaves 115 um below it for the pix\_ pins.
* The DEM bank sits in the north-west corner at R0 with its pins facing south into the sequencer.
* No macro is rotated, so their Metal2 pins stay on the vertical tracks.
* Rows stop 4 um short of every macro. The kit's well rules (NW.b1, NBL.c, NBL.d) want up to 3.2 um of p-well between the cells' n-wells and a macro's buried n-layer, which reaches the macro's outline.
* Logic runs west to east below the DEM bank and beside the column, and the strip manager and resampler settle against the column's west face, level with its middle channels.
* Pins: dem\_ on the west edge below the DEM bank, fill\_ and lreq\_ on the north edge just west of the column, pix\_ on the east edge below the column, reg\_, clk_hk, the resets and scan\_ on the south edge, and clk_core at the south-west corner.
* For the ECO, global placement runs at a density of 0.50, and 76 spare-cell groups stand on a 150 um pitch.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows. TopMetal1 straps of 4 um run north-south at 100 um per net and are the block's supply pins. Metal5 straps of 2 um at a 20 um pitch run east-west over every SRAM, crossing its VDD!, VDDARRAY! and VSS! pins on Metal4, and join the TopMetal1 straps. TopMetal2 is left to the chip.

The chip's TopMetal2 straps are taken to run east-west across the block, one VDD and one VSS strap in every 100 um, with VDD 25 um and VSS 75 um above each multiple of 100 um from the die's south edge. Each crossing with a TopMetal1 strap of the same net is a feed point of the static IR analysis (280 a net at the current outline).

Power at the slow corner with 10% input activity was estimated at 49.9 mW (8.5 mW in the SRAMs), about 46 mA at 1.08 V. The 3% limit is 32 mV a rail. The via stacks from Metal1 to TopMetal1 dominate the drop (20 ohm a cut in the LEF), so they carry four cuts. A scratch analysis with the LEF's resistances gave 0.42% on VDD and 0.33% on VSS with the grid fed over its TopMetal1 straps. These are estimates from placement, not sign-off figures, and they leave most of the limit to the chip level, whose drop adds to the block's.

Clocking and timing budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_core enters at the south-west corner. The registers' centroid lies about 900 um east and 650 um north of it, so the tree needs a buffered trunk of some 1,550 um before it branches. The targets are 2.7 ns insertion delay from the pin and 0.6 ns skew over every clk_core sink (flops, clock-gate leaves and SRAM clock pins), measured by the project's own script. IHP's fanout limit of 8 binds the tree, and leaves in the register and strip-manager areas drive at most six sinks so that the ECO's flops can join them.

The period is 7.143 ns. With 0.2 ns of setup uncertainty and 5% derates, a register path has about 6.6 ns of logic and wire. The SRAMs' clock-to-output at the slow corner is up to 5.57 ns, 5.85 ns with the derate, so each A_DOUT goes straight into a capture flop and keeps about 0.75 ns of slack. The ports have their whole internal share of the period, because every input is registered near its pin and every output leaves a register.

The residency loop runs from the compare to the A_MEN and A_REN pins of every SRAM (0.375 ns setup) and to the stage clock-gate enables. Placement 2 showed the combinational compare 0.351 ns short at A_MEN, so ``hold`` is a register computed from the next-state values of the ring and window registers, and the loop is only the OR with ``fifo_full_q`` and the buffer tree that distributes ``stall``. The restart decision ends on the same pins through the fill's write enable, so it is a register loaded the same way. lreq_ready reaches only the registers of the request buffer, and no ring counter depends on it.

Data transitions are limited to 1.2 ns in both modes, by set_max_transition in the SDC and by max_slew_ns in the sign-off configuration. Liberty bounds them only at 2.507 ns, the last index of its tables. Above the slow tables' 1.263 ns point a delay is interpolated across the widest step of the tables, and a net that slow is weak against noise. The limit keeps every net under that point, with 5% for what extraction adds to the flow's estimates. Liberty's fanout limit of 8 already binds every net, and the slow nets of the first full pass were slowed by load and wire rather than by fanout, so no tighter fanout limit is set.

Layout margins
~~~~~~~~~~~~~~

The flow and sign-off time standard cells and SRAMs with the same Liberty release, the kit's, and sign-off's extraction equals the eco stage's net for net, so the eco stage's last setup figure at the slow corner is sign-off's (runs/correlation.rst). Before, sign-off read the platform's older release, 0.137 ns more optimistic in setup at the slow corner and 0.036 ns in hold, and the margins below had been judged against sign-off's results with that gap inside them. The block keeps +0.3 ns of functional setup slack at the slow corner at sign-off, its own margin for crosstalk, which sign-off does not analyse, and for a derate that is flat at 5%.

* The tree stage repairs setup to 0.3 ns on placement parasitics, the block's own margin. What routing takes is repaired where it shows: after global route against its estimate, and in the eco stage on extracted wires. On release build 8's placement the global route estimate took up to 0.97 ns from the tree's figure, almost all on the decode nets between the pair channels, so a larger tree margin would only size cells that the eco stage can size on real wires.
* An SRAM input that misses hold gets a dlygate4sd3_1 (about 0.7 ns at the slow corner) where its site has more than 1.0 ns of setup slack, and a dlygate4sd1_1 (0.28 ns) where it has 0.6 to 1.0 ns, so that 0.3 ns of setup is left, the block's margin. The site is the short input behind the pin wherever a gate separates the short paths from the long ones, so the delay no longer lies on the long write and enable paths.
* The eco stage repairs setup to 0.5 ns. Its resized and new nets are timed on the global route's estimate until they are routed, and on its first trial a repair that read +0.152 ns ended at -0.294 ns, 0.45 ns lower. Both figures were the flow's own, with one library, so that loss stands. The nets that it repairs are short once the detours are gone, and the stage's second round repairs slew and capacitance on the extracted result.
* The resizer counts antenna diodes towards Liberty's fanout limit of 8, and sign-off does not. The flow therefore splits a net whose loads pass eight only with their diodes, which sign-off would pass, and the eco stage's second round repairs the slew of the buffers that such a split adds. Nothing else is done, since the flow's count is the stricter one.

Constraints
~~~~~~~~~~~

Two modes are timed. In the functional mode (func) scan_mode and scan_en are held low by case analysis. In shift both are held high, both clocks run at 40 ns, and the resets are timed as ordinary inputs, because the bypass of ``ore_reset_sync`` takes them straight to the reset pins. Every exception has its reason written above it in the SDC.

Every flop is a scan flop with an asynchronous reset pin (``sg13g2_sdfrbpq_1``, or its size 2 in the 12 places where repair resized it), and the pin is tied high where the RTL has no reset:

========  =====  ====================================================================
clock     flops  reset pin
========  =====  ====================================================================
clk_core  5,835  rst_core_n through ``u_core_reset``, or directly while scan_mode is high
clk_core  2      rst_core_n (the two flops of ``u_core_reset``)
clk_core  32     tied (``read_core``)
clk_hk    36     rst_hk_n through ``u_hk_reset``, or directly while scan_mode is high
clk_hk    2      rst_hk_n (the two flops of ``u_hk_reset``)
clk_hk    41     tied (the bus registers)
========  =====  ====================================================================

The block also has 162 clock gates, and nine SRAMs with no reset pin.

Endpoints under each exception
''''''''''''''''''''''''''''''

A path exception covers the endpoints of the paths that its -from, -to and -through select. The bound on a crossing and its hold cut select the same paths, so they cover the same endpoints and share a row below. Case analysis covers the pins with a setup or recovery check in the fanout of the port that it holds. The antenna diodes on those nets end the fanout too, but they have no check and are not counted.

======  ================================  =========  ===========================================================================
mode    exception                         endpoints  why that many
======  ================================  =========  ===========================================================================
both    scan_mode held                    5,873      The 5,871 reset pins behind the two bypasses, and the D pin of ``req_hk`` and the enable of ``u_bus_gate``, which the synchronized clk_hk reset qualifies.
both    scan_en held                      6,110      The scan enable of each of the 5,948 flops and the test enable of each of the 162 clock gates.
func    rst_core_n bound and hold cut     3          The reset pins of the two flops of ``u_core_reset``, and the input of its bypass multiplexer, where scan_mode = 0 ends the path.
func    rst_hk_n bound and hold cut       3          The same in ``u_hk_reset``, whose bypass is a NAND gate.
both    request bound and hold cut        1          The first flop of ``u_req_sync``.
both    acknowledge bound and hold cut    1          The first flop of ``u_ack_sync``.
both    bus registers to clk_core         2,575      Every register and clock-gate enable that an access writes or reads (next table).
both    read data to clk_hk               32         reg_rdata.
======  ================================  =========  ===========================================================================

======================================================  =========
reached from the bus registers in clk_core              endpoints
======================================================  =========
coefficient bits and the enables of the 80 word gates   2,000
set-up register bits and the enables of their 11 gates  305
read data and the enable of its gate                    33
registers that a start loads or clears                  237
======================================================  =========

A start is decoded from the bus registers in the access cycle. The 237 are the sequencer's positions, counters and walk gate (176), the strip manager's fill pointers, discard count and restart, hold and anchored flags (42), the cell count (16), the two framing flags and dem_tready. The coefficient and set-up bits (2,214) take only bus data, so the 7 ns bound is the only check on them. The other 361 endpoints also have clk_core paths.

No exception covers an endpoint outside its reason. Every path from the bus registers into clk_core passes through ``access``, or ends at a register whose clock gate ``access`` enables, and the bus registers change only while ``access`` is low. The read data reaches reg_rdata alone.

The reset bounds stop at the synchronizers. The timer does not propagate through a flop's reset-to-output arc, and scan_mode = 0 closes the bypass, so the assertion reaches the flops of the domain untimed. Their release is timed as recovery and removal from the synchronizer's second flop, like any other path of the domain. The bypass input is an endpoint only because the bound has no -to.

Sign-off's count
''''''''''''''''

Sign-off 7, in the record of release build 2, recorded 10,448 excepted endpoints of 37,074 timed endpoints. The first figure adds up the counts of the 20 path exceptions of both modes, 5,230 in func and 5,218 in shift. Each endpoint under a bound and its hold cut is therefore counted twice, and case analysis is left out. The distinct endpoints under a path exception are 2,615 in func and 2,609 in shift, 5,224 in all, or 14% of the timed ones.

The timed endpoints are the distinct endpoints of each mode's late paths (setup, recovery and output), added over the modes, 18,538 in func and 18,536 in shift. The func mode has two more, the two bypass inputs. The 361 endpoints above appear in two path groups, so a count of paths instead of pins would give 18,899 and 18,897.

The path exceptions' counts are those that sign-off's exceptions check recorded for each SDC line, in ``signoff run --only exceptions`` on the final database of the baseline rebuild of commit a8b6edb, whose exceptions are those of this revision, and an early sign-off run on its placed database gave the same totals. The timed endpoints were counted in the same run's audit of the late paths. Sign-off does not count case analysis, so its two rows are the endpoints with a setup or recovery check among the fanout of the held port (OpenSTA's all_fanout -endpoints_only) on the same database, and the flop table counts that database's flops by clock and reset pin. The why of each row was read from the RTL and the endpoint lists, not proved.
