Njombe-ORE interface
====================

Njombe-ORE is one flat block with five port groups, two clocks and two resets. Every input is registered near its pin and every output leaves from a register. The behaviour behind these ports is defined in the specification (doc/spec.rst); this document gives what is seen at the ports and registers, and the outcome wherever two requests meet on one resource.

Ports
-----

=================  =====  ======  ========  ======  ==========================================================
port               dir    width   clock     edge    function
=================  =====  ======  ========  ======  ==========================================================
clk_core           in     1       \-        SW      core clock, 140 MHz, pin at the south-west corner
clk_hk             in     1       \-        S       housekeeping clock, 50 MHz, asynchronous to clk_core
rst_core_n         in     1       async     S       core reset, active low, at least 12 clk_core cycles
rst_hk_n           in     1       async     S       housekeeping reset, active low, at least 4 clk_hk cycles
fill_tdata         in     64      clk_core  N       image fill, four pixels in 16-bit lanes, 12 bits used
fill_tvalid        in     1       clk_core  N       fill beat valid
fill_tlast         in     1       clk_core  N       last of the 64 beats of a line
fill_tready        out    1       clk_core  N       fill beat taken
lreq_data          out    16      clk_core  N       source line requested
lreq_valid         out    1       clk_core  N       request valid
lreq_ready         in     1       clk_core  N       request taken
dem_tdata          in     64      clk_core  W       one DEM quad: h00, h01, h10, h11 from bit 0 up
dem_tvalid         in     1       clk_core  W       quad valid
dem_tlast          in     1       clk_core  W       last of the 256 quads of a tile
dem_tready         out    1       clk_core  W       quad taken
pix_tdata          out    16      clk_core  E       output pixel, 12 bits, upper four bits zero
pix_tvalid         out    1       clk_core  E       pixel valid
pix_tlast          out    1       clk_core  E       last pixel of a row segment
pix_tready         in     1       clk_core  E       pixel taken
reg_req            in     1       clk_hk    S       register request (four-phase)
reg_we             in     1       clk_hk    S       write when high
reg_addr           in     8       clk_hk    S       word address
reg_wdata          in     32      clk_hk    S       write data
reg_ack            out    1       clk_hk    S       register acknowledge (four-phase)
reg_rdata          out    32      clk_hk    S       read data, valid while reg_ack is high after a read
scan_en            in     1       \-        S       scan shift enable
scan_mode          in     1       \-        S       scan test mode, bypasses the reset synchronizers
scan_in            in     8       \-        S       scan chain inputs
scan_out           out    8       \-        S       scan chain outputs
=================  =====  ======  ========  ======  ==========================================================

The streams follow AXI4-Stream rules: a transfer happens in a cycle in which valid and ready are both high, and a source keeps valid and its data until the transfer. lreq follows the same rules. The engine never withdraws lreq_valid.

Line requests leave through a two-entry buffer whose head drives lreq_valid and lreq_data. lreq_ready reaches only the registers of that buffer, and the engine decides each new request from its own registers. With lreq_ready held high a request can be taken in every cycle, and while lreq_ready is low the engine can hold one more request behind the one shown.

Port budgets in the functional mode (input and output delay against the mean clock arrival at the registers): north 3.9 ns, west 2.9 ns, east 3.2 ns, register port 8 ns of its 20 ns period. In scan shift both clocks run at 25 MHz.

Register handshake
------------------

A transfer starts when reg_req rises with reg_addr, reg_we and reg_wdata stable. They must stay stable until reg_ack rises. reg_ack rises when the access has been made in the clk_core domain, with reg_rdata valid for a read. At a write's acknowledge reg_rdata still shows the last read's data, which is undefined until the first read after power-on, because the core's read data register has no reset. reg_req may then fall, and reg_ack falls at the next rising clk_hk edge that sees reg_req low. A new transfer may start once reg_ack is low. A transfer takes about four clk_hk cycles and three clk_core cycles from reg_req to reg_ack. A new request is captured once the core's acknowledge of the last one has fallen and passed the synchronizer.

Register map
------------

Addresses are word addresses. Unlisted addresses read as zero and ignore writes. Unlisted bits read as zero. Every set-up register and coefficient is cleared by rst_core_n, and writes to them while STATUS.BUSY is high are acknowledged and ignored. STRIP_CTRL is cleared by rst_core_n too, but it is not a set-up register: in the guard revision a write to it lands whether or not the engine is busy.

=========  ===========  ======  ==========================================================
address    name         access  fields
=========  ===========  ======  ==========================================================
0x00       CTRL         W       [0] START: starts a grid when written with 1 while idle
0x01       STATUS       R       [0] BUSY, [1] FILL_FRAMING, [2] DEM_FRAMING, [31:16] CELLS
0x02       GRID         RW      [3:0] TILES_X, [7:4] TILES_Y (tiles minus one), [9:8] SUBDIV
0x03       IMAGE        RW      [15:0] LAST_LINE, [27:16] BACKGROUND
0x04       LAT0         RW      [23:0] latitude of grid row 0, signed
0x05       LON0         RW      [23:0] longitude of grid column 0, signed
0x06       STEP         RW      [15:0] DLAT, [31:16] DLON, signed
0x07       LAT_OFF      RW      [23:0] latitude offset, signed
0x08       LON_OFF      RW      [23:0] longitude offset, signed
0x09       GEO_SCALE    RW      [15:0] LAT_SCALE, [31:16] LON_SCALE, unsigned
0x0A       HEIGHT       RW      [15:0] H_OFF (signed), [31:16] H_SCALE (unsigned)
0x0B       LINE         RW      [15:0] LINE_OFF, [31:16] LINE_SCALE, unsigned
0x0C       SAMP         RW      [15:0] SAMP_OFF, [31:16] SAMP_SCALE, unsigned
0x0D       STRIP_CTRL   RW      [1:0] GUARD, the eviction guard (guard revision); the base reads zero
0x40-0x8F  COEF         RW      [23:0] coefficient 4t + p at address 0x40 + 4t + p, signed
=========  ===========  ======  ==========================================================

STATUS.CELLS counts the pixels pushed into the output FIFO since the last start, modulo 2^16. The framing bits are sticky and are cleared by a start. DEM_FRAMING is set one cycle after the edge at which the beat is accepted, and FILL_FRAMING at the edge at which the beat leaves the fill buffer, stored or dropped. CTRL reads as zero.

Shared resources
----------------

============================================  =====================================================================
requests that meet                            outcome
============================================  =====================================================================
fill beat and bank read on one strip bank     The read is made and the beat waits in the fill buffer. When the buffer fills, fill_tready falls for a cycle or more. Reads occupy a bank for at most two cycles a slot and never during a stall.
DEM beat and cell issue on the DEM bank       The cell's read is made and the beat waits, as for the fill.
DEM beat for a quad the walk still needs      The beat waits until the walk has left that quad row of the previous tile.
two line requests for one ring slot           Line n + 32 is requested only after line n has fallen below the oldest line held, and with at most 32 lines outstanding only a discarded line n can still be in flight then. The fill delivers lines in request order, so that line is dropped before line n + 32 arrives.
line request taken after a restart            Requests still in the request buffer at a restart or a start, up to two, stay on the port until taken. Their lines arrive and are dropped, and each is counted as outstanding until its last beat.
register write and the engine reading it      The engine reads set-up registers only while busy, and writes while busy are ignored, so a grid never sees a change. STRIP_CTRL is the exception below.
STRIP_CTRL write and the residency compare    Guard revision: the compare in the cycle of the core's access uses the old GUARD, and every later compare the new one, during a hold too. The base revision ignores the write.
START while busy                              Ignored.
register access during rst_core_n             Not acknowledged until the core reset has ended. The access is then made on the reset register file.
register access during rst_hk_n               reg_ack stays low. A request still high after the release starts a new transfer with the bus as it then stands, even if its access was made before the reset, so a master that keeps reg_req high through rst_hk_n keeps the bus stable and waits for reg_ack.
============================================  =====================================================================

The outcome of a reset in each phase of a transfer is given in the specification under Resets.

Integration
-----------

* rst_core_n must reset the memory controller's fill and request ports, the DEM cache's port and the compressor's pix\_ input together with the engine. After a core reset the engine expects no fill beat for a request made before it, a new DEM tile sequence from the start of a grid, and a compressor that has dropped any partial row segment.
* The compressor receives row segments of 16D pixels in the walk order of the specification, and must place them itself.
* Software writes the set-up registers and coefficients while idle and then writes CTRL.START. It polls STATUS.BUSY to find the end of a grid.
