// Cubic-convolution resampler over the 4x4 window, with the output FIFO (S5).
module ore_resamp #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANES = 2    // the slot length arrives through phase and slot_end
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   phase,
  input  logic         stall,
  input  logic         slot_end,
  input  logic [11:0]  cfg_background,

  input  logic         s4_valid,
  input  logic         s4_outside,
  input  logic         s4_last,
  input  logic [3:0]   s4_fl,
  input  logic [3:0]   s4_fs,
  input  logic [191:0] s4_window,

  input  logic         pix_tready,
  output logic [15:0]  pix_tdata,
  output logic         pix_tvalid,
  output logic         pix_tlast,
  output logic         fifo_full_q,
  output logic         pix_push
);

  // WEIGHT TABLE
  // Tap magnitudes for phase f, in the order of taps -1, 0, +1 and +2. The
  // outer taps are never positive and the inner taps never negative, so the
  // multipliers take unsigned magnitudes and the outer products are subtracted.
  function automatic logic [35:0] cubic_weights(input logic [3:0] f);
    case (f)
      4'd0:    cubic_weights = {7'd0,  11'd1024, 11'd0,    7'd0};
      4'd1:    cubic_weights = {7'd28, 11'd1014, 11'd40,   7'd2};
      4'd2:    cubic_weights = {7'd49, 11'd987,  11'd93,   7'd7};
      4'd3:    cubic_weights = {7'd63, 11'd944,  11'd158,  7'd15};
      4'd4:    cubic_weights = {7'd72, 11'd888,  11'd232,  7'd24};
      4'd5:    cubic_weights = {7'd76, 11'd821,  11'd313,  7'd34};
      4'd6:    cubic_weights = {7'd75, 11'd745,  11'd399,  7'd45};
      4'd7:    cubic_weights = {7'd71, 11'd663,  11'd487,  7'd55};
      4'd8:    cubic_weights = {7'd64, 11'd576,  11'd576,  7'd64};
      4'd9:    cubic_weights = {7'd55, 11'd487,  11'd663,  7'd71};
      4'd10:   cubic_weights = {7'd45, 11'd399,  11'd745,  7'd75};
      4'd11:   cubic_weights = {7'd34, 11'd313,  11'd821,  7'd76};
      4'd12:   cubic_weights = {7'd24, 11'd232,  11'd888,  7'd72};
      4'd13:   cubic_weights = {7'd15, 11'd158,  11'd944,  7'd63};
      4'd14:   cubic_weights = {7'd7,  11'd93,   11'd987,  7'd49};
      default: cubic_weights = {7'd2,  11'd40,   11'd1014, 7'd28};
    endcase
  endfunction

  // SCHEDULE
  // Operands in phases 0 to 7 (one outer and one inner tap of a row each),
  // products one phase later and the row sum one phase after that, so row j
  // is final during phase 2j+4. Its column product is formed in that phase
  // and added in the next, and the column sum is final after phase 11.
  logic        active;
  logic        mac_clk;
  logic        column_clk;
  logic [1:0]  row;
  logic        second_half;
  logic [35:0] row_weights;
  logic [35:0] column_weights;
  logic [1:0]  next_column_row;

  assign active          = s4_valid & ~s4_outside;
  assign row             = phase[2:1];
  assign second_half     = phase[0];
  assign row_weights     = cubic_weights(s4_fs);
  assign column_weights  = cubic_weights(s4_fl);
  assign next_column_row = phase[2:1] - 2'd1;

  ore_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (active & (phase < 6'd12) & ~stall),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  ore_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (active & phase[0] & (phase >= 6'd5) & (phase <= 6'd11) & ~stall),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  // ROW FILTER
  logic [11:0] outer_pixel;
  logic [11:0] inner_pixel;
  logic [6:0]  outer_weight;
  logic [10:0] inner_weight;
  logic [18:0] outer_product;
  logic [21:0] inner_product;
  logic signed [23:0] row_sum;

  // COLUMN FILTER
  // The column product is split at weight bit 6 into two narrower multiplies
  // that are added with the column sum, to keep the multiplier within a cycle.
  logic [10:0]        column_weight;
  logic               column_negate;
  logic signed [23:0] column_product_low;
  logic signed [21:0] column_product_high;
  logic               product_negate;
  logic signed [27:0] column_product;
  logic signed [27:0] column_sum;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_pixel         <= 12'd0;
      inner_pixel         <= 12'd0;
      outer_weight        <= 7'd0;
      inner_weight        <= 11'd0;
      outer_product       <= 19'd0;
      inner_product       <= 22'd0;
      row_sum             <= 24'sd0;
      column_weight       <= 11'd0;
      column_negate       <= 1'b0;
      column_product_low  <= 24'sd0;
      column_product_high <= 22'sd0;
      product_negate      <= 1'b0;
    end else begin
      outer_pixel         <= s4_window[12*(4*row + (second_half ? 3 : 0)) +: 12];
      inner_pixel         <= s4_window[12*(4*row + (second_half ? 2 : 1)) +: 12];
      outer_weight        <= second_half ? row_weights[6:0] : row_weights[35:29];
      inner_weight        <= second_half ? row_weights[17:7] : row_weights[28:18];
      outer_product       <= outer_pixel * outer_weight;
      inner_product       <= inner_pixel * inner_weight;
      row_sum             <= (second_half ? row_sum : 24'sd32) + $signed({2'b00, inner_product})
                             - $signed({5'b00000, outer_product});
      case (next_column_row)
        2'd0:    column_weight <= {4'd0, column_weights[35:29]};
        2'd1:    column_weight <= column_weights[28:18];
        2'd2:    column_weight <= column_weights[17:7];
        default: column_weight <= {4'd0, column_weights[6:0]};
      endcase
      column_negate       <= (next_column_row == 2'd0) | (next_column_row == 2'd3);
      column_product_low  <= $signed(row_sum[23:6]) * $signed({1'b0, column_weight[5:0]});
      column_product_high <= $signed(row_sum[23:6]) * $signed({1'b0, column_weight[10:6]});
      product_negate      <= column_negate;
    end
  end

  assign column_product = {{4{column_product_low[23]}}, column_product_low} + {column_product_high, 6'd0};

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_sum <= 28'sd0;
    end else if (product_negate) begin
      column_sum <= ((phase == 6'd5) ? 28'sd8192 : column_sum) - column_product;
    end else begin
      column_sum <= ((phase == 6'd5) ? 28'sd8192 : column_sum) + column_product;
    end
  end

  // OUTPUT PIXEL
  logic signed [13:0] value;
  logic [11:0]        pixel;
  logic               push;

  assign value = column_sum[27:14];

  assign pixel = value[13] ? 12'd0 : (value[12] ? 12'd4095 : value[11:0]);

  assign push     = slot_end & s4_valid;
  assign pix_push = push;

  ore_out_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (push),
    .push_data   (s4_outside ? cfg_background : pixel),
    .push_last   (s4_last),
    .pix_tready  (pix_tready),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tlast   (pix_tlast),
    .fifo_full_q (fifo_full_q)
  );

endmodule
