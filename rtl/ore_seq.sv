// Ground-cell sequencer, DEM tile loader and bilinear height (stage S0).
module ore_seq (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [5:0]         phase,
  input  logic               stall,
  input  logic               slot_end,
  input  logic               start,
  input  logic [3:0]         cfg_tiles_x,
  input  logic [3:0]         cfg_tiles_y,
  input  logic [1:0]         cfg_subdiv,
  input  logic [23:0]        cfg_lat0,
  input  logic [23:0]        cfg_lon0,
  input  logic [15:0]        cfg_dlat,
  input  logic [15:0]        cfg_dlon,
  input  logic [63:0]        dem_tdata,
  input  logic               dem_tvalid,
  input  logic               dem_tlast,
  output logic               dem_tready,
  output logic               s0_valid,
  output logic signed [27:0] s0_lat,
  output logic signed [27:0] s0_lon,
  output logic signed [15:0] s0_h,
  output logic               s0_last,
  output logic               seq_running,
  output logic               dem_framing_err
);

  // GRID GEOMETRY
  logic [1:0] shift;        // log2 of D
  logic [5:0] side_last;    // 16D - 1
  logic [1:0] offset_mask;  // D - 1
  logic [8:0] tile_count;   // TX * TY

  assign shift       = (cfg_subdiv == 2'd3) ? 2'd2 : cfg_subdiv;
  assign side_last   = {shift == 2'd2, shift != 2'd0, 4'b1111};
  assign offset_mask = {shift == 2'd2, shift != 2'd0};
  assign tile_count  = ({5'd0, cfg_tiles_x} + 9'd1) * ({5'd0, cfg_tiles_y} + 9'd1);

  // WALK STATE
  // The walk registers name the next cell to issue and move on the issue edge,
  // as the overlap rule needs.
  logic               running_q;
  logic [3:0]         tile_x_q;
  logic [3:0]         tile_y_q;
  logic [7:0]         tile_q;
  logic [5:0]         row_q;
  logic [5:0]         col_q;
  logic signed [27:0] lat_q;
  logic signed [27:0] lon_q;
  logic signed [27:0] lat_top_q;  // latitude of row 0 in this tile row
  logic signed [27:0] lon_row_q;  // longitude of column 0 in this tile

  logic [3:0]  quad_row;
  logic [3:0]  quad_col;
  logic [1:0]  offset_row;
  logic [1:0]  offset_col;
  logic [2:0]  weight_x;
  logic [2:0]  weight_y;
  logic        last_col;
  logic        last_row;
  logic        last_tile_x;
  logic        last_tile;
  logic        last_cell;

  assign quad_row    = 4'(row_q >> shift);
  assign quad_col    = 4'(col_q >> shift);
  assign offset_row  = row_q[1:0] & offset_mask;
  assign offset_col  = col_q[1:0] & offset_mask;
  assign weight_x    = 3'({offset_col, 1'b1} << (2'd2 - shift));
  assign weight_y    = 3'({offset_row, 1'b1} << (2'd2 - shift));
  assign last_col    = col_q == side_last;
  assign last_row    = row_q == side_last;
  assign last_tile_x = tile_x_q == cfg_tiles_x;
  assign last_tile   = last_tile_x && tile_y_q == cfg_tiles_y;
  assign last_cell   = last_col && last_row && last_tile;

  // LOADER COUNTS
  logic [16:0] accepted_q;  // beats accepted since start
  logic [16:0] written_q;   // quads written since start, also the head's global quad
  logic [1:0]  count_q;
  logic        write_ptr_q;
  logic        read_ptr_q;
  logic [63:0] entry0_q;
  logic [63:0] entry1_q;
  logic        dem_tready_q;
  logic        framing_q;

  // CELL ISSUE
  logic        quad_written;
  logic        issue;

  assign quad_written = written_q > {1'b0, tile_q, quad_row, quad_col};
  assign issue        = phase == 6'd0 && !stall && running_q && quad_written;

  // OVERLAP RULE
  logic [16:0] write_limit;  // free_limit + 256
  logic        may_write;
  logic        dem_write;

  assign write_limit = {9'({1'b0, tile_q} + 9'd1), quad_row, 4'b0000};
  assign may_write   = !running_q || written_q < write_limit;
  assign dem_write   = count_q != 2'd0 && may_write && !issue;

  // INPUT BUFFER
  // The ready term is formed for both values of push and selected by it last,
  // so the dem_tvalid pin reaches the ready register through one mux.
  logic        push;
  logic [1:0]  count_kept;      // count after this cycle's write
  logic [16:0] accepted_plus;
  logic        ready_idle;
  logic        ready_push;
  logic        running_next;

  assign push          = dem_tvalid && dem_tready_q;
  assign count_kept    = count_q - {1'b0, dem_write};
  assign accepted_plus = accepted_q + 17'd1;
  assign running_next  = start || (running_q && !(issue && last_cell));
  assign ready_idle    = count_kept <= 2'd1 && (start || accepted_q[16:8] < tile_count);
  assign ready_push    = count_kept == 2'd0 && (start || accepted_plus[16:8] < tile_count);

  logic entry0_clk;
  logic entry1_clk;

  ore_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (push && !write_ptr_q),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  ore_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (push && write_ptr_q),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_q <= '0;
    end else begin
      entry0_q <= dem_tdata;
    end
  end

  always_ff @(posedge entry1_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1_q <= '0;
    end else begin
      entry1_q <= dem_tdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q      <= 2'd0;
      write_ptr_q  <= 1'b0;
      read_ptr_q   <= 1'b0;
      accepted_q   <= 17'd0;
      written_q    <= 17'd0;
      dem_tready_q <= 1'b0;
      framing_q    <= 1'b0;
    end else begin
      count_q      <= count_kept + {1'b0, push};
      dem_tready_q <= running_next && (push ? ready_push : ready_idle);
      framing_q    <= push && (dem_tlast != (accepted_q[7:0] == 8'hFF));
      if (push) begin
        write_ptr_q <= !write_ptr_q;
      end
      if (dem_write) begin
        read_ptr_q <= !read_ptr_q;
      end
      if (start) begin
        accepted_q <= 17'd0;
      end else if (push) begin
        accepted_q <= accepted_plus;
      end
      if (start) begin
        written_q <= 17'd0;
      end else if (dem_write) begin
        written_q <= written_q + 17'd1;
      end
    end
  end

  assign dem_tready      = dem_tready_q;
  assign dem_framing_err = framing_q;

  // DEM BANK
  logic        bank_enable;
  logic [7:0]  bank_addr;
  logic [63:0] bank_rdata;

  assign bank_enable = issue || dem_write;
  assign bank_addr   = issue ? {quad_row, quad_col} : written_q[7:0];

  ore_sram_256x64 u_dem_bank (
    .clk    (clk),
    .enable (bank_enable),
    .write  (dem_write),
    .read   (issue),
    .addr   (bank_addr),
    .wdata  (read_ptr_q ? entry1_q : entry0_q),
    .rdata  (bank_rdata)
  );

  // WALK
  logic signed [27:0] lat_step;
  logic signed [27:0] lon_step;
  logic               walk_clk;

  assign lat_step = lat_q + 28'(signed'(cfg_dlat));
  assign lon_step = lon_q + 28'(signed'(cfg_dlon));

  ore_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start || issue),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= running_next;
    end
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_x_q  <= 4'd0;
      tile_y_q  <= 4'd0;
      tile_q    <= 8'd0;
      row_q     <= 6'd0;
      col_q     <= 6'd0;
      lat_q     <= '0;
      lon_q     <= '0;
      lat_top_q <= '0;
      lon_row_q <= '0;
    end else if (start) begin
      tile_x_q  <= 4'd0;
      tile_y_q  <= 4'd0;
      tile_q    <= 8'd0;
      row_q     <= 6'd0;
      col_q     <= 6'd0;
      lat_q     <= 28'(signed'(cfg_lat0));
      lon_q     <= 28'(signed'(cfg_lon0));
      lat_top_q <= 28'(signed'(cfg_lat0));
      lon_row_q <= 28'(signed'(cfg_lon0));
    end else if (!last_col) begin
      col_q <= col_q + 6'd1;
      lon_q <= lon_step;
    end else if (!last_row) begin
      col_q <= 6'd0;
      row_q <= row_q + 6'd1;
      lat_q <= lat_step;
      lon_q <= lon_row_q;
    end else if (!last_tile_x) begin
      col_q     <= 6'd0;
      row_q     <= 6'd0;
      tile_x_q  <= tile_x_q + 4'd1;
      tile_q    <= tile_q + 8'd1;
      lat_q     <= lat_top_q;
      lon_q     <= lon_step;
      lon_row_q <= lon_step;
    end else begin
      col_q     <= 6'd0;
      row_q     <= 6'd0;
      tile_x_q  <= 4'd0;
      tile_y_q  <= tile_y_q + 4'd1;
      tile_q    <= tile_q + 8'd1;
      lat_q     <= lat_step;
      lat_top_q <= lat_step;
      lon_q     <= 28'(signed'(cfg_lon0));
      lon_row_q <= 28'(signed'(cfg_lon0));
    end
  end

  // ISSUED CELL
  logic               cell_q;
  logic signed [27:0] cell_lat_q;
  logic signed [27:0] cell_lon_q;
  logic [2:0]         cell_x_q;
  logic [2:0]         cell_y_q;
  logic               cell_last_q;
  logic               cell_clk;

  ore_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_q <= 1'b0;
    end else if (issue) begin
      cell_q <= 1'b1;
    end else if (slot_end) begin
      cell_q <= 1'b0;
    end
  end

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_lat_q  <= '0;
      cell_lon_q  <= '0;
      cell_x_q    <= 3'd0;
      cell_y_q    <= 3'd0;
      cell_last_q <= 1'b0;
    end else begin
      cell_lat_q  <= lat_q;
      cell_lon_q  <= lon_q;
      cell_x_q    <= weight_x;
      cell_y_q    <= weight_y;
      cell_last_q <= last_col;
    end
  end

  // QUAD CAPTURE
  // The bank output goes straight into these flops, because its clock-to-output leaves little of the cycle.
  logic [63:0] quad_q;
  logic        quad_clk;

  ore_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (phase == 6'd1 && !stall && cell_q),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_q <= '0;
    end else begin
      quad_q <= bank_rdata;
    end
  end

  // BILINEAR HEIGHT
  // The four work registers hold, by phase: 2 the post products, 3 top and
  // bottom in w0 and w2, 4 their Y products in w1 and w3, 5 the sum in w0.
  // Every step is one two-operand add, so no phase carries a multiplier.
  logic signed [21:0] h00;
  logic signed [21:0] h01;
  logic signed [21:0] h10;
  logic signed [21:0] h11;
  logic [2:0]         weight_x_rest;  // 8 - X
  logic [2:0]         weight_y_rest;  // 8 - Y
  logic               at_products;
  logic               at_sum;
  logic               step_products;
  logic               step_rows;
  logic               step_columns;
  logic               step_sum;
  logic signed [21:0] w0_q;
  logic signed [21:0] w1_q;
  logic signed [21:0] w2_q;
  logic signed [21:0] w3_q;

  assign h00 = 22'(signed'(quad_q[15:0]));
  assign h01 = 22'(signed'(quad_q[31:16]));
  assign h10 = 22'(signed'(quad_q[47:32]));
  assign h11 = 22'(signed'(quad_q[63:48]));

  assign weight_x_rest = 3'd0 - cell_x_q;
  assign weight_y_rest = 3'd0 - cell_y_q;

  // Operand selects use the phase alone and only the clock enables see stall,
  // to keep the hold loop out of the adders.
  assign at_products   = phase == 6'd2;
  assign at_sum        = phase == 6'd5;
  assign step_products = at_products && !stall && cell_q;
  assign step_rows     = phase == 6'd3 && !stall && cell_q;
  assign step_columns  = phase == 6'd4 && !stall && cell_q;
  assign step_sum      = at_sum && !stall && cell_q;

  // Weights 1 to 7 as one add or subtract of two shifted copies
  function automatic logic signed [21:0] scale(input logic signed [21:0] value, input logic [2:0] weight);
    logic signed [21:0] first;
    logic signed [21:0] second;
    first  = '0;
    second = '0;
    case (weight)
      3'd1: first = value;
      3'd2: first = value <<< 1;
      3'd3: begin
        first  = value <<< 1;
        second = value;
      end
      3'd4: first = value <<< 2;
      3'd5: begin
        first  = value <<< 2;
        second = value;
      end
      3'd6: begin
        first  = value <<< 3;
        second = -(value <<< 1);
      end
      3'd7: begin
        first  = value <<< 3;
        second = -value;
      end
      default: first = '0;
    endcase
    return first + second;
  endfunction

  logic signed [21:0] product0;
  logic signed [21:0] product1;
  logic signed [21:0] product2;
  logic signed [21:0] product3;
  logic signed [21:0] sum_left;
  logic signed [21:0] sum_right;

  assign product0  = scale(h00, weight_x_rest);
  assign product1  = at_products ? scale(h01, cell_x_q) : scale(w0_q, weight_y_rest);
  assign product2  = scale(h10, weight_x_rest);
  assign product3  = at_products ? scale(h11, cell_x_q) : scale(w2_q, cell_y_q);
  assign sum_left  = (at_sum ? w3_q : w0_q) + w1_q;
  assign sum_right = w2_q + w3_q;

  logic w0_clk;
  logic w1_clk;
  logic w2_clk;
  logic w3_clk;

  ore_clock_gate u_w0_gate (
    .clk         (clk),
    .enable      (step_products || step_rows || step_sum),
    .test_enable (scan_en),
    .gated_clk   (w0_clk)
  );

  ore_clock_gate u_w1_gate (
    .clk         (clk),
    .enable      (step_products || step_columns),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  ore_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (step_products || step_rows),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  ore_clock_gate u_w3_gate (
    .clk         (clk),
    .enable      (step_products || step_columns),
    .test_enable (scan_en),
    .gated_clk   (w3_clk)
  );

  always_ff @(posedge w0_clk or negedge rst_n) begin
    if (!rst_n) begin
      w0_q <= '0;
    end else if (at_products) begin
      w0_q <= product0;
    end else begin
      w0_q <= sum_left;
    end
  end

  always_ff @(posedge w1_clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_q <= '0;
    end else begin
      w1_q <= product1;
    end
  end

  always_ff @(posedge w2_clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_q <= '0;
    end else if (at_products) begin
      w2_q <= product2;
    end else begin
      w2_q <= sum_right;
    end
  end

  always_ff @(posedge w3_clk or negedge rst_n) begin
    if (!rst_n) begin
      w3_q <= '0;
    end else begin
      w3_q <= product3;
    end
  end

  // Rounding adds 32 before the shift, which is an increment of the kept bits by bit 5
  logic signed [15:0] height;

  assign height = w0_q[21:6] + {15'd0, w0_q[5]};

  // S0 OUTPUT
  logic out_clk;

  ore_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (slot_end && cell_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (slot_end) begin
      s0_valid <= cell_q;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_lat  <= '0;
      s0_lon  <= '0;
      s0_h    <= '0;
      s0_last <= 1'b0;
    end else begin
      s0_lat  <= cell_lat_q;
      s0_lon  <= cell_lon_q;
      s0_h    <= height;
      s0_last <= cell_last_q;
    end
  end

  assign seq_running = running_q || cell_q;

endmodule
