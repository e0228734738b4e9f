// Orthorectification engine top: ports, resets, slot timing and the stage chain.
module ortho_engine #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_hk,
  input  logic        rst_core_n,
  input  logic        rst_hk_n,

  input  logic [63:0] fill_tdata,
  input  logic        fill_tvalid,
  input  logic        fill_tlast,
  output logic        fill_tready,

  output logic [15:0] lreq_data,
  output logic        lreq_valid,
  input  logic        lreq_ready,

  input  logic [63:0] dem_tdata,
  input  logic        dem_tvalid,
  input  logic        dem_tlast,
  output logic        dem_tready,

  output logic [15:0] pix_tdata,
  output logic        pix_tvalid,
  output logic        pix_tlast,
  input  logic        pix_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,     // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int II = (80 + LANES - 1) / LANES;

  // RESETS
  logic core_rst_n;
  logic hk_rst_n;

  ore_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  ore_reset_sync u_hk_reset (
    .clk       (clk_hk),
    .rst_in_n  (rst_hk_n),
    .scan_mode (scan_mode),
    .rst_out_n (hk_rst_n)
  );

  // SLOT TIMING
  // hold and fifo_full_q are flops, and phase_last is kept as a flop beside
  // phase, so that stall and slot_end start at registers.
  logic [5:0] phase;
  logic       phase_last;
  logic       hold;
  logic       fifo_full_q;
  logic       stall;
  logic       slot_end;

  assign stall    = hold || fifo_full_q;
  assign slot_end = !stall && phase_last;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase      <= 6'd0;
      phase_last <= 1'b0;
    end else if (slot_end) begin
      phase      <= 6'd0;
      phase_last <= 1'b0;
    end else if (!stall) begin
      phase      <= phase + 6'd1;
      phase_last <= (phase == 6'(II - 2));
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk_core) begin
    assert (!core_rst_n || phase_last == (phase == 6'(II - 1)));
  end
  /* verilator lint_on SYNCASYNCNET */

  // CONTROL AND SET-UP
  logic        start;
  logic        busy;
  logic        seq_running;
  logic        rpc_busy;
  logic        strip_busy;
  logic        fill_framing_err;
  logic        dem_framing_err;
  logic        pix_push;

  logic [3:0]  cfg_tiles_x;
  logic [3:0]  cfg_tiles_y;
  logic [1:0]  cfg_subdiv;
  logic [15:0] cfg_last_line;
  logic [11:0] cfg_background;
  logic [23:0] cfg_lat0;
  logic [23:0] cfg_lon0;
  logic [15:0] cfg_dlat;
  logic [15:0] cfg_dlon;
  logic [23:0] cfg_lat_off;
  logic [23:0] cfg_lon_off;
  logic [15:0] cfg_lat_scale;
  logic [15:0] cfg_lon_scale;
  logic [15:0] cfg_h_off;
  logic [15:0] cfg_h_scale;
  logic [15:0] cfg_line_off;
  logic [15:0] cfg_line_scale;
  logic [15:0] cfg_samp_off;
  logic [15:0] cfg_samp_scale;
  logic [1:0]  cfg_guard;

  logic        coef_we;
  logic [6:0]  coef_windex;
  logic [23:0] coef_wdata;
  logic [6:0]  coef_rindex;
  logic [23:0] coef_rdata;

  // STAGE SIGNALS
  logic                  s0_valid;
  logic signed [27:0]    s0_lat;
  logic signed [27:0]    s0_lon;
  logic signed [15:0]    s0_h;
  logic                  s0_last;

  logic                  s3_valid;
  logic                  s3_outside;
  logic [15:0]           s3_line;
  logic [3:0]            s3_fl;
  logic [7:0]            s3_samp;
  logic [3:0]            s3_fs;
  logic                  s3_last;
  logic                  s3_load_valid;
  logic                  s3_load_outside;
  logic [15:0]           s3_load_line;

  logic                  s4_valid;
  logic                  s4_outside;
  logic                  s4_last;
  logic [3:0]            s4_fl;
  logic [3:0]            s4_fs;
  logic [191:0]          s4_window;

  logic [5:0]            coef_step;
  logic [LANES-1:0][23:0] coef_lane;

  assign busy = seq_running || s0_valid || rpc_busy || s3_valid || strip_busy;

  // S0 SEQUENCER
  ore_seq u_seq (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .stall           (stall),
    .slot_end        (slot_end),
    .start           (start),
    .cfg_tiles_x     (cfg_tiles_x),
    .cfg_tiles_y     (cfg_tiles_y),
    .cfg_subdiv      (cfg_subdiv),
    .cfg_lat0        (cfg_lat0),
    .cfg_lon0        (cfg_lon0),
    .cfg_dlat        (cfg_dlat),
    .cfg_dlon        (cfg_dlon),
    .dem_tdata       (dem_tdata),
    .dem_tvalid      (dem_tvalid),
    .dem_tlast       (dem_tlast),
    .dem_tready      (dem_tready),
    .s0_valid        (s0_valid),
    .s0_lat          (s0_lat),
    .s0_lon          (s0_lon),
    .s0_h            (s0_h),
    .s0_last         (s0_last),
    .seq_running     (seq_running),
    .dem_framing_err (dem_framing_err)
  );

  // S1 TO S3 CAMERA MODEL
  ore_rpc #(
    .LANES (LANES)
  ) u_rpc (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .stall           (stall),
    .slot_end        (slot_end),
    .s0_valid        (s0_valid),
    .s0_lat          (s0_lat),
    .s0_lon          (s0_lon),
    .s0_h            (s0_h),
    .s0_last         (s0_last),
    .cfg_lat_off     (cfg_lat_off),
    .cfg_lon_off     (cfg_lon_off),
    .cfg_lat_scale   (cfg_lat_scale),
    .cfg_lon_scale   (cfg_lon_scale),
    .cfg_h_off       (cfg_h_off),
    .cfg_h_scale     (cfg_h_scale),
    .cfg_line_off    (cfg_line_off),
    .cfg_line_scale  (cfg_line_scale),
    .cfg_samp_off    (cfg_samp_off),
    .cfg_samp_scale  (cfg_samp_scale),
    .cfg_last_line   (cfg_last_line),
    .coef_step       (coef_step),
    .coef_lane       (coef_lane),
    .s3_valid        (s3_valid),
    .s3_outside      (s3_outside),
    .s3_line         (s3_line),
    .s3_fl           (s3_fl),
    .s3_samp         (s3_samp),
    .s3_fs           (s3_fs),
    .s3_last         (s3_last),
    .s3_load_valid   (s3_load_valid),
    .s3_load_outside (s3_load_outside),
    .s3_load_line    (s3_load_line),
    .rpc_busy        (rpc_busy)
  );

  ore_coef_file #(
    .LANES (LANES)
  ) u_coef_file (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .coef_we     (coef_we),
    .coef_windex (coef_windex),
    .coef_wdata  (coef_wdata),
    .coef_rindex (coef_rindex),
    .coef_rdata  (coef_rdata),
    .coef_step   (coef_step),
    .coef_lane   (coef_lane)
  );

  // S4 STRIP MANAGER
  ore_strip #(
    .LANES (LANES)
  ) u_strip (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .stall            (stall),
    .slot_end         (slot_end),
    .start            (start),
    .busy             (busy),
    .cfg_last_line    (cfg_last_line),
    .cfg_guard        (cfg_guard),
    .s3_valid         (s3_valid),
    .s3_outside       (s3_outside),
    .s3_line          (s3_line),
    .s3_fl            (s3_fl),
    .s3_samp          (s3_samp),
    .s3_fs            (s3_fs),
    .s3_last          (s3_last),
    .s3_load_valid    (s3_load_valid),
    .s3_load_outside  (s3_load_outside),
    .s3_load_line     (s3_load_line),
    .fill_tdata       (fill_tdata),
    .fill_tvalid      (fill_tvalid),
    .fill_tlast       (fill_tlast),
    .fill_tready      (fill_tready),
    .lreq_data        (lreq_data),
    .lreq_valid       (lreq_valid),
    .lreq_ready       (lreq_ready),
    .hold             (hold),
    .fill_framing_err (fill_framing_err),
    .strip_busy       (strip_busy),
    .s4_valid         (s4_valid),
    .s4_outside       (s4_outside),
    .s4_last          (s4_last),
    .s4_fl            (s4_fl),
    .s4_fs            (s4_fs),
    .s4_window        (s4_window)
  );

  // S5 RESAMPLER AND OUTPUT FIFO
  ore_resamp #(
    .LANES (LANES)
  ) u_resamp (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .stall          (stall),
    .slot_end       (slot_end),
    .cfg_background (cfg_background),
    .s4_valid       (s4_valid),
    .s4_outside     (s4_outside),
    .s4_last        (s4_last),
    .s4_fl          (s4_fl),
    .s4_fs          (s4_fs),
    .s4_window      (s4_window),
    .pix_tready     (pix_tready),
    .pix_tdata      (pix_tdata),
    .pix_tvalid     (pix_tvalid),
    .pix_tlast      (pix_tlast),
    .fifo_full_q    (fifo_full_q),
    .pix_push       (pix_push)
  );

  // REGISTER PORT
  ore_regs u_regs (
    .clk_hk           (clk_hk),
    .rst_hk_n         (hk_rst_n),
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .busy             (busy),
    .fill_framing_err (fill_framing_err),
    .dem_framing_err  (dem_framing_err),
    .pix_push         (pix_push),
    .start            (start),
    .cfg_tiles_x      (cfg_tiles_x),
    .cfg_tiles_y      (cfg_tiles_y),
    .cfg_subdiv       (cfg_subdiv),
    .cfg_last_line    (cfg_last_line),
    .cfg_background   (cfg_background),
    .cfg_lat0         (cfg_lat0),
    .cfg_lon0         (cfg_lon0),
    .cfg_dlat         (cfg_dlat),
    .cfg_dlon         (cfg_dlon),
    .cfg_lat_off      (cfg_lat_off),
    .cfg_lon_off      (cfg_lon_off),
    .cfg_lat_scale    (cfg_lat_scale),
    .cfg_lon_scale    (cfg_lon_scale),
    .cfg_h_off        (cfg_h_off),
    .cfg_h_scale      (cfg_h_scale),
    .cfg_line_off     (cfg_line_off),
    .cfg_line_scale   (cfg_line_scale),
    .cfg_samp_off     (cfg_samp_off),
    .cfg_samp_scale   (cfg_samp_scale),
    .cfg_guard        (cfg_guard),
    .coef_we          (coef_we),
    .coef_windex      (coef_windex),
    .coef_wdata       (coef_wdata),
    .coef_rindex      (coef_rindex),
    .coef_rdata       (coef_rdata)
  );

  // SCAN
  assign scan_out = 8'h00;

  // SLOT END CHECK
  // hold is loaded only for phase 0 and fifo_full_q rises only with the push at a slot end, so stall is
  // never high in the last phase and the stall term of slot_end never acts. The check is placed last in
  // the module, so that no source line of the logic moves and synthesis gets the same input.
  no_stall_in_last_phase: assert property (@(posedge clk_core) disable iff (!core_rst_n) !(stall && phase_last));

endmodule
