// Output pixel FIFO, four entries, with the head held in the port registers.
module ore_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [11:0] push_data,
  input  logic        push_last,
  input  logic        pix_tready,
  output logic [15:0] pix_tdata,
  output logic        pix_tvalid,
  output logic        pix_tlast,
  output logic        fifo_full_q
);

  // QUEUE BEHIND THE HEAD
  logic [12:0] queue [3];        // {last, pixel}, oldest in entry 0
  logic [1:0]  queue_count;
  logic [11:0] head_data;
  logic        head_advance;
  logic        queue_shift;
  logic [1:0]  queue_count_next;
  logic [2:0]  count_next;

  assign head_advance = ~pix_tvalid | pix_tready;
  assign queue_shift  = head_advance & (queue_count != 2'd0);

  always_comb begin
    queue_count_next = queue_count;
    if (queue_shift) begin
      queue_count_next = queue_count - 2'd1 + {1'b0, push};
    end else if (push & ~head_advance) begin
      queue_count_next = queue_count + 2'd1;
    end
  end

  assign count_next = {2'd0, pix_tvalid} + {1'b0, queue_count} + {2'd0, push} - {2'd0, pix_tvalid & pix_tready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        queue[i] <= 13'd0;
      end
      queue_count <= 2'd0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (queue_shift) begin
          if (push && queue_count == 2'(i + 1)) begin
            queue[i] <= {push_last, push_data};
          end else if (i < 2) begin
            queue[i] <= queue[i + 1];
          end
        end else if (push && !head_advance && queue_count == 2'(i)) begin
          queue[i] <= {push_last, push_data};
        end
      end
      queue_count <= queue_count_next;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tvalid <= 1'b0;
      pix_tlast  <= 1'b0;
      head_data  <= 12'd0;
    end else if (head_advance) begin
      if (queue_count != 2'd0) begin
        pix_tvalid <= 1'b1;
        pix_tlast  <= queue[0][12];
        head_data  <= queue[0][11:0];
      end else begin
        pix_tvalid <= push;
        if (push) begin
          pix_tlast <= push_last;
          head_data <= push_data;
        end
      end
    end
  end

  assign pix_tdata = {4'd0, head_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_full_q <= 1'b0;
    end else begin
      fifo_full_q <= (count_next >= 3'd3);
    end
  end

endmodule
