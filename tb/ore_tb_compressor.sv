module ore_tb_compressor (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [15:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  output logic        pix_tready,
  input  int          mode,           // 0 ready, 1 random, 2 stop sweep, 3 stopped, 4 paced
  input  int          ready_rate,     // mode 1: ready in ready_rate of 16 cycles
  input  int          ready_period,   // mode 4: ready in one cycle of every ready_period
  input  logic [31:0] seed
);
  timeunit 1ns;
  timeprecision 1ps;

  // Mode 2 stops the sink after each pixel, starting 0 to 40 cycles after the
  // handshake and lasting one of four lengths, so that every offset into the
  // interval meets every depth of the output FIFO.
  localparam int STOP_LENGTH [4] = '{3, 45, 130, 170};

  logic [31:0] state;
  logic        waiting;
  logic [16:0] held;
  int          taken;
  longint      stop_begin;
  longint      stop_end;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d (%0t): compressor: %s", cycle, $realtime, message);
    $finish;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state = seed ^ 32'hBB67AE85;
      if (state == 0)
        state = 32'd1;
      waiting = 1'b0;
      held = '0;
      taken = 0;
      stop_begin = 0;
      stop_end = 0;
      pix_tready <= 1'b0;
    end else begin
      state = next_random(state);

      // stream rules
      if (waiting && !pix_tvalid)
        fail("pix_tvalid withdrawn before the pixel was taken");
      if (waiting && {pix_tlast, pix_tdata} != held)
        fail($sformatf("pixel changed from %h to %h while waiting", held, {pix_tlast, pix_tdata}));
      if (pix_tvalid && pix_tdata[15:12] != 4'd0)
        fail($sformatf("pix_tdata upper bits set: %h", pix_tdata));
      waiting = pix_tvalid && !pix_tready;
      held = {pix_tlast, pix_tdata};

      if (pix_tvalid && pix_tready) begin
        stop_begin = cycle + 1 + longint'(taken % 41);
        stop_end = stop_begin + longint'(STOP_LENGTH[(taken / 41) % 4]);
        taken++;
      end

      case (mode)
        0: pix_tready <= 1'b1;
        1: pix_tready <= (int'(state[3:0]) < ready_rate);
        2: pix_tready <= !(cycle + 1 >= stop_begin && cycle + 1 < stop_end);
        4: pix_tready <= ((cycle + 1) % longint'(ready_period) == 0);
        default: pix_tready <= 1'b0;
      endcase
    end
  end

endmodule
