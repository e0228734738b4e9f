// Rational polynomial stages S1 to S3, from ground position to source line and sample.
module ore_rpc #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [5:0]             phase,
  input  logic                   stall,
  input  logic                   slot_end,
  input  logic                   s0_valid,
  input  logic signed [27:0]     s0_lat,
  input  logic signed [27:0]     s0_lon,
  input  logic signed [15:0]     s0_h,
  input  logic                   s0_last,
  input  logic [23:0]            cfg_lat_off,
  input  logic [23:0]            cfg_lon_off,
  input  logic [15:0]            cfg_lat_scale,
  input  logic [15:0]            cfg_lon_scale,
  input  logic [15:0]            cfg_h_off,
  input  logic [15:0]            cfg_h_scale,
  input  logic [15:0]            cfg_line_off,
  input  logic [15:0]            cfg_line_scale,
  input  logic [15:0]            cfg_samp_off,
  input  logic [15:0]            cfg_samp_scale,
  input  logic [15:0]            cfg_last_line,
  output logic [5:0]             coef_step,
  input  logic [LANES-1:0][23:0] coef_lane,
  output logic                   s3_valid,
  output logic                   s3_outside,
  output logic [15:0]            s3_line,
  output logic [3:0]             s3_fl,
  output logic [7:0]             s3_samp,
  output logic [3:0]             s3_fs,
  output logic                   s3_last,
  output logic                   s3_load_valid,     // S3 output registers at the next slot_end
  output logic                   s3_load_outside,
  output logic [15:0]            s3_load_line,
  output logic                   rpc_busy
);

  localparam int PRODUCTS   = 80;
  localparam int II         = (PRODUCTS + LANES - 1) / LANES;
  localparam int TERM_PORTS = (4 % LANES == 0) ? 1 : LANES;  // lanes read one shared term unless LANES is 3
  localparam bit SUM_STAGE  = (4 % LANES != 0);              // several lanes feed each polynomial
  localparam int LOAD_PHASE = SUM_STAGE ? 3 : 2;

  logic                          s1_valid;
  logic                          s1_last;
  logic                          s2_valid;
  logic                          s2_last;
  logic [19:0][15:0]             term_word;
  logic [TERM_PORTS-1:0][15:0]   term_read;
  logic [LANES-1:0][3:0][47:0]   partial;
  logic [3:0][35:0]              quotient_operand;
  logic                          line_outside;
  logic [15:0]                   line_whole;
  logic [3:0]                    line_fraction;
  logic                          samp_outside;
  logic [7:0]                    samp_whole;
  logic [3:0]                    samp_fraction;

  // STAGE VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last  <= 1'b0;
      s2_valid <= 1'b0;
      s2_last  <= 1'b0;
      s3_valid <= 1'b0;
      s3_last  <= 1'b0;
    end else if (slot_end) begin
      s1_valid <= s0_valid;
      s1_last  <= s0_last;
      s2_valid <= s1_valid;
      s2_last  <= s1_last;
      s3_valid <= s2_valid;
      s3_last  <= s2_last;
    end
  end

  assign rpc_busy = s1_valid || s2_valid;

  // S1 NORMALIZER AND TERM STORE
  ore_norm #(
    .LANES (LANES)
  ) u_norm (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .stall         (stall),
    .slot_end      (slot_end),
    .s0_valid      (s0_valid),
    .s0_lat        (s0_lat),
    .s0_lon        (s0_lon),
    .s0_h          (s0_h),
    .cfg_lat_off   (cfg_lat_off),
    .cfg_lon_off   (cfg_lon_off),
    .cfg_lat_scale (cfg_lat_scale),
    .cfg_lon_scale (cfg_lon_scale),
    .cfg_h_off     (cfg_h_off),
    .cfg_h_scale   (cfg_h_scale),
    .term_word     (term_word)
  );

  // S2 READ INDICES
  // The coefficient step and the term indices are loaded from the next phase,
  // so the read muxes select straight from flops and not from the phase counter.
  logic [5:0] next_phase;

  assign next_phase = (phase == 6'(II - 1)) ? 6'd0 : phase + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_step <= 6'd0;
    else if (!stall)
      coef_step <= next_phase;
  end

  // S2 TERM READS
  // Product i uses term i / 4.
  for (genvar port = 0; port < TERM_PORTS; port++) begin : g_term_port
    logic [6:0] next_index;
    logic       term_used;
    logic [4:0] term_index;

    assign next_index = 7'(next_phase) * 7'(LANES) + 7'(port);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        term_used  <= 1'b1;
        term_index <= 5'(port / 4);
      end else if (!stall) begin
        term_used  <= next_index < 7'(PRODUCTS);
        term_index <= next_index[6:2];
      end
    end

    assign term_read[port] = term_used ? term_word[term_index] : '0;
  end

  // S2 LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ore_mac_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .phase      (phase),
      .stall      (stall),
      .cell_valid (s1_valid),
      .term       (term_read[(TERM_PORTS == 1) ? 0 : lane]),
      .coef       (coef_lane[lane]),
      .partial    (partial[lane])
    );
  end

  // S3 CROSS-LANE ADD
  // The last product reaches the partial sums at the end of phase 1, and the
  // next cell overwrites them at the end of phase 2.
  if (SUM_STAGE) begin : g_sum_stage
    logic             sum_enable;
    logic             sum_clk;
    logic [3:0][35:0] polynomial;
    logic [3:0][35:0] sum;

    for (genvar poly = 0; poly < 4; poly++) begin : g_poly
      logic [LANES:0][47:0] chain;

      assign chain[0] = '0;

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign chain[lane+1] = chain[lane] + partial[lane][poly];
      end

      assign polynomial[poly] = chain[LANES][47:12];
    end

    assign sum_enable = !stall && s2_valid && phase == 6'd2;

    ore_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n)
        sum <= '0;
      else
        sum <= polynomial;
    end

    assign quotient_operand = sum;
  end else begin : g_direct
    // One lane owns each polynomial, so the dividers load from its partial sum.
    for (genvar poly = 0; poly < 4; poly++) begin : g_poly
      assign quotient_operand[poly] = partial[poly % LANES][poly][47:12];
    end
  end

  // S3 DIVIDERS
  ore_div #(
    .WIDTH      (16),
    .LOAD_PHASE (LOAD_PHASE)
  ) u_line_div (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .stall       (stall),
    .cell_valid  (s2_valid),
    .numerator   (quotient_operand[0]),
    .denominator (quotient_operand[1]),
    .scale       (cfg_line_scale),
    .offset      (cfg_line_off),
    .last        (cfg_last_line),
    .outside     (line_outside),
    .whole       (line_whole),
    .fraction    (line_fraction)
  );

  ore_div #(
    .WIDTH      (8),
    .LOAD_PHASE (LOAD_PHASE)
  ) u_samp_div (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .stall       (stall),
    .cell_valid  (s2_valid),
    .numerator   (quotient_operand[2]),
    .denominator (quotient_operand[3]),
    .scale       (cfg_samp_scale),
    .offset      (cfg_samp_off),
    .last        (16'd255),
    .outside     (samp_outside),
    .whole       (samp_whole),
    .fraction    (samp_fraction)
  );

  // S3 OUTPUT REGISTERS
  // The strip manager forms its hold one cycle ahead, so it also sees what these registers load.
  logic output_enable;
  logic output_clk;

  assign s3_load_valid   = s2_valid;
  assign s3_load_outside = line_outside || samp_outside;
  assign s3_load_line    = line_whole;
  assign output_enable   = slot_end && s2_valid;

  ore_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_outside <= 1'b0;
      s3_line    <= '0;
      s3_fl      <= '0;
      s3_samp    <= '0;
      s3_fs      <= '0;
    end else begin
      s3_outside <= s3_load_outside;
      s3_line    <= s3_load_line;
      s3_fl      <= line_fraction;
      s3_samp    <= samp_whole;
      s3_fs      <= samp_fraction;
    end
  end

endmodule
