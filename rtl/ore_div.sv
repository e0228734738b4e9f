// Radix-4 divider with scale and offset for one image axis.
module ore_div #(
  parameter int WIDTH      = 16,   // bits of the integer position
  parameter int LOAD_PHASE = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [5:0]         phase,
  input  logic               stall,
  input  logic               cell_valid,       // cell in S3
  input  logic signed [35:0] numerator,
  input  logic signed [35:0] denominator,
  input  logic [15:0]        scale,
  input  logic [15:0]        offset,
  input  logic [15:0]        last,
  output logic               outside,
  output logic [WIDTH-1:0]   whole,
  output logic [3:0]         fraction
);

  localparam int MULTIPLE_PHASE = LOAD_PHASE + 1;
  localparam int FIRST_STEP     = LOAD_PHASE + 2;
  localparam int LAST_STEP      = LOAD_PHASE + 12;
  localparam int SCALE_PHASE    = LOAD_PHASE + 13;
  localparam int ROUND_PHASE    = LOAD_PHASE + 14;

  logic        load;
  logic        step;
  logic [35:0] dividend_magnitude;
  logic [35:0] divisor_magnitude;
  logic [37:0] remainder;
  logic [1:0]  last_digit;
  logic [35:0] divisor;
  logic [36:0] divisor3;
  logic        negative;
  logic        invalid;
  logic [38:0] difference1;
  logic [38:0] difference2;
  logic [38:0] difference3;
  logic [1:0]  digit;
  logic [37:0] reduced;
  logic [37:0] scaled;
  logic [39:0] rounding;
  logic [39:0] total;
  logic [23:0] position;

  assign load = phase == 6'(LOAD_PHASE);
  assign step = phase >= 6'(FIRST_STEP) && phase <= 6'(LAST_STEP);

  // OPERAND MAGNITUDES
  assign dividend_magnitude = numerator[35] ? 36'(-numerator) : 36'(numerator);
  assign divisor_magnitude  = denominator[35] ? 36'(-denominator) : 36'(denominator);

  logic load_enable;
  logic load_clk;

  assign load_enable = !stall && cell_valid && load;

  ore_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor  <= '0;
      negative <= 1'b0;
    end else begin
      divisor  <= divisor_magnitude;
      negative <= numerator[35] ^ denominator[35];
    end
  end

  // DIVISOR MULTIPLES AND RANGE
  // The cell is outside when the quotient would not fit below 4.
  logic multiple_enable;
  logic multiple_clk;

  assign multiple_enable = !stall && cell_valid && phase == 6'(MULTIPLE_PHASE);

  ore_clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (multiple_enable),
    .test_enable (scan_en),
    .gated_clk   (multiple_clk)
  );

  always_ff @(posedge multiple_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor3 <= '0;
      invalid  <= 1'b0;
    end else begin
      divisor3 <= 37'(divisor) + 37'({divisor, 1'b0});
      invalid  <= divisor == '0 || remainder >= {divisor, 2'b00};
    end
  end

  // RADIX-4 STEPS
  assign difference1 = {1'b0, remainder} - 39'(divisor);
  assign difference2 = {1'b0, remainder} - 39'({divisor, 1'b0});
  assign difference3 = {1'b0, remainder} - 39'(divisor3);

  always_comb begin
    if (!difference3[38]) begin
      digit   = 2'd3;
      reduced = difference3[37:0];
    end else if (!difference2[38]) begin
      digit   = 2'd2;
      reduced = difference2[37:0];
    end else if (!difference1[38]) begin
      digit   = 2'd1;
      reduced = difference1[37:0];
    end else begin
      digit   = 2'd0;
      reduced = remainder;
    end
  end

  logic divide_enable;
  logic divide_clk;

  assign divide_enable = !stall && cell_valid && (load || step);

  ore_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_enable),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder  <= '0;
      last_digit <= '0;
    end else begin
      remainder  <= load ? 38'(dividend_magnitude) : 38'({reduced, 2'b00});
      last_digit <= digit;
    end
  end

  // SCALE
  // Digits arrive most significant first, so qm * scale is accumulated as
  // 4 * scaled + digit * scale, one step behind the divider and off its path.
  logic [37:0] shifted;
  logic [37:0] double;
  logic [37:0] single;
  logic [37:0] merged_sum;
  logic [37:0] merged_carry;
  logic        scale_enable;
  logic        scale_clk;

  assign shifted      = {scaled[35:0], 2'b00};
  assign double       = last_digit[1] ? 38'({scale, 1'b0}) : '0;
  assign single       = last_digit[0] ? 38'(scale) : '0;
  assign merged_sum   = shifted ^ double ^ single;
  assign merged_carry = {(shifted[36:0] & double[36:0]) | (shifted[36:0] & single[36:0]) | (double[36:0] & single[36:0]), 1'b0};

  assign scale_enable = !stall && cell_valid
                        && (phase == 6'(MULTIPLE_PHASE) || (phase > 6'(FIRST_STEP) && phase <= 6'(SCALE_PHASE)));

  ore_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_enable),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n)
      scaled <= '0;
    else if (phase == 6'(MULTIPLE_PHASE))
      scaled <= '0;
    else
      scaled <= merged_sum + merged_carry;
  end

  // SIGN, OFFSET AND ROUNDING
  // The product is negated as ~scaled + 1, and the 1 shares an operand with
  // the offset and the rounding half.
  assign rounding = {4'b0000, offset, 4'b0000, 1'b1, 14'd0, negative};
  assign total    = (40'(scaled) ^ {40{negative}}) + rounding;

  logic round_enable;
  logic round_clk;

  assign round_enable = !stall && cell_valid && phase == 6'(ROUND_PHASE);

  ore_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_enable),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n)
      position <= '0;
    else
      position <= 24'(total >> 16);
  end

  // POSITION
  assign outside  = invalid || position[23] || position[22:4] > 19'(last);
  assign whole    = position[WIDTH+3:4];
  assign fraction = position[3:0];

  // ROUNDING CHECK
  // The scaled quotient, the sign and the offset stay fixed from the rounding phase to the slot end, and
  // the position is read at the slot end alone, so the rounding enable matters only in its own phase. The
  // check stays last in the module, so that no source line of the logic moves and synthesis gets the
  // same input.
  rounded_position_fixed: assert property (@(posedge clk) disable iff (!rst_n)
    cell_valid && phase > 6'(ROUND_PHASE) |-> $stable(total));

endmodule
