// Flop file of the 80 polynomial coefficients.
module ore_coef_file #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   coef_we,
  input  logic [6:0]             coef_windex,
  input  logic [23:0]            coef_wdata,
  input  logic [6:0]             coef_rindex,
  output logic [23:0]            coef_rdata,
  input  logic [5:0]             coef_step,
  output logic [LANES-1:0][23:0] coef_lane
);

  localparam int COUNT = 80;
  localparam int II    = (COUNT + LANES - 1) / LANES;

  wire logic [COUNT-1:0][23:0] word;

  // STORAGE
  // Each word has its own clock gate, so the file holds without enable muxes.
  for (genvar index = 0; index < COUNT; index++) begin : g_word
    logic        write_enable;
    logic        write_clk;
    logic [23:0] value;

    assign write_enable = coef_we && coef_windex == 7'(index);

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
        value <= coef_wdata;
    end

    assign word[index] = value;
  end

  // REGISTER READ-BACK
  always_comb begin
    if (coef_rindex < 7'(COUNT))
      coef_rdata = word[coef_rindex];
    else
      coef_rdata = '0;
  end

  // LANE READ PORTS
  // Lane i reads coefficient step * LANES + i, which is also its product index.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [II-1:0][23:0] entry;

    for (genvar step = 0; step < II; step++) begin : g_step
      if (step * LANES + lane < COUNT) begin : g_used
        assign entry[step] = word[step * LANES + lane];
      end else begin : g_idle
        assign entry[step] = '0;
      end
    end

    always_comb begin
      if (coef_step < 6'(II))
        coef_lane[lane] = entry[coef_step];
      else
        coef_lane[lane] = '0;
    end
  end

endmodule
