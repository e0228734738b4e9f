module ortho_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  real         period_ns = 7.1428;
  logic        clk_core = 1'b0;
  logic        clk_hk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_hk_n = 1'b1;
  longint      cycle = 0;
  realtime     core_edge_time = 0.0;
  realtime     hk_edge_time = 0.0;

  // PORTS
  logic [63:0] fill_tdata;
  logic        fill_tvalid;
  logic        fill_tlast;
  logic        fill_tready;
  logic [15:0] lreq_data;
  logic        lreq_valid;
  logic        lreq_ready;
  logic [63:0] dem_tdata;
  logic        dem_tvalid;
  logic        dem_tlast;
  logic        dem_tready;
  logic [15:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic        pix_tready;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  // reference model outputs
  logic        model_fill_tready;
  logic [15:0] model_lreq_data;
  logic        model_lreq_valid;
  logic        model_dem_tready;
  logic [15:0] model_pix_tdata;
  logic        model_pix_tvalid;
  logic        model_pix_tlast;
  logic        model_reg_ack;
  logic [31:0] model_reg_rdata;
  logic [7:0]  model_scan_out;

  // STREAM MODEL SETTINGS
  int          memory_latency = 8;
  int          memory_ready_rate = 16;
  int          memory_beat_rate = 16;
  int          memory_image = 1;
  int          memory_last_line = 0;
  int          memory_bad_line = -1;
  logic [31:0] memory_seed = 32'h1;
  int          lines_taken;
  int          lines_sent;
  longint      beats_sent;
  logic        memory_idle;

  int          dem_epoch = 0;
  int          dem_tiles_x = 1;
  int          dem_tiles_y = 1;
  int          dem_terrain = 1;
  int          dem_beat_rate = 16;
  int          dem_tile_pause = 0;
  int          dem_bad_tile = -1;
  logic [31:0] dem_seed = 32'h2;
  int          dem_beats_sent;
  logic        dem_done;

  int          sink_mode = 0;
  int          sink_ready_rate = 16;
  int          sink_ready_period = 40;
  logic [31:0] sink_seed = 32'h3;

  string       test = "workload";
  longint      watchdog_cycles = 200000;

  // REVISION
  // The guard revision's bench build defines ORE_GUARD_REVISION.
`ifdef ORE_GUARD_REVISION
  localparam bit GuardRevision = 1'b1;
`else
  localparam bit GuardRevision = 1'b0;
`endif

  // DESIGN AND REFERENCE MODEL
  ortho_engine dut (
    .clk_core    (clk_core),
    .clk_hk      (clk_hk),
    .rst_core_n  (rst_core_n),
    .rst_hk_n    (rst_hk_n),
    .fill_tdata  (fill_tdata),
    .fill_tvalid (fill_tvalid),
    .fill_tlast  (fill_tlast),
    .fill_tready (fill_tready),
    .lreq_data   (lreq_data),
    .lreq_valid  (lreq_valid),
    .lreq_ready  (lreq_ready),
    .dem_tdata   (dem_tdata),
    .dem_tvalid  (dem_tvalid),
    .dem_tlast   (dem_tlast),
    .dem_tready  (dem_tready),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tlast   (pix_tlast),
    .pix_tready  (pix_tready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  ore_model #(
    .GUARD_REVISION (GuardRevision)
  ) ref_model (
    .clk_core    (clk_core),
    .clk_hk      (clk_hk),
    .rst_core_n  (rst_core_n),
    .rst_hk_n    (rst_hk_n),
    .fill_tdata  (fill_tdata),
    .fill_tvalid (fill_tvalid),
    .fill_tlast  (fill_tlast),
    .fill_tready (model_fill_tready),
    .lreq_data   (model_lreq_data),
    .lreq_valid  (model_lreq_valid),
    .lreq_ready  (lreq_ready),
    .dem_tdata   (dem_tdata),
    .dem_tvalid  (dem_tvalid),
    .dem_tlast   (dem_tlast),
    .dem_tready  (model_dem_tready),
    .pix_tdata   (model_pix_tdata),
    .pix_tvalid  (model_pix_tvalid),
    .pix_tlast   (model_pix_tlast),
    .pix_tready  (pix_tready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (model_reg_ack),
    .reg_rdata   (model_reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (model_scan_out)
  );

  // STREAM MODELS
  ore_tb_memory memory (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .cycle         (cycle),
    .lreq_data     (lreq_data),
    .lreq_valid    (lreq_valid),
    .lreq_ready    (lreq_ready),
    .fill_tdata    (fill_tdata),
    .fill_tvalid   (fill_tvalid),
    .fill_tlast    (fill_tlast),
    .fill_tready   (fill_tready),
    .latency       (memory_latency),
    .ready_rate    (memory_ready_rate),
    .beat_rate     (memory_beat_rate),
    .image         (memory_image),
    .last_line     (memory_last_line),
    .bad_last_line (memory_bad_line),
    .seed          (memory_seed),
    .lines_taken   (lines_taken),
    .lines_sent    (lines_sent),
    .beats_sent    (beats_sent),
    .idle          (memory_idle)
  );

  ore_tb_dem_cache dem_cache (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .cycle         (cycle),
    .dem_tdata     (dem_tdata),
    .dem_tvalid    (dem_tvalid),
    .dem_tlast     (dem_tlast),
    .dem_tready    (dem_tready),
    .epoch         (dem_epoch),
    .tiles_x       (dem_tiles_x),
    .tiles_y       (dem_tiles_y),
    .terrain       (dem_terrain),
    .beat_rate     (dem_beat_rate),
    .tile_pause    (dem_tile_pause),
    .bad_last_tile (dem_bad_tile),
    .seed          (dem_seed),
    .beats_sent    (dem_beats_sent),
    .done          (dem_done)
  );

  ore_tb_compressor compressor (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .cycle        (cycle),
    .pix_tdata    (pix_tdata),
    .pix_tvalid   (pix_tvalid),
    .pix_tlast    (pix_tlast),
    .pix_tready   (pix_tready),
    .mode         (sink_mode),
    .ready_rate   (sink_ready_rate),
    .ready_period (sink_ready_period),
    .seed         (sink_seed)
  );

  // FAILURE
  logic        failed = 1'b0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    failed = 1'b1;
    $finish;
  endtask

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.1428;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_hk starts off the clk_core edges and drifts across the clk_core cycle
  initial begin
    #3.3;
    forever begin
      clk_hk = ~clk_hk;
      #10.0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(clk_core)
    core_edge_time = $realtime;

  always @(clk_hk)
    hk_edge_time = $realtime;

  // MODEL COMPARISON
  logic        core_seen_reset = 1'b0;
  logic        hk_seen_reset = 1'b0;

  always @(posedge clk_core)
    if (!rst_core_n)
      core_seen_reset <= 1'b1;

  always @(posedge clk_hk)
    if (!rst_hk_n)
      hk_seen_reset <= 1'b1;

  task automatic compare(input string name, input logic [63:0] expected, input logic [63:0] seen);
    if (seen !== expected)
      fail($sformatf("mismatch on %s: expected %0h seen %0h", name, expected, seen));
  endtask

  // scan_out carries the chains once they are stitched, so only the functional outputs are compared
  always @(negedge clk_core) begin
    if (core_seen_reset) begin
      compare("fill_tready", 64'(model_fill_tready), 64'(fill_tready));
      compare("lreq_valid", 64'(model_lreq_valid), 64'(lreq_valid));
      compare("lreq_data", 64'(model_lreq_data), 64'(lreq_data));
      compare("dem_tready", 64'(model_dem_tready), 64'(dem_tready));
      compare("pix_tvalid", 64'(model_pix_tvalid), 64'(pix_tvalid));
      compare("pix_tdata", 64'(model_pix_tdata), 64'(pix_tdata));
      compare("pix_tlast", 64'(model_pix_tlast), 64'(pix_tlast));
    end
  end

  // The read-data register has no reset and is loaded by reads only, so reg_rdata at the
  // acknowledge of a write is compared only once a read has been acknowledged since power-on.
  logic        request_read = 1'b0;
  logic        read_made = 1'b0;

  always @(posedge reg_req)
    request_read = !reg_we;

  always @(negedge clk_hk) begin
    if (hk_seen_reset) begin
      compare("reg_ack", 64'(model_reg_ack), 64'(reg_ack));
      if (reg_ack && (read_made || request_read))
        compare("reg_rdata", 64'(model_reg_rdata), 64'(reg_rdata));
      if (reg_ack && request_read)
        read_made = 1'b1;
    end
  end

  // HANDSHAKE RULES
  // reg_req and reg_ack are taken at each rising clk_hk edge, as the design sees them, and the
  // new reg_ack is judged at the falling edge after it. The first master moves reg_req at that
  // falling edge, so reg_req is never read there.
  logic        request_at_edge = 1'b0;
  logic        ack_at_edge = 1'b0;
  int          ack_rises = 0;                  // rises of reg_ack since reg_req rose
  logic        hk_reset_in_request = 1'b0;

  always @(posedge clk_hk) begin
    request_at_edge <= reg_req;
    ack_at_edge <= reg_ack;
  end

  always @(negedge clk_hk) begin
    if (hk_seen_reset && rst_hk_n) begin
      if (ack_at_edge === 1'b0 && reg_ack === 1'b1 && request_at_edge !== 1'b1)
        fail("reg_ack rose at an edge that saw reg_req low");
      if (ack_at_edge === 1'b1 && reg_ack === 1'b0 && request_at_edge !== 1'b0)
        fail("reg_ack fell at an edge that saw reg_req high");
      if (ack_at_edge === 1'b1 && reg_ack === 1'b1 && request_at_edge === 1'b0)
        fail("reg_ack stayed high at an edge that saw reg_req low");
    end
  end

  // An hk reset drops reg_ack and restarts a request still held, so it may answer twice.
  always @(posedge reg_req) begin
    ack_rises = 0;
    hk_reset_in_request = !rst_hk_n;
  end

  always @(negedge rst_hk_n)
    hk_reset_in_request = 1'b1;

  always @(posedge reg_ack) begin
    if (hk_seen_reset && rst_hk_n) begin
      ack_rises++;
      if (ack_rises > 1 && !hk_reset_in_request)
        fail($sformatf("reg_ack rose twice in one transfer on address %0h", reg_addr));
    end
  end

  // PORTS IN RESET
  always @(negedge clk_core) begin
    if (core_seen_reset && !rst_core_n) begin
      if (fill_tready || dem_tready || lreq_valid || pix_tvalid)
        fail("a clk_core port offers a transfer during the core reset");
    end
  end

  always @(negedge clk_hk) begin
    if (hk_seen_reset && !rst_hk_n && reg_ack)
      fail("reg_ack high during the housekeeping reset");
  end

  // WATCHDOG
  longint      run_start = 0;             // cycle at which the current run began

  always @(posedge clk_core)
    if (cycle - run_start > watchdog_cycles)
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));

  // OUTPUT CHECKS
  int          grid_cells = 0;
  int          row_length = 16;
  longint      grid_first = 0;
  longint      pixels_taken = 0;
  longint      first_pixel_cycle = 0;
  longint      last_pixel_cycle = 0;
  longint      pixel_interval = 0;
  logic        interval_steady = 1'b1;
  logic        background_only = 1'b0;
  logic [11:0] background_value = 12'h0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pixels_taken = 0;
      grid_first = 0;
      grid_cells = 0;
    end else if (pix_tvalid && pix_tready) begin
      longint index;
      index = pixels_taken - grid_first;
      if (index >= longint'(grid_cells))
        fail($sformatf("pixel %0d beyond the %0d cells of the grid", index, grid_cells));
      if (pix_tlast !== (((index + 1) % longint'(row_length)) == 0))
        fail($sformatf("pix_tlast %b on pixel %0d of a grid with rows of %0d", pix_tlast, index, row_length));
      if (background_only && pix_tdata !== {4'h0, background_value})
        fail($sformatf("pixel %0d is %0h outside the image, BACKGROUND is %0h", index, pix_tdata, background_value));
      if (index == 0) begin
        first_pixel_cycle = cycle;
        interval_steady = 1'b1;
      end else if (index == 1) begin
        pixel_interval = cycle - last_pixel_cycle;
      end else if (cycle - last_pixel_cycle != pixel_interval) begin
        interval_steady = 1'b0;
      end
      last_pixel_cycle = cycle;
      pixels_taken = pixels_taken + 1;
    end
  end

  function automatic longint grid_pixels();
    return pixels_taken - grid_first;
  endfunction

  // REGISTER DRIVER
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] GRID = 8'h02;
  localparam logic [7:0] IMAGE = 8'h03;
  localparam logic [7:0] LAT0 = 8'h04;
  localparam logic [7:0] LON0 = 8'h05;
  localparam logic [7:0] STEP = 8'h06;
  localparam logic [7:0] LAT_OFF = 8'h07;
  localparam logic [7:0] LON_OFF = 8'h08;
  localparam logic [7:0] GEO_SCALE = 8'h09;
  localparam logic [7:0] HEIGHT = 8'h0A;
  localparam logic [7:0] LINE = 8'h0B;
  localparam logic [7:0] SAMP = 8'h0C;
  localparam logic [7:0] STRIP_CTRL = 8'h0D;
  localparam logic [7:0] COEF = 8'h40;

  logic [31:0] shadow [256];       // value that each address must read back
  logic        engine_busy = 1'b0;
  realtime     ack_time = 0.0;
  longint      request_pixels = 0;
  longint      ack_pixels = 0;

  function automatic logic [31:0] read_mask(input logic [7:0] address);
    if (address >= COEF && address < COEF + 8'd80)
      return 32'h00FF_FFFF;
    case (address)
      GRID: return 32'h0000_03FF;
      IMAGE: return 32'h0FFF_FFFF;
      LAT0, LON0, LAT_OFF, LON_OFF: return 32'h00FF_FFFF;
      STEP, GEO_SCALE, HEIGHT, LINE, SAMP: return 32'hFFFF_FFFF;
      STRIP_CTRL: return GuardRevision ? 32'h0000_0003 : 32'h0;
      default: return 32'h0;
    endcase
  endfunction

  task automatic wait_ack(input logic level);
    int waited;
    waited = 0;
    while (reg_ack !== level) begin
      @(negedge clk_hk);
      waited++;
      if (waited > 2000)
        fail($sformatf("reg_ack stuck at %b on address %0h", !level, reg_addr));
    end
  endtask

  // Inputs change at the falling edge of clk_hk, half a period from the edge that samples them.
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(negedge clk_hk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_pixels = pixels_taken;
    @(negedge clk_hk);
    wait_ack(1'b1);
    ack_time = $realtime;
    ack_pixels = pixels_taken;
    read_data = reg_rdata;
    reg_req = 1'b0;
    @(negedge clk_hk);
    wait_ack(1'b0);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
    if ((!engine_busy || address == STRIP_CTRL) && address != CTRL && address != STATUS)
      shadow[address] = data & read_mask(address);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_check(input logic [7:0] address);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== shadow[address])
      fail($sformatf("register %0h reads %0h, expected %0h", address, data, shadow[address]));
  endtask

  task automatic check_all_registers();
    for (int address = 0; address < 256; address++) begin
      if (address != 1 && (address <= 'h0E || address >= 'h3F && address <= 'h90 || address == 'hFF))
        reg_check(8'(address));
    end
  endtask

  task automatic clear_shadow();
    for (int address = 0; address < 256; address++)
      shadow[address] = 32'h0;
  endtask

  // SECOND REGISTER MASTER
  // This master looks at reg_ack just after each rising edge of clk_hk and changes its inputs
  // 1 ns after that edge, so reg_req falls 1 ns after reg_ack rises and the next request rises
  // 1 ns after reg_ack falls, the earliest that the handshake allows.
  realtime     edge_ack_time = 0.0;        // rising edge at which reg_ack rose
  realtime     edge_fall_time = 0.0;       // rising edge at which reg_ack fell

  task automatic next_hk_edge();
    @(posedge clk_hk);
    #1.0;
  endtask

  task automatic edge_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                               input int hold, output logic [31:0] read_data);
    int waited;
    while (reg_ack !== 1'b0)
      next_hk_edge();
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      next_hk_edge();
      waited++;
      if (waited > 2000)
        fail($sformatf("reg_ack stuck at 0 on address %0h", address));
    end
    edge_ack_time = $realtime - 1.0;
    read_data = reg_rdata;

    repeat (hold)
      next_hk_edge();
    reg_req = 1'b0;
    next_hk_edge();
    edge_fall_time = $realtime - 1.0;
  endtask

  task automatic edge_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    edge_transfer(1'b1, address, data, 0, ignored);
    if ((!engine_busy || address == STRIP_CTRL) && address != CTRL && address != STATUS)
      shadow[address] = data & read_mask(address);
  endtask

  task automatic edge_check(input logic [7:0] address);
    logic [31:0] data;
    edge_transfer(1'b0, address, 32'h0, 0, data);
    if (data !== shadow[address])
      fail($sformatf("register %0h reads %0h, expected %0h", address, data, shadow[address]));
  endtask

  // STATUS
  logic        expect_fill_framing = 1'b0;
  logic        expect_dem_framing = 1'b0;

  // A read is made in the clk_core domain between the request and the acknowledge, so CELLS
  // lies between the pixels taken at the request and those taken at the acknowledge plus the
  // four that the output FIFO can hold.
  task automatic read_status(output logic busy);
    logic [31:0] status;
    longint      cells_low;
    longint      cells_high;
    reg_read(STATUS, status);
    busy = status[0];
    cells_low = request_pixels - grid_first;
    cells_high = ack_pixels - grid_first + 4;
    if (cells_high > grid_cells)
      cells_high = grid_cells;
    if (status[15:3] != 0)
      fail($sformatf("STATUS %0h has unlisted bits set", status));
    if (longint'(status[31:16]) < cells_low || longint'(status[31:16]) > cells_high)
      fail($sformatf("STATUS.CELLS %0d outside %0d..%0d", status[31:16], cells_low, cells_high));
    if (cells_low == grid_cells && busy)
      fail("STATUS.BUSY high after every pixel of the grid was taken");
    if (ack_pixels - grid_first + 4 < grid_cells && !busy)
      fail($sformatf("STATUS.BUSY low with %0d of %0d pixels taken", ack_pixels - grid_first, grid_cells));
  endtask

  task automatic check_final_status();
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[0])
      fail("STATUS.BUSY high at the end of the grid");
    if (status[31:16] != 16'(grid_cells))
      fail($sformatf("STATUS.CELLS %0d at the end of a grid of %0d cells", status[31:16], grid_cells));
    if (status[1] != expect_fill_framing)
      fail($sformatf("STATUS.FILL_FRAMING %b, expected %b", status[1], expect_fill_framing));
    if (status[2] != expect_dem_framing)
      fail($sformatf("STATUS.DEM_FRAMING %b, expected %b", status[2], expect_dem_framing));
  endtask

  // SCENE
  // Every run maps the grid through an affine camera. Both denominators are the constant term
  // alone (c[0][1] = c[0][3] = 4096 unless a run says otherwise), so Q = 4096 * 16384 >>> 12 = 16384
  // and the quotient is exactly 64 N with N = S_num >>> 12. With LINE_SCALE = 1024 the line in
  // sixteenths is then 16 LINE_OFF + N, so a coefficient c on a term of value m moves the line
  // by c m / 4096 sixteenths, and likewise for the sample.
  //
  // The normalizers use DLAT = DLON = 1024 and LAT_SCALE = LON_SCALE = 32768, so P = 512 (R - row
  // centre) and L = 512 (C - column centre), and one grid row moves the line by c / 8 sixteenths
  // for a coefficient c on P. Heights enter through H = (h - H_OFF) H_SCALE / 256.
  int          scene_tiles_x;      // GRID fields
  int          scene_tiles_y;
  int          scene_subdiv;
  int          scene_last_line;
  int          scene_background;
  int          scene_lat0;
  int          scene_lon0;
  int          scene_dlat;
  int          scene_dlon;
  int          scene_lat_off;
  int          scene_lon_off;
  int          scene_lat_scale;
  int          scene_lon_scale;
  int          scene_h_off;
  int          scene_h_scale;
  int          scene_line_off;
  int          scene_line_scale;
  int          scene_samp_off;
  int          scene_samp_scale;
  int          scene_coef [80];
  int          scene_terrain;

  task automatic scene_default();
    scene_tiles_x = 0;
    scene_tiles_y = 0;
    scene_subdiv = 0;
    scene_last_line = 1023;
    scene_background = 'h5A5;
    scene_lat0 = 1234567;
    scene_lon0 = -2468019;
    scene_dlat = 1024;
    scene_dlon = 1024;
    scene_lat_scale = 32768;
    scene_lon_scale = 32768;
    scene_h_off = 250;
    scene_h_scale = 2048;
    scene_line_off = 40;
    scene_line_scale = 1024;
    scene_samp_off = 128;
    scene_samp_scale = 1024;
    scene_terrain = 1;
    for (int index = 0; index < 80; index++)
      scene_coef[index] = 0;
    scene_coef[1] = 4096;
    scene_coef[3] = 4096;
    scene_centre(8, 8);
  endtask

  task automatic scene_centre(input int row, input int column);
    scene_lat_off = scene_lat0 + scene_dlat * row;
    scene_lon_off = scene_lon0 + scene_dlon * column;
  endtask

  task automatic coef(input int term, input int polynomial, input int value);
    scene_coef[4 * term + polynomial] = value;
  endtask

  // Small terms of every order on the sample numerator, so that each monomial reaches the
  // output. Their sum stays within about 20 pixels over the grids that use them.
  task automatic sample_shape();
    coef(4, 2, 40);
    coef(5, 2, -30);
    coef(6, 2, 25);
    coef(7, 2, 200);
    coef(8, 2, -60);
    coef(9, 2, 15);
    coef(10, 2, 20);
    coef(11, 2, 35);
    coef(12, 2, -25);
    coef(13, 2, 10);
    coef(14, 2, 30);
    coef(15, 2, -20);
    coef(16, 2, 12);
    coef(17, 2, -14);
    coef(18, 2, 16);
    coef(19, 2, 9);
  endtask

  // Small terms of every order on both denominators, for the one grid that leaves the affine
  // camera. They move Q by a few percent at most over that grid.
  task automatic denominator_shape();
    int values [19] = '{23, -17, 31, 12, -9, 14, -21, 8, 11, -6, 5, -13, 7, 9, -4, 6, -8, 10, -5};
    for (int term = 1; term < 20; term++) begin
      coef(term, 1, values[term - 1]);
      coef(term, 3, -2 * values[(term + 6) % 19]);
    end
  endtask

  function automatic logic [31:0] scene_word(input logic [7:0] address);
    case (address)
      GRID: return {22'h0, 2'(scene_subdiv), 4'(scene_tiles_y), 4'(scene_tiles_x)};
      IMAGE: return {4'h0, 12'(scene_background), 16'(scene_last_line)};
      LAT0: return 32'(scene_lat0);
      LON0: return 32'(scene_lon0);
      STEP: return {16'(scene_dlon), 16'(scene_dlat)};
      LAT_OFF: return 32'(scene_lat_off);
      LON_OFF: return 32'(scene_lon_off);
      GEO_SCALE: return {16'(scene_lon_scale), 16'(scene_lat_scale)};
      HEIGHT: return {16'(scene_h_scale), 16'(scene_h_off)};
      LINE: return {16'(scene_line_scale), 16'(scene_line_off)};
      SAMP: return {16'(scene_samp_scale), 16'(scene_samp_off)};
      default: return 32'h0;
    endcase
  endfunction

  task automatic program_scene();
    logic [31:0] word;
    for (int address = GRID; address <= SAMP; address++) begin
      word = scene_word(8'(address));
      if ((word & read_mask(8'(address))) != shadow[address])
        reg_write(8'(address), word);
    end
    for (int index = 0; index < 80; index++) begin
      word = 32'(scene_coef[index]);
      if ((word & 32'h00FF_FFFF) != shadow[COEF + index])
        reg_write(COEF + 8'(index), word);
    end
  endtask

  // REQUESTS ACROSS A RESTART OR A START
  // With the compressor always ready, the last pixel before a hold is shown in the first cycle
  // of the hold, which is the cycle of a compare that restarts. A request waiting then, taken
  // later with its successor and followed by a line out of sequence before the next pixel, was
  // the head of a full request buffer at the restart, because every request loaded after a
  // restart belongs to the new placement. That line is below the one that waited only for a
  // window above the oldest line held. A START made while a request waits over the whole
  // register transfer is followed in the same way.
  int          requests_taken = 0;
  logic        port_waiting = 1'b0;        // a request waited in the last cycle
  logic [15:0] port_line = 16'h0;
  logic [15:0] previous_line = 16'h0;
  logic        waiting_armed = 1'b0;
  logic        waiting_start = 1'b0;
  logic [15:0] waiting_line = 16'h0;
  int          waiting_taken = 0;          // requests taken since the port was armed
  logic        placement_seen = 1'b0;
  int          placement_index = 0;        // port count of the first request of the new placement
  int          placement_lines = 0;        // lines of it that the held window needs
  int          restarts_two_waiting = 0;
  int          starts_two_waiting = 0;

  // lines covered by a window whose lowest line is low, after clamping
  function automatic int window_lines(input int low, input int last);
    if (low == 0)
      return ((last < 2) ? last : 2) + 1;
    return ((low + 3 < last) ? low + 3 : last) - low + 1;
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      requests_taken = 0;
      port_waiting = 1'b0;
      waiting_armed = 1'b0;
      waiting_start = 1'b0;
      placement_seen = 1'b0;
    end else begin
      if (lreq_valid && lreq_ready) begin
        if (waiting_armed) begin
          if (waiting_taken > 0 && !placement_seen && lreq_data != previous_line + 16'd1) begin
            placement_seen = 1'b1;
            placement_index = requests_taken;
            placement_lines = window_lines(int'(lreq_data), scene_last_line);
            if (waiting_taken == 2 && waiting_start)
              starts_two_waiting++;
            else if (waiting_taken == 2 && lreq_data < waiting_line)
              restarts_two_waiting++;
          end
          waiting_taken++;
        end
        previous_line = lreq_data;
        requests_taken++;
      end

      // The hold cannot end before the new window is stored, and its lines follow those of
      // the requests that waited.
      if (pix_tvalid && pix_tready) begin
        if (waiting_armed && placement_seen && lines_sent < placement_index + placement_lines)
          fail($sformatf("pixel after a restart with %0d lines delivered, before the %0d window lines from request %0d, which follow the requests that waited",
                         lines_sent, placement_lines, placement_index));
        waiting_start = waiting_start && waiting_armed && waiting_taken == 0 && lreq_data == waiting_line;
        waiting_armed = (sink_mode == 0) && lreq_valid && !lreq_ready;
        waiting_line = lreq_data;
        waiting_taken = 0;
        placement_seen = 1'b0;
      end
      port_waiting = lreq_valid && !lreq_ready;
      port_line = lreq_data;
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_n && waiting_armed && waiting_taken == 0 && (!lreq_valid || lreq_data !== waiting_line))
      fail($sformatf("line %0d waited on the request port when a hold or a START began and was withdrawn before it was taken",
                     waiting_line));
  end

  // GRID RUN
  task automatic start_grid();
    int          subdivision;
    int          d;
    logic        busy;
    logic        start_waiting;
    logic [15:0] start_line;
    int          start_mark;
    subdivision = (scene_subdiv == 3) ? 2 : scene_subdiv;
    d = 1 << subdivision;
    dem_tiles_x = scene_tiles_x + 1;
    dem_tiles_y = scene_tiles_y + 1;
    dem_terrain = scene_terrain;
    if (scene_last_line > memory_last_line)
      memory_last_line = scene_last_line;
    @(posedge clk_core);
    grid_cells = 256 * d * d * dem_tiles_x * dem_tiles_y;
    row_length = 16 * d;
    grid_first = pixels_taken;
    dem_epoch++;
    start_waiting = port_waiting;
    start_line = port_line;
    start_mark = requests_taken;
    reg_write(CTRL, 32'h1);
    if (sink_mode == 0 && start_waiting && requests_taken == start_mark) begin
      waiting_armed = 1'b1;
      waiting_start = 1'b1;
      waiting_line = start_line;
      waiting_taken = 0;
      placement_seen = 1'b0;
    end
    engine_busy = 1'b1;
    expect_fill_framing = 1'b0;
    expect_dem_framing = 1'b0;
    read_status(busy);
    if (!busy)
      fail("STATUS.BUSY low after START");
  endtask

  task automatic wait_pixels(input longint count);
    longint waited;
    waited = 0;
    while (grid_pixels() < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400000)
        fail($sformatf("only %0d of %0d pixels arrived", grid_pixels(), count));
    end
  endtask

  task automatic finish_grid();
    logic busy;
    busy = 1'b1;
    while (busy)
      read_status(busy);
    engine_busy = 1'b0;
    wait_pixels(grid_cells);
    repeat (8) @(posedge clk_core);
    check_final_status();
  endtask

  task automatic run_grid();
    program_scene();
    start_grid();
    finish_grid();
  endtask

  // Every line taken must arrive whole and be taken by the engine.
  task automatic check_fill_drained();
    int waited;
    waited = 0;
    while (!memory_idle || fill_tvalid) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000)
        fail($sformatf("fill not drained: %0d lines taken, %0d sent", lines_taken, lines_sent));
    end
    if (lines_sent != lines_taken || beats_sent != 64 * longint'(lines_sent))
      fail($sformatf("fill beats lost: %0d lines taken, %0d sent, %0d beats", lines_taken, lines_sent, beats_sent));
  endtask

  task automatic pass();
    memory_beat_rate = 16;
    memory_ready_rate = 16;
    check_fill_drained();
    if (pix_tvalid)
      fail("a pixel is left in the output FIFO");
    repeat (2) @(posedge clk_core);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // RESETS
  // A reset edge is moved off every clock edge by at least 0.3 ns, so that the design and the
  // reference model never see an edge of a clock and a reset in the same time step.
  function automatic logic near_edge(input realtime when);
    realtime core_half;
    realtime core_phase;
    realtime hk_phase;
    core_half = period_ns / 2.0;
    core_phase = when - core_edge_time;
    while (core_phase >= core_half)
      core_phase -= core_half;
    hk_phase = when - hk_edge_time;
    while (hk_phase >= 10.0)
      hk_phase -= 10.0;
    return core_phase < 0.3 || core_half - core_phase < 0.3 || hk_phase < 0.3 || 10.0 - hk_phase < 0.3;
  endfunction

  task automatic clear_of_edges(input realtime length);
    while (near_edge($realtime) || near_edge($realtime + length) || near_edge($realtime + 80.0))
      #0.37;
  endtask

  realtime     core_release_time = 0.0;
  realtime     hk_release_time = 0.0;

  task automatic core_reset(input int cycles);
    clear_of_edges(cycles * period_ns);
    rst_core_n = 1'b0;
    #(cycles * period_ns);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    clear_shadow();
    engine_busy = 1'b0;
  endtask

  task automatic hk_reset(input int cycles);
    clear_of_edges(cycles * 20.0);
    rst_hk_n = 1'b0;
    #(cycles * 20.0);
    rst_hk_n = 1'b1;
    hk_release_time = $realtime;
  endtask

  task automatic both_resets();
    clear_of_edges(12 * period_ns);
    fork
      core_reset(12);
      begin
        rst_hk_n = 1'b0;
        #80.0;
        rst_hk_n = 1'b1;
        hk_release_time = $realtime;
      end
    join
  endtask

  task automatic power_on();
    clear_shadow();
    #1.0;
    rst_core_n = 1'b0;
    rst_hk_n = 1'b0;
    #(16 * period_ns);
    rst_hk_n = 1'b1;
    #(4 * period_ns);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_hk);
  endtask

  // WORKLOAD
  // One tile of D = 2 with the line moving 6/16 per row and 1/8 sixteenth per column, so the
  // window only moves down and the ring, filled at a beat per cycle, stays ahead of it. Then
  // four tiles stacked north to south with D = 1, so the line keeps moving down across tile changes.
  task automatic run_workload();
    real cycles_per_cell;
    watchdog_cycles = 120000;
    memory_latency = 8;
    memory_ready_rate = 16;
    memory_beat_rate = 16;
    dem_beat_rate = 16;
    sink_mode = 0;

    scene_default();
    scene_subdiv = 1;
    scene_line_scale = 1000;
    scene_samp_scale = 1000;
    scene_centre(16, 16);
    coef(2, 0, 48);
    coef(1, 0, 1);
    coef(1, 2, 832);
    coef(3, 2, 100);
    sample_shape();
    run_grid();
    cycles_per_cell = real'(last_pixel_cycle - first_pixel_cycle) / real'(grid_cells - 1);
    $display("FIGURE cycles_per_cell %0.2f", cycles_per_cell);
    if (!interval_steady)
      fail("cycles between pixels vary although every window is resident");

    scene_default();
    scene_tiles_y = 3;
    scene_centre(32, 8);
    coef(2, 0, 96);
    coef(1, 0, 2);
    coef(1, 2, 1600);
    coef(3, 2, 100);
    sample_shape();
    run_grid();
    cycles_per_cell = real'(last_pixel_cycle - first_pixel_cycle) / real'(grid_cells - 1);
    $display("FIGURE cycles_per_cell_tiles %0.2f", cycles_per_cell);
    if (!interval_steady)
      fail("cycles between pixels vary across tile changes");
  endtask

  // MISSES
  // One line per grid row while the memory controller delivers a line in about 1,024 cycles,
  // so the bottom line of the window misses at the start of every row and arrives during the
  // hold. The sixteen rows need lines 51 to 69, so the misses fall on every bank. DLAT is
  // negative here, as for a north-up grid, and the scales are not powers of two.
  task automatic run_misses();
    watchdog_cycles = 60000;
    memory_latency = 60;
    memory_ready_rate = 6;
    memory_beat_rate = 1;
    sink_mode = 0;

    scene_default();
    scene_dlat = -1024;
    scene_centre(8, 8);
    scene_line_off = 60;
    scene_line_scale = 1100;
    scene_samp_scale = 900;
    coef(2, 0, -128);
    coef(1, 2, 2400);
    coef(3, 2, 60);
    run_grid();
  endtask

  // REFETCH
  // A mesa 60 m high (posts x 6 to 10, y 4 to 12 of terrain 7) lifts the line by four lines, so
  // rows that cross it move the window up past the oldest line held and the ring restarts.
  // c = -546 on H gives -546 * 480 / 4096 = -64 sixteenths for H = 8 * 60.
  //
  // Rows 3 to 12 restart at columns 5 and 6 and step back down off the mesa a few cells later,
  // which frees ring slots. In rows 4, 6, 8 and 10 the memory controller stops taking requests
  // from the sixth pixel of the row, so the step down fills both request entries, and resumes
  // once the restart in the next row has held the pixels for 300 cycles. From the sixth pixel of
  // row 12 it takes none until a second grid, with windows on lines 26 to 34, has started and
  // made its first compare.
  task automatic stop_requests(input longint from, input int quiet);
    int     rate;
    int     idle;
    longint seen;
    wait_pixels(from);
    rate = memory_ready_rate;
    memory_ready_rate = 0;
    idle = 0;
    seen = pixels_taken;
    while (idle < quiet) begin
      @(posedge clk_core);
      idle = (pixels_taken == seen) ? idle + 1 : 0;
      seen = pixels_taken;
    end
    memory_ready_rate = rate;
  endtask

  task automatic run_refetch();
    watchdog_cycles = 90000;
    memory_latency = 40;
    memory_ready_rate = 12;
    memory_beat_rate = 14;
    sink_mode = 0;

    scene_default();
    scene_terrain = 7;
    scene_h_off = 100;
    scene_line_off = 60;
    coef(2, 0, 40);
    coef(3, 0, -546);
    coef(1, 2, 2400);
    coef(3, 2, 60);
    program_scene();
    start_grid();
    fork
      finish_grid();
      begin
        for (int row = 4; row <= 10; row += 2)
          stop_requests(16 * row + 6, 300);
        wait_pixels(16 * 12 + 6);
        memory_ready_rate = 0;
      end
    join

    scene_default();
    scene_line_off = 30;
    coef(2, 0, 40);
    coef(1, 2, 2400);
    coef(3, 2, 60);
    program_scene();
    start_grid();
    repeat (600) @(posedge clk_core);
    memory_ready_rate = 12;
    finish_grid();

    $display("refetch: %0d restarts and %0d starts with both request entries waiting",
             restarts_two_waiting, starts_two_waiting);
    if (restarts_two_waiting == 0)
      fail("no restart above the oldest line held found both request entries waiting");
    if (starts_two_waiting == 0)
      fail("no START found both request entries waiting");
  endtask

  // JUMPS
  // Terrain 6 has plateaus at heights 0, 8192 and 14336 in quad rows, and c = 640 on H moves
  // the line by 40 lines for every 4096 m. Rows 0 to 3 sit on lines 39 to 42 long enough to
  // fill the ring; row 4 jumps 40 lines and row 5 another 40, both past every line requested.
  // Rows 10 and 11 move 30 lines each, which ends in a hold on a window that overlaps the ring.
  // The sample runs from -30 to 279, so outside cells lie between the last cell of one row and
  // the first of the next.
  task automatic run_jumps();
    watchdog_cycles = 60000;
    memory_latency = 10;
    memory_ready_rate = 16;
    memory_beat_rate = 16;
    sink_mode = 0;

    scene_default();
    scene_terrain = 6;
    scene_h_off = 0;
    scene_h_scale = 256;
    scene_samp_off = 135;
    coef(2, 0, 8);
    coef(3, 0, 640);
    coef(1, 2, 2640);
    run_grid();
  endtask

  // EDGES
  // A six-line image. The line moves 10/16 per row from -2 to 7 and the sample 6.4/16 per
  // column, from -3 to 3 in the first grid and from 251 to 257 in the second, with terrain 4
  // adding noise of about a sixteenth. Together they give every line 0 to 5 against samples
  // 0, 1, 254 and 255, and cells outside on all four sides. The third grid has a line
  // denominator of 96 (Q = 384) and N = 256 (R - 8) on the line, so |N| >= 4 |Q| in the
  // first three and the last two rows, and a negative sample denominator.
  task automatic run_edges();
    watchdog_cycles = 100000;
    memory_latency = 12;
    memory_ready_rate = 16;
    memory_beat_rate = 12;
    sink_mode = 0;

    for (int side = 0; side < 2; side++) begin
      scene_default();
      scene_terrain = 4;
      scene_h_off = 700;
      scene_h_scale = 256;
      scene_line_off = 3;
      scene_samp_off = (side == 0) ? 1 : 255;
      scene_last_line = 5;
      coef(2, 0, 80);
      coef(1, 0, 9);
      coef(3, 0, 2);
      coef(1, 2, 51);
      coef(2, 2, 12);
      coef(3, 2, 3);
      run_grid();
    end

    scene_default();
    scene_terrain = 4;
    scene_h_off = 700;
    scene_h_scale = 256;
    scene_line_off = 100;
    scene_line_scale = 16;
    scene_last_line = 300;
    coef(0, 1, 96);
    coef(0, 3, -4096);
    coef(2, 0, 2048);
    coef(1, 0, 9);
    coef(1, 2, -1600);
    coef(2, 2, -12);
    run_grid();
  endtask

  // BACKPRESSURE
  // The sample is 2 + 4 (C + R) with phase C (s16 = 32 + 65 C + 64 R), so every window spans
  // words w and w + 1. The compressor stops after each pixel at an offset of 0 to 40 cycles, for
  // 3, 45, 130 or 170 cycles. The second grid adds a line per row and a slow fill, so that
  // holds and a full output FIFO meet.
  task automatic run_backpressure();
    watchdog_cycles = 120000;
    memory_latency = 10;
    memory_ready_rate = 16;
    memory_beat_rate = 16;
    sink_mode = 2;

    scene_default();
    scene_centre(8, 0);
    scene_samp_off = 34;
    coef(2, 0, 40);
    coef(1, 0, 2);
    coef(1, 2, 520);
    coef(2, 2, 512);
    run_grid();

    memory_latency = 80;
    memory_beat_rate = 2;
    scene_line_off = 60;
    coef(2, 0, 128);
    run_grid();
  endtask

  // TILES
  // The first grid is 2 by 2 tiles of D = 1 from a slow DEM cache that pauses before every tile,
  // including the first after reset, so the walk waits for quads in bubbles. The second has
  // GRID.SUBDIV = 3, taken as D = 4, and two tiles from a fast DEM cache, which must wait for
  // the walk to free each quad row. P reaches -32768 there, so the cubic terms saturate. The
  // third crosses a tile boundary to the east with D = 2.
  task automatic run_tiles();
    watchdog_cycles = 600000;
    memory_latency = 8;
    memory_ready_rate = 16;
    memory_beat_rate = 16;
    sink_mode = 0;

    dem_beat_rate = 1;
    dem_tile_pause = 6000;
    scene_default();
    scene_tiles_x = 1;
    scene_tiles_y = 1;
    scene_terrain = 2;
    scene_h_off = 150;
    scene_samp_scale = 1000;
    scene_centre(16, 16);
    coef(2, 0, 16);
    coef(1, 2, 900);
    coef(3, 2, 100);
    run_grid();

    dem_beat_rate = 16;
    dem_tile_pause = 0;
    scene_default();
    scene_subdiv = 3;
    scene_tiles_y = 1;
    scene_line_scale = 900;
    scene_centre(64, 32);
    coef(2, 0, 24);
    coef(1, 2, 400);
    coef(3, 2, 100);
    sample_shape();
    run_grid();

    // Terrain 5 swings between about -30000 and +30000; with H_SCALE = 8 that stays inside
    // H. Denominators of 5000 and 3000 with terms of every order make the quotients inexact.
    dem_beat_rate = 6;
    scene_default();
    scene_subdiv = 1;
    scene_tiles_x = 1;
    scene_terrain = 5;
    scene_h_off = 0;
    scene_h_scale = 8;
    scene_centre(16, 32);
    coef(0, 1, 5000);
    coef(0, 3, 3000);
    coef(2, 0, 20);
    coef(1, 2, 400);
    coef(3, 2, 100);
    denominator_shape();
    run_grid();
  endtask

  // WIDE
  // Three tiles across and two down with D = 1, so the tile column steps from 1 to 2 and wraps
  // from 2 to 0. The line runs from about 234 to 266, with bit 7 or bit 8 set, and moves back up
  // at each step to the next tile column, where the ring restarts. The memory controller takes
  // requests in 5 of 16 cycles, so requests wait behind the head of the request port.
  //
  // The compressor is stopped until the output FIFO is full and then takes one pixel every 40
  // cycles, in step with the interval. The push that ends a slot then meets the pop of the
  // oldest pixel in the same cycle, with a second pixel waiting behind the head.
  task automatic run_wide();
    watchdog_cycles = 100000;
    memory_latency = 20;
    memory_ready_rate = 5;
    memory_beat_rate = 16;
    dem_beat_rate = 16;
    sink_mode = 3;
    sink_ready_period = 40;

    scene_default();
    scene_tiles_x = 2;
    scene_tiles_y = 1;
    scene_centre(16, 24);
    scene_line_off = 250;
    coef(2, 0, 128);
    coef(1, 0, 3);
    coef(1, 2, 512);
    coef(3, 2, 60);
    program_scene();
    start_grid();
    for (int waited = 0; !pix_tvalid; waited++) begin
      @(posedge clk_core);
      if (waited > 2000)
        fail("no pixel offered to the stopped compressor");
    end
    repeat (200) @(posedge clk_core);
    sink_mode = 4;
    finish_grid();
  endtask

  // IMAGES
  // A long fill latency leaves lines of the first image in flight when its grid ends. The
  // second image uses the same lines with another pixel function, so any stale line shows.
  // Lines 4142 to 4159 set the upper bits of the line numbers.
  task automatic run_images();
    watchdog_cycles = 80000;
    memory_latency = 2000;
    memory_ready_rate = 16;
    memory_beat_rate = 16;
    sink_mode = 0;

    scene_default();
    scene_line_off = 4150;
    scene_last_line = 8191;
    coef(2, 0, 128);
    coef(1, 2, 2400);
    coef(3, 2, 60);
    memory_image = 1;
    run_grid();
    if (lines_taken == lines_sent)
      fail("no line in flight at the end of the first image");

    memory_image = 2;
    run_grid();
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    logic        busy;
    watchdog_cycles = 100000;
    memory_latency = 8;
    memory_ready_rate = 16;
    memory_beat_rate = 16;
    sink_mode = 1;
    sink_ready_rate = 4;

    // idle access
    check_all_registers();
    reg_write(STRIP_CTRL, 32'h3);
    reg_write(8'h0E, 32'hFFFF_FFFF);
    reg_write(8'h3F, 32'hFFFF_FFFF);
    reg_write(8'h90, 32'hFFFF_FFFF);
    reg_write(8'hFF, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'hFFFF_FFFF);
    scene_default();
    coef(2, 0, 128);
    coef(1, 2, 2400);
    coef(3, 2, 60);
    coef(19, 3, -1);
    program_scene();
    check_all_registers();

    // a grid with framing faults on the fill and DEM streams
    memory_bad_line = 2;
    dem_bad_tile = 0;
    start_grid();
    expect_fill_framing = 1'b1;
    expect_dem_framing = 1'b1;

    // writes while busy are ignored
    for (int address = GRID; address <= STRIP_CTRL; address++)
      reg_write(8'(address), 32'hFFFF_FFFF);
    for (int index = 0; index < 80; index += 7)
      reg_write(COEF + 8'(index), 32'h0055_AA55);
    check_all_registers();

    // START while busy is ignored
    wait_pixels(40);
    reg_write(CTRL, 32'h1);
    read_status(busy);
    if (!busy || grid_pixels() < 40)
      fail("START while busy restarted the grid");
    repeat (20) begin
      read_status(busy);
      reg_write(CTRL, 32'h1);
    end
    finish_grid();
    reg_check(GRID);

    // framing bits clear at the next start; every cell of this grid is outside
    memory_bad_line = -1;
    dem_bad_tile = -1;
    scene_background = 'hC3A;
    coef(0, 3, 0);
    program_scene();
    background_only = 1'b1;
    background_value = 12'hC3A;
    start_grid();
    finish_grid();
    background_only = 1'b0;
    check_all_registers();
  endtask

  // RESETS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic randomize_registers();
    for (int address = GRID; address <= STRIP_CTRL; address++)
      reg_write(8'(address), next_random());
    for (int index = 0; index < 80; index++)
      reg_write(COEF + 8'(index), next_random());
  endtask

  task automatic check_registers_zero();
    for (int address = 0; address < 256; address++)
      if (shadow[address] != 0)
        fail("shadow not cleared");
    check_all_registers();
  endtask

  // One register transfer with a reset of the given kind (0 core, 1 housekeeping, 2 both) at
  // offset clk_core cycles after the request rises. The driver holds reg_req until it sees
  // reg_ack, as software would. A write lands unless the last access was made before a core
  // reset, and a read returns the reset value when it was made after a core reset.
  task automatic reset_in_transfer(input int kind, input int offset, input logic write);
    logic [31:0] pattern;
    logic [31:0] data;
    logic        after_release;
    pattern = next_random() & 32'h00FF_FFFF;
    if (!write)
      reg_write(LAT_OFF, pattern);
    fork
      transfer(write, LAT_OFF, pattern, data);
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge clk_core);
        #(period_ns / 4.0);
        case (kind)
          0: core_reset(12);
          1: hk_reset(4);
          default: both_resets();
        endcase
      end
    join
    repeat (30) @(negedge clk_hk);
    after_release = (kind == 1) || (ack_time > core_release_time);
    if (kind == 1) begin
      if (write)
        shadow[LAT_OFF] = pattern;
      else if (data !== pattern)
        fail($sformatf("read across a housekeeping reset at offset %0d gave %0h, expected %0h", offset, data, pattern));
    end else if (write) begin
      shadow[LAT_OFF] = after_release ? pattern : 32'h0;
    end else if (data !== (after_release ? 32'h0 : pattern)) begin
      fail($sformatf("read across a core reset at offset %0d gave %0h", offset, data));
    end
    reg_check(LAT_OFF);
  endtask

  // A transfer held past its acknowledge, with the bus moved to a write of LON_OFF, then a core
  // reset. The clk_hk side captures the bus only when a request starts and the core is not asked
  // again once reg_ack has risen, so neither the first access nor the moved bus may land after the
  // release. reg_req is held for 20 clk_hk cycles after the release, long enough for a repeated
  // access to be answered.
  task automatic reset_after_ack(input logic write);
    logic [31:0] pattern;
    logic [31:0] data;
    pattern = (next_random() & 32'h00FF_FFFF) | 32'h1;
    if (!write)
      reg_write(LAT_OFF, pattern);
    @(negedge clk_hk);
    reg_we = write;
    reg_addr = LAT_OFF;
    reg_wdata = pattern;
    reg_req = 1'b1;
    @(negedge clk_hk);
    wait_ack(1'b1);
    data = reg_rdata;
    reg_we = 1'b1;
    reg_addr = LON_OFF;
    reg_wdata = ~pattern;
    core_reset(12);
    repeat (20) @(negedge clk_hk);
    reg_req = 1'b0;
    @(negedge clk_hk);
    wait_ack(1'b0);
    if (!write && data !== pattern)
      fail($sformatf("read held across a core reset gave %0h, expected %0h", data, pattern));
    check_all_registers();
  endtask

  // A write of LAT0 raised during a long core reset, with the bus moved to a write of LON_OFF one
  // cycle later. The interface asks for a stable bus until reg_ack, so this goes beyond it on
  // purpose. The bus is taken only at the edge that captures the request, and the core, held in
  // reset, makes the access some seven edges later. The request waits four cycles into the reset,
  // so that the acknowledge of the last transfer has left the synchronizer and the first rising
  // edge captures it.
  task automatic moved_bus_in_reset();
    fork
      core_reset(30);
      begin
        wait (!rst_core_n);
        repeat (4) @(negedge clk_hk);
        reg_we = 1'b1;
        reg_addr = LAT0;
        reg_wdata = 32'h00A5_5A3C;
        reg_req = 1'b1;
        @(negedge clk_hk);
        reg_addr = LON_OFF;
        reg_wdata = 32'h005A_A5C3;
        wait_ack(1'b1);
        reg_req = 1'b0;
        @(negedge clk_hk);
        wait_ack(1'b0);
      end
    join
    shadow[LAT0] = 32'h00A5_5A3C;
    reg_check(LAT0);
    reg_check(LON_OFF);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic        busy;
    watchdog_cycles = 200000;
    memory_latency = 30;
    memory_ready_rate = 16;
    memory_beat_rate = 4;
    sink_mode = 0;

    // random start state, then each reset alone and both together at minimum length
    randomize_registers();
    check_all_registers();
    hk_reset(4);
    check_all_registers();
    core_reset(12);
    check_registers_zero();
    randomize_registers();
    both_resets();
    check_registers_zero();

    // a request already high when the housekeeping reset ends
    randomize_registers();
    fork
      hk_reset(4);
      begin
        #10.0;
        reg_read(HEIGHT, data);
      end
    join
    if (data !== shadow[HEIGHT])
      fail("read across a housekeeping reset returned the wrong value");
    if (ack_time < hk_release_time)
      fail("reg_ack during the housekeeping reset");

    // a request made during a core reset is acknowledged after it, on the reset register file
    fork
      core_reset(30);
      begin
        #(3 * period_ns);
        reg_read(HEIGHT, data);
      end
    join
    if (ack_time < core_release_time)
      fail("register access acknowledged during the core reset");
    if (data !== 32'h0)
      fail($sformatf("read after a core reset gave %0h", data));
    moved_bus_in_reset();

    // a reset in each cycle of a transfer
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 36; offset++)
        reset_in_transfer(kind, offset, offset % 2 == 0);

    // a core reset after the acknowledge, with reg_req still high and the bus changed
    reset_after_ack(1'b1);
    reset_after_ack(1'b0);

    // core reset in mid-row, with the fill in mid-line and the DEM cache in mid-tile
    dem_beat_rate = 4;
    scene_default();
    scene_subdiv = 1;
    scene_tiles_x = 1;
    scene_centre(16, 32);
    coef(2, 0, 64);
    coef(1, 2, 420);
    coef(3, 2, 60);
    program_scene();
    start_grid();
    wait_pixels(32 * 2 + 13);
    if (memory_idle || dem_done)
      fail("streams idle at the core reset");
    fork
      core_reset(12);
      begin
        #(2 * period_ns);
        reg_write(IMAGE, 32'h0123_0456);
      end
    join
    if (ack_time < core_release_time)
      fail("register write acknowledged during the core reset");
    shadow[IMAGE] = 32'h0123_0456;
    reg_check(IMAGE);
    check_fill_drained();

    // rows of 16 after rows of 32, with a housekeeping reset in mid-grid
    scene_default();
    scene_line_off = 60;
    coef(2, 0, 128);
    coef(1, 2, 2400);
    coef(3, 2, 60);
    program_scene();
    start_grid();
    wait_pixels(100);
    fork
      read_status(busy);
      begin
        @(posedge reg_req);
        #(7 * period_ns);
        hk_reset(4);
      end
    join
    finish_grid();

    // START held across a core reset lands on the reset register file: one tile of D = 1,
    // every coefficient zero, so every cell is outside and BACKGROUND is zero. The DEM cache
    // offers its first quad in the first cycle after the reset.
    fork
      core_reset(12);
      begin
        #(2 * period_ns);
        @(posedge rst_core_n);
        dem_epoch++;
      end
      begin
        #(1 * period_ns);
        dem_tiles_x = 1;
        dem_tiles_y = 1;
        reg_write(CTRL, 32'h1);
      end
    join
    @(posedge clk_core);
    grid_cells = 256;
    row_length = 16;
    grid_first = pixels_taken;
    background_only = 1'b1;
    background_value = 12'h0;
    engine_busy = 1'b1;
    finish_grid();
    background_only = 1'b0;
  endtask

  // HANDSHAKE
  // A minimum core reset is swept over a write and a read of LAT0 by the second master, one clk_hk
  // cycle at a time from the cycle in which reg_req rises, and at three phases of the cycle. The
  // master lowers reg_req as soon as it sees reg_ack (hold 0) or 40 cycles later. A read of STEP
  // just before each access leaves a known value in the core's read data, which a stale
  // acknowledge would carry into the read of LON0 that follows the reset.
  int          core_resets_seen = 0;
  int          answered_before [2][2] = '{default: '{default: 0}};   // reg_ack before the reset, by mode and access
  int          answered_within [2][2] = '{default: '{default: 0}};   // reg_ack during the reset
  int          answered_after [2][2] = '{default: '{default: 0}};    // reg_ack after the release
  int          reset_while_held [2][2] = '{default: '{default: 0}};  // reset with reg_ack and reg_req high
  int          reset_after_end [2][2] = '{default: '{default: 0}};   // reset after reg_ack fell

  always @(negedge rst_core_n)
    core_resets_seen++;

  task automatic handshake_case(input int mode, input int access, input int offset, input realtime phase);
    logic        write;
    int          hold;
    int          resets;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] next_data;
    realtime     answered;
    realtime     ended;
    realtime     reset_begin;
    write = (access == 0);
    hold = (mode == 0) ? 0 : 40;
    value = write ? (next_random() & 32'h00FF_FFFF) | 32'h1 : 32'h0;
    old_value = (next_random() & 32'h00FF_FFFF) | 32'h1;

    // known read data
    edge_write(STEP, next_random() | 32'h1);
    if (!write)
      edge_write(LAT0, old_value);
    edge_check(STEP);

    // access, reset and the next transfer
    resets = core_resets_seen;
    fork
      begin
        edge_transfer(write, LAT0, value, hold, data);
        answered = edge_ack_time;
        ended = edge_fall_time;
        while (core_resets_seen == resets)
          next_hk_edge();
        edge_transfer(1'b0, LON0, 32'h0, 0, next_data);
      end
      begin
        wait (reg_req);
        #(20.0 * offset + phase - 1.0);
        core_reset(12);
      end
    join
    reset_begin = core_release_time - 12 * period_ns;
    if (next_data !== shadow[LON0])
      fail($sformatf("LON0 reads %0h after a core reset at cycle %0d of an access to LAT0", next_data, offset));

    // outcome of the access
    if (answered < core_release_time) begin
      if (!write && data !== old_value)
        fail($sformatf("read of LAT0 answered before the release gave %0h, expected %0h", data, old_value));
    end else if (write) begin
      shadow[LAT0] = value;
    end else if (data !== 32'h0) begin
      fail($sformatf("read of LAT0 answered after the release gave %0h", data));
    end
    edge_write(LAT_OFF, next_random());
    edge_check(LAT_OFF);
    edge_check(LAT0);

    if (answered < reset_begin)
      answered_before[mode][access]++;
    else if (answered < core_release_time)
      answered_within[mode][access]++;
    else
      answered_after[mode][access]++;
    if (answered < reset_begin && ended > core_release_time)
      reset_while_held[mode][access]++;
    if (ended < reset_begin)
      reset_after_end[mode][access]++;
  endtask

  task automatic run_handshake();
    int    spans [2] = '{12, 52};
    string names [2] = '{"write", "read"};
    watchdog_cycles = 120000;
    sink_mode = 0;

    for (int mode = 0; mode < 2; mode++)
      for (int access = 0; access < 2; access++)
        for (int phase = 0; phase < 3; phase++)
          for (int offset = 0; offset < spans[mode]; offset++)
            handshake_case(mode, access, offset, period_ns / 3.0 + phase * 20.0 / 3.0);

    // every outcome reached in each mode
    for (int mode = 0; mode < 2; mode++)
      for (int access = 0; access < 2; access++) begin
        $display("handshake: %s held %0d cycles: reg_ack before the reset %0d, during it %0d, after it %0d; reset with reg_ack held %0d, after the transfer %0d",
                 names[access], (mode == 0) ? 0 : 40, answered_before[mode][access], answered_within[mode][access],
                 answered_after[mode][access], reset_while_held[mode][access], reset_after_end[mode][access]);
        if (answered_within[mode][access] == 0 || answered_after[mode][access] == 0 || reset_after_end[mode][access] == 0)
          fail($sformatf("the sweep of the %s held %0d cycles misses an outcome", names[access], (mode == 0) ? 0 : 40));
        if (mode == 1 && reset_while_held[mode][access] == 0)
          fail($sformatf("no core reset fell while the %s held reg_ack", names[access]));
      end
    check_all_registers();
  endtask

  // EVICTION GUARD
  // Terrain 8 is a mesa 64 m high over posts x 6 to 10 and y 8 to 12. With H_OFF = 100 and
  // H_SCALE = 256, H is 0 off the mesa and 64 on it, so c = -1024 k on H lifts the line by exactly
  // k lines there (c H / 4096 = -16 k sixteenths), and by about half that on the mesa's edge cells.
  // The line moves down half a line per row. Row 8 is on line 101 (lo = 100) west of the mesa, so the
  // first full mesa row lifts lo from 100 to 100 - k while base stands at 100 - GUARD.
  //
  // A line taken again since the START of its grid is a refetch. Every line is requested once while
  // the lift stays within the guard, and a larger lift restarts the ring on lines requested before.
  logic        line_requested [int];
  int          grid_requests = 0;
  int          grid_refetches = 0;

  always @(posedge clk_core)
    if (rst_core_n && lreq_valid && lreq_ready) begin
      if (line_requested.exists(int'(lreq_data)))
        grid_refetches++;
      line_requested[int'(lreq_data)] = 1'b1;
      grid_requests++;
    end

  function automatic int guard_in_effect(input int guard);
    return GuardRevision ? guard : 0;
  endfunction

  task automatic guard_scene(input int lift);
    scene_default();
    scene_terrain = 8;
    scene_h_off = 100;
    scene_h_scale = 256;
    scene_line_off = 101;
    coef(2, 0, 64);
    coef(3, 0, -1024 * lift);
    coef(1, 2, 1600);
  endtask

  task automatic guard_start();
    line_requested.delete();
    grid_requests = 0;
    grid_refetches = 0;
    start_grid();
  endtask

  task automatic check_refetches(input int lift, input int guard);
    $display("guard: lift of %0d lines with GUARD = %0d: %0d lines requested, %0d refetched",
             lift, guard, grid_requests, grid_refetches);
    if (lift <= guard_in_effect(guard) && grid_refetches != 0)
      fail($sformatf("%0d lines refetched on a lift of %0d lines within a guard of %0d", grid_refetches, lift, guard));
    if (lift > guard_in_effect(guard) && grid_refetches == 0)
      fail($sformatf("no line refetched on a lift of %0d lines above a guard of %0d", lift, guard_in_effect(guard)));
  endtask

  task automatic guard_excursion(input int lift, input int guard, output int refetches);
    guard_scene(lift);
    program_scene();
    reg_write(STRIP_CTRL, 32'(guard));
    reg_check(STRIP_CTRL);
    guard_start();
    finish_grid();
    check_refetches(lift, guard);
    refetches = grid_refetches;
  endtask

  // GUARD WRITES DURING A HOLD
  // With the compressor always ready a hold starts in the cycle after a push, and the next pixel
  // follows about 40 cycles after it ends. A write that ends more than 44 cycles before the next
  // pixel, with no pixel since it began, was therefore made while the hold was raised.
  longint      held_write_end [$];
  int          writes_in_hold = 0;

  always @(posedge clk_core)
    if (rst_core_n && pix_tvalid && pix_tready) begin
      foreach (held_write_end[i])
        if (cycle - held_write_end[i] > 44)
          writes_in_hold++;
      held_write_end.delete();
    end

  task automatic run_guard();
    int     refetched [1:4][4];
    int     saved;
    int     value;
    int     writes;
    longint taken;
    watchdog_cycles = 400000;
    memory_latency = 8;
    memory_ready_rate = 16;
    memory_beat_rate = 16;
    dem_beat_rate = 16;
    sink_mode = 0;

    // lifts of one to three lines under every guard, and G + 1 for G = 3
    for (int lift = 1; lift <= 3; lift++)
      for (int guard = 0; guard < 4; guard++)
        guard_excursion(lift, guard, refetched[lift][guard]);
    guard_excursion(4, 3, refetched[4][3]);
    $display("FIGURE refetches_guard0 %0d", refetched[1][0] + refetched[2][0] + refetched[3][0]);
    for (int guard = 1; guard < 4; guard++) begin
      saved = 0;
      for (int lift = 1; lift <= 3; lift++)
        saved += refetched[lift][0] - refetched[lift][guard];
      $display("FIGURE refetches_saved_guard%0d %0d", guard, saved);
    end

    // GUARD rewritten through the grid of the misses run, where the bottom window line misses at the
    // start of every row. While the fill lags, base + 32 bounds the requests, so a guard changed
    // during a hold moves the requests at once.
    memory_latency = 60;
    memory_ready_rate = 6;
    memory_beat_rate = 1;
    scene_default();
    scene_dlat = -1024;
    scene_centre(8, 8);
    scene_line_off = 60;
    scene_line_scale = 1100;
    scene_samp_scale = 900;
    coef(2, 0, -128);
    coef(1, 2, 2400);
    coef(3, 2, 60);
    program_scene();
    reg_write(STRIP_CTRL, 32'h3);
    guard_start();
    writes = 0;
    held_write_end.delete();
    writes_in_hold = 0;
    wait_pixels(1);
    while (grid_pixels() < longint'(grid_cells) - 16) begin
      value = (writes * 3 + 1) % 4;
      taken = pixels_taken;
      reg_write(STRIP_CTRL, 32'(value));
      if (pixels_taken == taken)
        held_write_end.push_back(cycle);
      writes++;
      if (writes % 8 == 0)
        reg_check(STRIP_CTRL);
    end
    finish_grid();
    held_write_end.delete();
    $display("guard: %0d writes of STRIP_CTRL in mid-image, %0d of them during a hold", writes, writes_in_hold);
    if (writes_in_hold == 0)
      fail("no write of STRIP_CTRL fell in a hold");
    if (lines_taken == lines_sent)
      fail("no line in flight at the end of the grid of misses");

    // START with those lines in flight and GUARD = 3. Plateaus of terrain 6 with c = 565 on H move
    // the line about 37 lines at rows 4 and 5, past every line requested, and about 28 lines at rows
    // 10 and 11. At row 10 the ring is full with base three lines above the old window, so the new
    // window's last three lines are the first beyond the ring and the hold must free them.
    memory_latency = 10;
    memory_ready_rate = 16;
    memory_beat_rate = 16;
    scene_default();
    scene_terrain = 6;
    scene_h_off = 0;
    scene_h_scale = 256;
    scene_line_off = 40;
    coef(2, 0, 192);
    coef(3, 0, 565);
    coef(1, 2, 1600);
    program_scene();
    reg_write(STRIP_CTRL, 32'h3);
    guard_start();
    finish_grid();
    $display("guard: plateaus with GUARD = 3: %0d lines requested, %0d refetched", grid_requests, grid_refetches);

    // a core reset in mid-image clears GUARD, so the next lift of one line refetches
    guard_scene(1);
    program_scene();
    reg_write(STRIP_CTRL, 32'h3);
    guard_start();
    wait_pixels(100);
    core_reset(12);
    check_fill_drained();
    reg_check(STRIP_CTRL);
    guard_scene(1);
    program_scene();
    guard_start();
    finish_grid();
    check_refetches(1, 0);
  endtask

  // RUN SELECTION
  // +test may name several runs joined by '+', made one after another in one simulation. The guard
  // revision's bench joins registers and handshake, because sign-off takes at most twelve runs a bench.
  string       runs [$];

  initial begin
    string name;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    name = "";
    foreach (test[i]) begin
      if (test[i] == "+") begin
        runs.push_back(name);
        name = "";
      end else begin
        name = {name, test[i]};
      end
    end
    runs.push_back(name);
    for (int address = 0; address < 256; address++)
      shadow[address] = 32'h0;
    power_on();
    foreach (runs[i]) begin
      run_start = cycle;
      case (runs[i])
        "workload": run_workload();
        "misses": run_misses();
        "refetch": run_refetch();
        "jumps": run_jumps();
        "edges": run_edges();
        "backpressure": run_backpressure();
        "tiles": run_tiles();
        "wide": run_wide();
        "images": run_images();
        "registers": run_registers();
        "resets": run_resets();
        "handshake": run_handshake();
        "guard": run_guard();
        default: fail($sformatf("unknown run %s", runs[i]));
      endcase
    end
    pass();
  end

endmodule
