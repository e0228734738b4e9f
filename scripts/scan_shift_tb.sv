// Shifts pseudo-random patterns through every scan chain of the netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 100ps;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;        // pattern bits beyond the longest chain
  localparam int CELL_CHECKS = 16;   // last cycles in which every flop is compared

  // Chain lengths, the longest chain and the task check_cells, written from the chain file
  `include "scan_shift_cells.svh"

  localparam int PATTERN = LONGEST + EXTRA;

  logic       clk_core = 1'b0;
  logic       clk_hk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  ortho_engine dut (
    .clk_core   (clk_core),
    .clk_hk     (clk_hk),
    .rst_core_n (1'b1),
    .rst_hk_n   (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks run at the 40 ns shift period. Inputs change at 5 ns into a cycle and outputs are
  // sampled at 15 ns, both while the clocks are low.
  always #20 clk_core = ~clk_core;
  always #20 clk_hk = ~clk_hk;

  // PATTERNS
  // One xorshift stream for each chain, so that two chains of equal length cannot swap unseen
  bit stream [CHAINS][PATTERN];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9e3779b9 * (chain + 1);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream[chain][bit_index] = state[0];
      end
    end
  end

  // COMPARISON
  int compared [CHAINS];
  int port_errors [CHAINS];
  int cell_errors [CHAINS];

  // Bit expected in chain position `position` before rising edge `edge_index`
  function automatic logic expected(int chain, int position, int edge_index);
    return stream[chain][edge_index - 1 - position];
  endfunction

  task automatic check_cell(int chain, int position, int edge_index, logic value);
    if (value !== expected(chain, position, edge_index))
      cell_errors[chain]++;
  endtask

  initial begin
    int errors;

    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      port_errors[chain] = 0;
      cell_errors[chain] = 0;
    end

    for (int edge_index = 0; edge_index <= PATTERN; edge_index++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edge_index < PATTERN ? stream[chain][edge_index] : 1'b0;

      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= chain_length(chain)) begin
          compared[chain]++;
          if (scan_out[chain] !== expected(chain, chain_length(chain) - 1, edge_index))
            port_errors[chain]++;
        end
      end
      if (edge_index > PATTERN - CELL_CHECKS)
        check_cells(edge_index);

      #25;
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared at scan_out[%0d], %0d wrong, %0d flop states wrong",
        chain, chain_length(chain), compared[chain], chain, port_errors[chain], cell_errors[chain]);
      errors += port_errors[chain] + cell_errors[chain];
    end
    $display("scan shift errors %0d", errors);
    $finish;
  end

endmodule
