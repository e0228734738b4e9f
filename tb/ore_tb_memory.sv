module ore_tb_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [15:0] lreq_data,
  input  logic        lreq_valid,
  output logic        lreq_ready,
  output logic [63:0] fill_tdata,
  output logic        fill_tvalid,
  output logic        fill_tlast,
  input  logic        fill_tready,
  input  int          latency,        // cycles from a taken request to its first beat
  input  int          ready_rate,     // lreq_ready in ready_rate of 16 cycles
  input  int          beat_rate,      // a beat offered in beat_rate of 16 cycles
  input  int          image,          // pixel function of requests taken now
  input  int          last_line,      // highest line a request may name
  input  int          bad_last_line,  // line (count since reset) with a misplaced tlast, -1 for none
  input  logic [31:0] seed,
  output int          lines_taken,
  output int          lines_sent,
  output longint      beats_sent,
  output logic        idle
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [31:0] image;
    logic [15:0] line;
    logic [63:0] due;
  } request_t;

  request_t    pending [$];
  request_t    current;
  logic        sending;
  int          beat;
  int          started;
  logic [31:0] state;
  logic        lreq_waiting;
  logic [15:0] lreq_held;
  int          taken_count;
  int          sent_count;
  longint      beat_count;
  logic        idle_flag;

  assign lines_taken = taken_count;
  assign lines_sent  = sent_count;
  assign beats_sent  = beat_count;
  assign idle        = idle_flag;

  // PIXEL FUNCTION
  function automatic logic [11:0] pixel_value(input int image_id, input int line, input int sample);
    logic [31:0] hash;
    hash = (line * 32'h9E3779B1) ^ (sample * 32'h85EBCA77) ^ (image_id * 32'hC2B2AE3D);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 13);
    return hash[27:16];
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d (%0t): memory controller: %s", cycle, $realtime, message);
    $finish;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending.delete();
      sending = 1'b0;
      beat = 0;
      started = 0;
      state = seed ^ 32'h2545F491;
      if (state == 0)
        state = 32'd1;
      lreq_waiting = 1'b0;
      lreq_held = '0;
      taken_count = 0;
      sent_count = 0;
      beat_count = 0;
      idle_flag = 1'b1;
      lreq_ready <= 1'b0;
      fill_tvalid <= 1'b0;
      fill_tlast <= 1'b0;
      fill_tdata <= '0;
    end else begin
      state = next_random(state);

      // request port rules
      if (lreq_waiting && !lreq_valid)
        fail("lreq_valid withdrawn before the request was taken");
      if (lreq_waiting && lreq_data != lreq_held)
        fail($sformatf("lreq_data changed from %0d to %0d while waiting", lreq_held, lreq_data));
      lreq_waiting = lreq_valid && !lreq_ready;
      lreq_held = lreq_data;

      // take a request
      if (lreq_valid && lreq_ready) begin
        if (int'(lreq_data) > last_line)
          fail($sformatf("line %0d requested beyond the last line %0d", lreq_data, last_line));
        if (pending.size() + int'(sending) + 1 > 32)
          fail("more than 32 lines outstanding");
        pending.push_back('{image: image, line: lreq_data, due: cycle + longint'(latency)});
        taken_count++;
      end
      lreq_ready <= (int'(state[3:0]) < ready_rate);

      // fill beats
      if (fill_tvalid && fill_tready) begin
        beat++;
        beat_count++;
        if (beat == 64) begin
          sending = 1'b0;
          beat = 0;
          sent_count++;
        end
      end
      if (!fill_tvalid || fill_tready) begin
        if (!sending && pending.size() > 0 && longint'(pending[0].due) <= cycle) begin
          current = pending.pop_front();
          sending = 1'b1;
          beat = 0;
          started++;
        end
        if (sending && int'(state[7:4]) < beat_rate) begin
          for (int k = 0; k < 4; k++) begin
            fill_tdata[16*k +: 12] <= pixel_value(int'(current.image), int'(current.line), 4*beat + k);
            fill_tdata[16*k+12 +: 4] <= state[8+4*k +: 4];
          end
          if (started - 1 == bad_last_line)
            fill_tlast <= (beat == 30);
          else
            fill_tlast <= (beat == 63);
          fill_tvalid <= 1'b1;
        end else begin
          fill_tvalid <= 1'b0;
        end
      end
      idle_flag = !sending && pending.size() == 0;
    end
  end

endmodule
