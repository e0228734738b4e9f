// Normalizer and cubic monomial generator with its double-buffered term store.
module ore_norm #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [5:0]          phase,
  input  logic                stall,
  input  logic                slot_end,
  input  logic                s0_valid,
  input  logic signed [27:0]  s0_lat,
  input  logic signed [27:0]  s0_lon,
  input  logic signed [15:0]  s0_h,
  input  logic signed [23:0]  cfg_lat_off,
  input  logic signed [23:0]  cfg_lon_off,
  input  logic [15:0]         cfg_lat_scale,
  input  logic [15:0]         cfg_lon_scale,
  input  logic signed [15:0]  cfg_h_off,
  input  logic [15:0]         cfg_h_scale,
  output logic [19:0][15:0]   term_word      // read side
);

  localparam int II       = (80 + LANES - 1) / LANES;
  localparam int TERM_L   = 1;
  localparam int TERM_P   = 2;
  localparam int TERM_H   = 3;
  localparam int TERM_LP  = 4;
  localparam int TERM_LH  = 5;
  localparam int TERM_PH  = 6;
  localparam int TERM_LL  = 7;
  localparam int TERM_PP  = 8;
  localparam int TERM_HH  = 9;
  localparam int TERM_PLH = 10;
  localparam int TERM_L3  = 11;
  localparam int TERM_LPP = 12;
  localparam int TERM_LHH = 13;
  localparam int TERM_LLP = 14;
  localparam int TERM_P3  = 15;
  localparam int TERM_PHH = 16;
  localparam int TERM_LLH = 17;
  localparam int TERM_PPH = 18;
  localparam int TERM_H3  = 19;

  localparam int LAST_LOAD  = 19;
  localparam int OPERANDS   = 7;
  localparam int IDLE_LOAD  = 3;
  localparam int N          = 29;            // left operand bits
  localparam int M          = 17;            // right operand bits
  localparam int W          = N + M;
  localparam int DIGITS     = (M + 1) / 2;
  localparam int ROWS       = 12;
  localparam int LEVELS     = 5;
  localparam logic [W-1:0] SIGN_WEIGHTS = W'(64'd0 - (((64'd1 << (2 * DIGITS)) - 64'd1) / 64'd3 << N));

  // Product loaded as operands in each phase. Its term is written back three
  // phases later, and phase 3 stays empty so that every operand is written
  // back before its user is loaded.
  function automatic int loaded_term(int load_phase);
    case (load_phase)
      0:       return TERM_H;
      1:       return TERM_L;
      2:       return TERM_P;
      4:       return TERM_HH;
      5:       return TERM_LL;
      6:       return TERM_LP;
      7:       return TERM_PP;
      8:       return TERM_LH;
      9:       return TERM_PH;
      10:      return TERM_L3;
      11:      return TERM_PLH;
      12:      return TERM_LHH;
      13:      return TERM_LPP;
      14:      return TERM_LLP;
      15:      return TERM_P3;
      16:      return TERM_PHH;
      17:      return TERM_LLH;
      18:      return TERM_PPH;
      19:      return TERM_H3;
      default: return 0;
    endcase
  endfunction

  // Terms that serve as operands, in the order of the operand selects.
  function automatic int operand_term(int index);
    case (index)
      0:       return TERM_H;
      1:       return TERM_L;
      2:       return TERM_P;
      3:       return TERM_LL;
      4:       return TERM_LP;
      5:       return TERM_PP;
      default: return TERM_HH;
    endcase
  endfunction

  // Operand terms of each product, as in the term table.
  function automatic int left_term_of(int load_phase);
    case (load_phase)
      4:           return TERM_H;
      5, 6, 8:     return TERM_L;
      7, 9:        return TERM_P;
      10, 14, 17:  return TERM_LL;
      11:          return TERM_LP;
      13, 15, 18:  return TERM_PP;
      12, 16, 19:  return TERM_HH;
      default:     return 0;
    endcase
  endfunction

  function automatic int right_term_of(int load_phase);
    case (load_phase)
      5, 10, 12, 13:                return TERM_L;
      6, 7, 14, 15, 16:             return TERM_P;
      4, 8, 9, 11, 17, 18, 19:      return TERM_H;
      default:                      return 0;
    endcase
  endfunction

  function automatic int write_phase(int term);
    for (int load_phase = 0; load_phase <= LAST_LOAD; load_phase++) begin
      if (loaded_term(load_phase) == term)
        return load_phase + 3;
    end
    return 0;
  endfunction

  logic                             load;
  logic [4:0]                       target;
  logic [15:0]                      left_term;
  logic [15:0]                      right_term;
  logic signed [28:0]               left;
  logic [16:0]                      right;
  logic signed [28:0]               left_q;
  logic [16:0]                      right_q;
  logic [4:0]                       operand_target;
  logic                             operand_valid;
  logic [LEVELS:0][ROWS-1:0][W-1:0] tree;
  logic [W-1:0]                     sum;
  logic [W-1:0]                     carry;
  logic [4:0]                       product_target;
  logic                             product_valid;
  logic signed [W-1:0]              product;
  logic [4:0]                       result_target;
  logic                             result_valid;
  logic signed [W-1:0]              shifted;
  logic [15:0]                      result;
  logic [19:1][15:0]                write_word;
  logic [19:1][15:0]                read_word;

  // OPERAND SCHEDULE
  // The selects are decoded from the next phase and registered, so the
  // operand muxes do not wait on the shared phase counter.
  logic [5:0]          next_phase;
  logic                load_phase;
  logic [2:0]          offset_pick;   // height, longitude, latitude
  logic [OPERANDS-1:0] left_pick;
  logic [OPERANDS-1:0] right_pick;

  assign next_phase = (phase == 6'(II - 1)) ? 6'd0 : phase + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_phase  <= 1'b1;
      target      <= 5'(TERM_H);
      offset_pick <= 3'b001;
      left_pick   <= '0;
      right_pick  <= '0;
    end else if (!stall) begin
      load_phase  <= next_phase <= 6'(LAST_LOAD) && next_phase != 6'(IDLE_LOAD);
      target      <= 5'(loaded_term(int'(next_phase)));
      offset_pick <= (next_phase < 6'd3) ? 3'b001 << next_phase : 3'b000;
      for (int k = 0; k < OPERANDS; k++) begin
        left_pick[k]  <= left_term_of(int'(next_phase)) == operand_term(k);
        right_pick[k] <= right_term_of(int'(next_phase)) == operand_term(k);
      end
    end
  end

  assign load = s0_valid && load_phase;

  always_comb begin
    left_term  = '0;
    right_term = '0;
    for (int k = 0; k < OPERANDS; k++) begin
      left_term  = left_term | (write_word[operand_term(k)] & {16{left_pick[k]}});
      right_term = right_term | (write_word[operand_term(k)] & {16{right_pick[k]}});
    end
  end

  // OFFSETS AND OPERANDS
  always_comb begin
    case (offset_pick)
      3'b001: begin
        left  = 29'(17'(s0_h) - 17'(cfg_h_off));
        right = {1'b0, cfg_h_scale};
      end
      3'b010: begin
        left  = 29'(s0_lon) - 29'(cfg_lon_off);
        right = {1'b0, cfg_lon_scale};
      end
      3'b100: begin
        left  = 29'(s0_lat) - 29'(cfg_lat_off);
        right = {1'b0, cfg_lat_scale};
      end
      default: begin
        left  = 29'(signed'(left_term));
        right = 17'(signed'(right_term));
      end
    endcase
  end

  logic operand_enable;
  logic operand_clk;

  assign operand_enable = !stall && load;

  ore_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q         <= '0;
      right_q        <= '0;
      operand_target <= '0;
    end else begin
      left_q         <= left;
      right_q        <= right;
      operand_target <= target;
    end
  end

  // PARTIAL PRODUCTS
  // Radix-4 Booth rows. Each row is kept unsigned by inverting its sign bit,
  // and the borrowed sign weights and the +1 of every negated row share the
  // last row.
  logic [2*DIGITS:0]   recoded;
  logic [2*DIGITS-1:0] negate_bits;

  assign recoded = {right_q[M-1], right_q, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic [2:0] triplet;
    logic       one;
    logic       two;
    logic       negate;
    logic [N:0] pick;

    assign triplet = recoded[2*k+2:2*k];
    assign negate  = triplet[2];
    assign one     = triplet[1] ^ triplet[0];
    assign two     = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign pick    = (({left_q[N-1], left_q} & {(N+1){one}}) | ({left_q, 1'b0} & {(N+1){two}})) ^ {(N+1){negate}};

    assign tree[0][k]         = W'({~pick[N], pick[N-1:0]}) << (2 * k);
    assign negate_bits[2*k]   = negate;
    assign negate_bits[2*k+1] = 1'b0;
  end

  assign tree[0][DIGITS] = SIGN_WEIGHTS | W'(negate_bits);

  for (genvar row = DIGITS + 1; row < ROWS; row++) begin : g_empty_row
    assign tree[0][row] = '0;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar group = 0; group < ROWS / 3; group++) begin : g_group
      logic [W-1:0] first;
      logic [W-1:0] second;
      logic [W-1:0] third;

      assign first  = tree[level][3*group];
      assign second = tree[level][3*group+1];
      assign third  = tree[level][3*group+2];

      assign tree[level+1][2*group]   = first ^ second ^ third;
      assign tree[level+1][2*group+1] = W'({(first & second) | (first & third) | (second & third), 1'b0});
    end

    for (genvar row = 2 * (ROWS / 3); row < ROWS; row++) begin : g_empty
      assign tree[level+1][row] = '0;
    end
  end

  // MULTIPLIER STAGE 1
  logic product_enable;
  logic product_clk;

  assign product_enable = !stall && operand_valid;

  ore_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum            <= '0;
      carry          <= '0;
      product_target <= '0;
    end else begin
      sum            <= tree[LEVELS][0];
      carry          <= tree[LEVELS][1];
      product_target <= operand_target;
    end
  end

  // PIPELINE TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else if (!stall) begin
      operand_valid <= load;
      product_valid <= operand_valid;
      result_valid  <= product_valid;
    end
  end

  // MULTIPLIER STAGE 2
  logic result_enable;
  logic result_clk;

  assign result_enable = !stall && product_valid;

  ore_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      product       <= '0;
      result_target <= '0;
    end else begin
      product       <= sum + carry;
      result_target <= product_target;
    end
  end

  // SCALING AND SATURATION
  always_comb begin
    case (result_target)
      5'(TERM_L), 5'(TERM_P): shifted = product >>> 16;
      5'(TERM_H):             shifted = product >>> 8;
      default:                shifted = product >>> 14;
    endcase
  end

  always_comb begin
    if (!shifted[W-1] && shifted[W-2:15] != '0)
      result = 16'h7fff;
    else if (shifted[W-1] && shifted[W-2:15] != '1)
      result = 16'h8000;
    else
      result = shifted[15:0];
  end

  // TERM STORE
  // A term written before the last phase goes to the write side and is copied
  // to the read side at the slot end. A later term is written straight to the
  // read side. That happens only with II = 20, for PHH at the slot end and for
  // LLH, PPH and H3 in phases 0 to 2 of the next slot. It is safe because S2
  // then reads term t in phase t only.
  logic copy_enable;
  logic copy_clk;

  assign copy_enable = slot_end && s0_valid;

  ore_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  for (genvar term = 1; term <= TERM_H3; term++) begin : g_term
    logic        write_enable;
    logic        write_clk;
    logic [15:0] value;

    assign write_enable = !stall && result_valid && result_target == 5'(term);

    ore_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= result;
    end

    if (write_phase(term) < II - 1) begin : g_buffered
      logic [15:0] copy;

      always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n)
          copy <= '0;
        else
          copy <= value;
      end

      assign read_word[term]  = copy;
      assign write_word[term] = value;
    end else begin : g_direct
      assign read_word[term]  = value;
      assign write_word[term] = '0;
    end
  end

  assign term_word = {read_word, 16'd16384};

endmodule
