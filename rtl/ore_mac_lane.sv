// Multiply-accumulate lane of the polynomial stage.
module ore_mac_lane #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [5:0]        phase,
  input  logic              stall,
  input  logic              cell_valid,       // cell in S2
  input  logic [15:0]       term,
  input  logic [23:0]       coef,
  output logic [3:0][47:0]  partial
);

  localparam int PRODUCTS = 80;
  localparam int CYCLE    = (LANES % 4 == 0) ? 1 : (LANES % 2 == 0) ? 2 : 4;  // products until a polynomial repeats
  localparam int GROUP    = 4 / CYCLE;
  localparam int N        = 24;   // coefficient bits
  localparam int M        = 16;   // term bits
  localparam int W        = 48;
  localparam int DIGITS   = M / 2;
  localparam int ROWS     = 9;
  localparam int LEVELS   = 4;
  localparam logic [W-1:0] SIGN_WEIGHTS = W'(64'd0 - (((64'd1 << (2 * DIGITS)) - 64'd1) / 64'd3 << N));

  logic [6:0]                       product_index;
  logic                             fetch_valid;
  logic [1:0]                       fetch_poly;
  logic                             fetch_first;
  logic [15:0]                      term_q;
  logic [23:0]                      coef_q;
  logic                             operand_valid;
  logic [1:0]                       operand_poly;
  logic                             operand_first;
  logic [LEVELS:0][ROWS-1:0][W-1:0] tree;
  logic [W-1:0]                     sum;
  logic [W-1:0]                     carry;
  logic                             product_valid;
  logic [1:0]                       product_poly;
  logic [3:0]                       product_keep;   // one-hot, empty on a first product
  logic [W-1:0]                     base;
  logic [W-1:0]                     merged_sum;
  logic [W-1:0]                     merged_carry;
  logic [W-1:0]                     total;

  // FETCH
  // The first CYCLE products of a cell open one polynomial each.
  assign product_index = 7'(phase) * 7'(LANES) + 7'(LANE);
  assign fetch_valid   = cell_valid && product_index < 7'(PRODUCTS);
  assign fetch_poly    = product_index[1:0];
  assign fetch_first   = phase < 6'(CYCLE);

  logic operand_enable;
  logic operand_clk;

  assign operand_enable = !stall && fetch_valid;

  ore_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_q <= '0;
      coef_q <= '0;
    end else begin
      term_q <= term;
      coef_q <= coef;
    end
  end

  // PARTIAL PRODUCTS
  // Radix-4 Booth rows. Each row is kept unsigned by inverting its sign bit,
  // and the borrowed sign weights and the +1 of every negated row share the
  // last row.
  logic [2*DIGITS:0]   recoded;
  logic [2*DIGITS-1:0] negate_bits;

  assign recoded = {term_q, 1'b0};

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
    assign pick    = (({coef_q[N-1], coef_q} & {(N+1){one}}) | ({coef_q, 1'b0} & {(N+1){two}})) ^ {(N+1){negate}};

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
      sum   <= '0;
      carry <= '0;
    end else begin
      sum   <= tree[LEVELS][0];
      carry <= tree[LEVELS][1];
    end
  end

  // PIPELINE TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_poly  <= '0;
      operand_first <= 1'b0;
      product_valid <= 1'b0;
      product_poly  <= '0;
      product_keep  <= '0;
    end else if (!stall) begin
      operand_valid <= fetch_valid;
      operand_poly  <= fetch_poly;
      operand_first <= fetch_first;
      product_valid <= operand_valid;
      product_poly  <= operand_poly;
      product_keep  <= operand_first ? 4'b0000 : 4'b0001 << operand_poly;
    end
  end

  // MULTIPLIER STAGE 2 AND ACCUMULATE
  // The partial sum is picked by a registered one-hot select, and the three
  // operands are merged to carry-save, so the accumulate path holds a single
  // two-input adder.
  always_comb begin
    base = '0;
    for (int poly = 0; poly < 4; poly++)
      base = base | (partial[poly] & {W{product_keep[poly]}});
  end

  assign merged_sum   = base ^ sum ^ carry;
  assign merged_carry = W'({(base & sum) | (base & carry) | (sum & carry), 1'b0});
  assign total        = merged_sum + merged_carry;

  for (genvar poly = 0; poly < 4; poly++) begin : g_poly
    if (poly % GROUP == LANE % GROUP) begin : g_used
      logic        sum_enable;
      logic        sum_clk;
      logic [47:0] value;

      assign sum_enable = !stall && product_valid && product_poly == 2'(poly);

      ore_clock_gate u_gate (
        .clk         (clk),
        .enable      (sum_enable),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
      );

      always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n)
          value <= '0;
        else
          value <= total;
      end

      assign partial[poly] = value;
    end else begin : g_unused
      assign partial[poly] = '0;
    end
  end

endmodule
