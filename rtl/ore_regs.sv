// Register port: housekeeping handshake and the set-up register file in clk_core.
module ore_regs (
  input  logic        clk_hk,
  input  logic        rst_hk_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        busy,
  input  logic        fill_framing_err,
  input  logic        dem_framing_err,
  input  logic        pix_push,
  output logic        start,

  output logic [3:0]  cfg_tiles_x,
  output logic [3:0]  cfg_tiles_y,
  output logic [1:0]  cfg_subdiv,
  output logic [15:0] cfg_last_line,
  output logic [11:0] cfg_background,
  output logic [23:0] cfg_lat0,
  output logic [23:0] cfg_lon0,
  output logic [15:0] cfg_dlat,
  output logic [15:0] cfg_dlon,
  output logic [23:0] cfg_lat_off,
  output logic [23:0] cfg_lon_off,
  output logic [15:0] cfg_lat_scale,
  output logic [15:0] cfg_lon_scale,
  output logic [15:0] cfg_h_off,
  output logic [15:0] cfg_h_scale,
  output logic [15:0] cfg_line_off,
  output logic [15:0] cfg_line_scale,
  output logic [15:0] cfg_samp_off,
  output logic [15:0] cfg_samp_scale,
  output logic [1:0]  cfg_guard,

  output logic        coef_we,
  output logic [6:0]  coef_windex,
  output logic [23:0] coef_wdata,
  output logic [6:0]  coef_rindex,
  input  logic [23:0] coef_rdata
);

  // HOUSEKEEPING SIDE
  logic        req_hk;
  logic        ack_hk;       // acknowledge after its synchronizer
  logic        bus_we;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        capture;
  logic        bus_clk;
  logic        answer;
  logic        rdata_hk_clk;
  logic [31:0] read_core;

  // No capture while the housekeeping reset is asserted, so the bus registers keep their contents through it.
  // A request is captured only once the previous transfer has ended on both sides: reg_ack low and the
  // synchronized acknowledge low.
  assign capture = rst_hk_n && reg_req && !req_hk && !reg_ack && !ack_hk;
  assign answer  = req_hk && ack_hk;

  // The request to the core ends at its answer, so an acknowledge that a core reset cuts short can
  // never leave a request standing for an access that has already been answered.
  always_ff @(posedge clk_hk or negedge rst_hk_n) begin
    if (!rst_hk_n) begin
      req_hk <= 1'b0;
    end else if (capture) begin
      req_hk <= 1'b1;
    end else if (answer) begin
      req_hk <= 1'b0;
    end
  end

  ore_clock_gate u_bus_gate (
    .clk         (clk_hk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // The bus registers have no reset, so a transfer already inside a synchronizer keeps its own address and data.
  always_ff @(posedge bus_clk) begin
    bus_we    <= reg_we;
    bus_addr  <= reg_addr;
    bus_wdata <= reg_wdata;
  end

  always_ff @(posedge clk_hk or negedge rst_hk_n) begin
    if (!rst_hk_n) begin
      reg_ack <= 1'b0;
    end else if (answer) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  ore_clock_gate u_rdata_hk_gate (
    .clk         (clk_hk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (rdata_hk_clk)
  );

  always_ff @(posedge rdata_hk_clk or negedge rst_hk_n) begin
    if (!rst_hk_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_core;
    end
  end

  // CROSSINGS
  logic req_core;
  logic ack_core;

  ore_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req_hk),
    .q     (req_core)
  );

  ore_sync u_ack_sync (
    .clk   (clk_hk),
    .rst_n (rst_hk_n),
    .d     (ack_core),
    .q     (ack_hk)
  );

  // CORE SIDE
  logic access;
  logic write_access;
  logic setup_write;

  assign access       = req_core && !ack_core;
  assign write_access = access && bus_we;
  assign setup_write  = write_access && !busy;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ack_core <= 1'b0;
    end else if (access) begin
      ack_core <= 1'b1;
    end else if (!req_core) begin
      ack_core <= 1'b0;
    end
  end

  // ADDRESS DECODE
  localparam logic [7:0] AddrCtrl      = 8'h00;
  localparam logic [7:0] AddrStatus    = 8'h01;
  localparam logic [7:0] AddrGrid      = 8'h02;
  localparam logic [7:0] AddrImage     = 8'h03;
  localparam logic [7:0] AddrLat0      = 8'h04;
  localparam logic [7:0] AddrLon0      = 8'h05;
  localparam logic [7:0] AddrStep      = 8'h06;
  localparam logic [7:0] AddrLatOff    = 8'h07;
  localparam logic [7:0] AddrLonOff    = 8'h08;
  localparam logic [7:0] AddrGeoScale  = 8'h09;
  localparam logic [7:0] AddrHeight    = 8'h0A;
  localparam logic [7:0] AddrLine      = 8'h0B;
  localparam logic [7:0] AddrSamp      = 8'h0C;
  localparam logic [7:0] AddrCoefFirst = 8'h40;
  localparam logic [7:0] AddrCoefLast  = 8'h8F;

  localparam int SetupCount = 11;

  logic                  coef_hit;
  logic [SetupCount-1:0] setup_enable;
  logic [SetupCount-1:0] setup_clk;

  assign coef_hit = bus_addr >= AddrCoefFirst && bus_addr <= AddrCoefLast;

  assign start = write_access && !busy && bus_addr == AddrCtrl && bus_wdata[0];

  // Register 0x02 + i is written through gate i
  for (genvar i = 0; i < SetupCount; i++) begin : g_setup_gate
    assign setup_enable[i] = setup_write && bus_addr == AddrGrid + 8'(i);

    ore_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (setup_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (setup_clk[i])
    );
  end

  // SET-UP REGISTERS
  always_ff @(posedge setup_clk[0] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_tiles_x <= 4'd0;
      cfg_tiles_y <= 4'd0;
      cfg_subdiv  <= 2'd0;
    end else begin
      cfg_tiles_x <= bus_wdata[3:0];
      cfg_tiles_y <= bus_wdata[7:4];
      cfg_subdiv  <= bus_wdata[9:8];
    end
  end

  always_ff @(posedge setup_clk[1] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_last_line  <= 16'd0;
      cfg_background <= 12'd0;
    end else begin
      cfg_last_line  <= bus_wdata[15:0];
      cfg_background <= bus_wdata[27:16];
    end
  end

  always_ff @(posedge setup_clk[2] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_lat0 <= 24'd0;
    end else begin
      cfg_lat0 <= bus_wdata[23:0];
    end
  end

  always_ff @(posedge setup_clk[3] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_lon0 <= 24'd0;
    end else begin
      cfg_lon0 <= bus_wdata[23:0];
    end
  end

  always_ff @(posedge setup_clk[4] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_dlat <= 16'd0;
      cfg_dlon <= 16'd0;
    end else begin
      cfg_dlat <= bus_wdata[15:0];
      cfg_dlon <= bus_wdata[31:16];
    end
  end

  always_ff @(posedge setup_clk[5] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_lat_off <= 24'd0;
    end else begin
      cfg_lat_off <= bus_wdata[23:0];
    end
  end

  always_ff @(posedge setup_clk[6] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_lon_off <= 24'd0;
    end else begin
      cfg_lon_off <= bus_wdata[23:0];
    end
  end

  always_ff @(posedge setup_clk[7] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_lat_scale <= 16'd0;
      cfg_lon_scale <= 16'd0;
    end else begin
      cfg_lat_scale <= bus_wdata[15:0];
      cfg_lon_scale <= bus_wdata[31:16];
    end
  end

  always_ff @(posedge setup_clk[8] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_h_off   <= 16'd0;
      cfg_h_scale <= 16'd0;
    end else begin
      cfg_h_off   <= bus_wdata[15:0];
      cfg_h_scale <= bus_wdata[31:16];
    end
  end

  always_ff @(posedge setup_clk[9] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_line_off   <= 16'd0;
      cfg_line_scale <= 16'd0;
    end else begin
      cfg_line_off   <= bus_wdata[15:0];
      cfg_line_scale <= bus_wdata[31:16];
    end
  end

  always_ff @(posedge setup_clk[10] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_samp_off   <= 16'd0;
      cfg_samp_scale <= 16'd0;
    end else begin
      cfg_samp_off   <= bus_wdata[15:0];
      cfg_samp_scale <= bus_wdata[31:16];
    end
  end

  // The eviction guard has no register in the base revision
  assign cfg_guard = 2'b00;

  // COEFFICIENT PORT
  // Addresses 0x40 to 0x8F map to indices 0 to 79 by inverting bit 6.
  assign coef_we     = setup_write && coef_hit;
  assign coef_windex = {!bus_addr[6], bus_addr[5:0]};
  assign coef_wdata  = bus_wdata[23:0];
  assign coef_rindex = {!bus_addr[6], bus_addr[5:0]};

  // STATUS
  logic        fill_framing_q;
  logic        dem_framing_q;
  logic [15:0] cells_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fill_framing_q <= 1'b0;
      dem_framing_q  <= 1'b0;
      cells_q        <= 16'd0;
    end else begin
      fill_framing_q <= fill_framing_err || (fill_framing_q && !start);
      dem_framing_q  <= dem_framing_err || (dem_framing_q && !start);
      if (start) begin
        cells_q <= 16'd0;
      end else if (pix_push) begin
        cells_q <= cells_q + 16'd1;
      end
    end
  end

  // READ BACK
  logic [31:0] read_value;
  logic        rdata_core_clk;

  always_comb begin
    read_value = 32'd0;
    case (bus_addr)
      AddrStatus:   read_value = {cells_q, 13'd0, dem_framing_q, fill_framing_q, busy};
      AddrGrid:     read_value = {22'd0, cfg_subdiv, cfg_tiles_y, cfg_tiles_x};
      AddrImage:    read_value = {4'd0, cfg_background, cfg_last_line};
      AddrLat0:     read_value = {8'd0, cfg_lat0};
      AddrLon0:     read_value = {8'd0, cfg_lon0};
      AddrStep:     read_value = {cfg_dlon, cfg_dlat};
      AddrLatOff:   read_value = {8'd0, cfg_lat_off};
      AddrLonOff:   read_value = {8'd0, cfg_lon_off};
      AddrGeoScale: read_value = {cfg_lon_scale, cfg_lat_scale};
      AddrHeight:   read_value = {cfg_h_scale, cfg_h_off};
      AddrLine:     read_value = {cfg_line_scale, cfg_line_off};
      AddrSamp:     read_value = {cfg_samp_scale, cfg_samp_off};
      default: begin
        if (coef_hit) begin
          read_value = {8'd0, coef_rdata};
        end
      end
    endcase
  end

  ore_clock_gate u_rdata_core_gate (
    .clk         (clk_core),
    .enable      (access && !bus_we),
    .test_enable (scan_en),
    .gated_clk   (rdata_core_clk)
  );

  // No reset, so a core reset never changes read data that the housekeeping side may be taking
  always_ff @(posedge rdata_core_clk) begin
    read_core <= read_value;
  end

endmodule
