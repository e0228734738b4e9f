// Cycle-exact behavioural reference model of the orthorectification engine.
module ore_model #(
  parameter int LANES = 2,
  parameter bit GUARD_REVISION = 1'b0      // STRIP_CTRL and the eviction guard
) (
  input  logic        clk_core,
  input  logic        clk_hk,
  input  logic        rst_core_n,
  input  logic        rst_hk_n,
  input  logic [63:0] fill_tdata,
  input  logic        fill_tvalid,
  input  logic        fill_tlast,
  output logic        fill_tready,
  output logic [15:0] lreq_data,
  output logic        lreq_valid,
  input  logic        lreq_ready,
  input  logic [63:0] dem_tdata,
  input  logic        dem_tvalid,
  input  logic        dem_tlast,
  output logic        dem_tready,
  output logic [15:0] pix_tdata,
  output logic        pix_tvalid,
  output logic        pix_tlast,
  input  logic        pix_tready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int II = (80 + LANES - 1) / LANES;

  assign scan_out = 8'h00;

  // ARITHMETIC

  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint mul_q14(input longint x, input longint y);
    return sat16((x * y) >>> 14);
  endfunction

  function automatic int clamp_int(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint monomial(input int term, input longint l, input longint p, input longint h);
    longint lp;
    longint ll;
    longint pp;
    longint hh;
    lp = mul_q14(l, p);
    ll = mul_q14(l, l);
    pp = mul_q14(p, p);
    hh = mul_q14(h, h);
    case (term)
      0:       return 16384;
      1:       return l;
      2:       return p;
      3:       return h;
      4:       return lp;
      5:       return mul_q14(l, h);
      6:       return mul_q14(p, h);
      7:       return ll;
      8:       return pp;
      9:       return hh;
      10:      return mul_q14(lp, h);
      11:      return mul_q14(ll, l);
      12:      return mul_q14(l, pp);
      13:      return mul_q14(l, hh);
      14:      return mul_q14(ll, p);
      15:      return mul_q14(pp, p);
      16:      return mul_q14(p, hh);
      17:      return mul_q14(ll, h);
      18:      return mul_q14(pp, h);
      default: return mul_q14(hh, h);
    endcase
  endfunction

  // Floor division of magnitudes, sign of N * Q applied afterwards.
  function automatic longint divide_q20(input longint numerator, input longint denominator);
    longint magnitude_n;
    longint magnitude_d;
    longint quotient;
    magnitude_n = (numerator < 0) ? -numerator : numerator;
    magnitude_d = (denominator < 0) ? -denominator : denominator;
    quotient = (magnitude_n <<< 20) / magnitude_d;
    if ((numerator < 0) != (denominator < 0))
      quotient = -quotient;
    return quotient;
  endfunction

  function automatic logic ratio_outside(input longint numerator, input longint denominator);
    longint magnitude_n;
    longint magnitude_d;
    magnitude_n = (numerator < 0) ? -numerator : numerator;
    magnitude_d = (denominator < 0) ? -denominator : denominator;
    return (magnitude_d == 0) || (magnitude_n >= 4 * magnitude_d);
  endfunction

  function automatic longint position16(input longint quotient, input logic [15:0] scale, input logic [15:0] offset);
    return (quotient * longint'(scale) + (longint'(offset) <<< 20) + 32768) >>> 16;
  endfunction

  function automatic int weight(input logic [3:0] phase, input int tap);
    int row [4];
    case (phase)
      4'd0:    row = '{0, 1024, 0, 0};
      4'd1:    row = '{-28, 1014, 40, -2};
      4'd2:    row = '{-49, 987, 93, -7};
      4'd3:    row = '{-63, 944, 158, -15};
      4'd4:    row = '{-72, 888, 232, -24};
      4'd5:    row = '{-76, 821, 313, -34};
      4'd6:    row = '{-75, 745, 399, -45};
      4'd7:    row = '{-71, 663, 487, -55};
      4'd8:    row = '{-64, 576, 576, -64};
      4'd9:    row = '{-55, 487, 663, -71};
      4'd10:   row = '{-45, 399, 745, -75};
      4'd11:   row = '{-34, 313, 821, -76};
      4'd12:   row = '{-24, 232, 888, -72};
      4'd13:   row = '{-15, 158, 944, -63};
      4'd14:   row = '{-7, 93, 987, -49};
      default: row = '{-2, 40, 1014, -28};
    endcase
    return row[tap];
  endfunction

  function automatic logic [11:0] resample(input logic [191:0] taps, input logic [3:0] line_phase, input logic [3:0] samp_phase);
    longint row_sum;
    longint column_sum;
    longint value;
    column_sum = 0;
    for (int j = 0; j < 4; j++) begin
      row_sum = 0;
      for (int k = 0; k < 4; k++)
        row_sum += longint'(weight(samp_phase, k)) * longint'(taps[12 * (4 * j + k) +: 12]);
      column_sum += longint'(weight(line_phase, j)) * ((row_sum + 32) >>> 6);
    end
    value = (column_sum + 8192) >>> 14;
    if (value < 0)
      value = 0;
    if (value > 4095)
      value = 4095;
    return 12'(value);
  endfunction

  // RESET SYNCHRONIZERS

  logic [1:0] core_reset_sync;
  logic [1:0] hk_reset_sync;
  logic       core_reset_n;
  logic       hk_reset_n;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_reset_sync <= 2'b00;
    else
      core_reset_sync <= {core_reset_sync[0], 1'b1};

  always @(posedge clk_hk or negedge rst_hk_n)
    if (!rst_hk_n)
      hk_reset_sync <= 2'b00;
    else
      hk_reset_sync <= {hk_reset_sync[0], 1'b1};

  assign core_reset_n = scan_mode ? rst_core_n : core_reset_sync[1];
  assign hk_reset_n = scan_mode ? rst_hk_n : hk_reset_sync[1];

  // REGISTER PORT, CLK_HK SIDE

  logic        req_hk;
  logic [1:0]  ack_sync_hk;
  logic        bus_we;       // no reset
  logic [7:0]  bus_addr;     // no reset
  logic [31:0] bus_wdata;    // no reset
  logic        ack_core;
  logic [31:0] read_data;    // no reset
  logic        bus_capture;

  assign bus_capture = reg_req && !req_hk && !reg_ack && !ack_sync_hk[1];

  // reg_rdata is taken as part of the clk_hk side of the handshake, so
  // rst_hk_n clears it to zero like reg_ack.
  always @(posedge clk_hk or negedge hk_reset_n) begin
    if (!hk_reset_n) begin
      req_hk <= 1'b0;
      ack_sync_hk <= 2'b00;
      reg_ack <= 1'b0;
      reg_rdata <= 32'h0;
    end else begin
      ack_sync_hk <= {ack_sync_hk[0], ack_core};
      if (bus_capture)
        req_hk <= 1'b1;
      else if (req_hk && ack_sync_hk[1])
        req_hk <= 1'b0;
      if (req_hk && ack_sync_hk[1]) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_data;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always @(posedge clk_hk)
    if (hk_reset_n && bus_capture) begin
      bus_we <= reg_we;
      bus_addr <= reg_addr;
      bus_wdata <= reg_wdata;
    end

  // SET-UP REGISTERS AND STATUS

  logic [9:0]  grid_setup;
  logic [15:0] last_line;
  logic [11:0] background;
  logic [23:0] lat0;
  logic [23:0] lon0;
  logic [15:0] lat_step;
  logic [15:0] lon_step;
  logic [23:0] lat_off;
  logic [23:0] lon_off;
  logic [15:0] lat_scale;
  logic [15:0] lon_scale;
  logic [15:0] h_off;
  logic [15:0] h_scale;
  logic [15:0] line_off;
  logic [15:0] line_scale;
  logic [15:0] samp_off;
  logic [15:0] samp_scale;
  logic [1:0]  guard;
  logic [23:0] coef [80];

  logic        busy;
  logic        fill_framing;
  logic        dem_framing;
  logic [15:0] cell_count;
  logic [1:0]  req_sync_core;

  int tiles_x;
  int tiles_y;
  int quad_cells;       // D
  int tile_cells;       // 16 D
  int grid_quads;

  // SUBDIV = 3 is stored as written and used as 2.
  assign tiles_x = int'(grid_setup[3:0]) + 1;
  assign tiles_y = int'(grid_setup[7:4]) + 1;
  assign quad_cells = (grid_setup[9:8] == 2'd0) ? 1 : (grid_setup[9:8] == 2'd1) ? 2 : 4;
  assign tile_cells = 16 * quad_cells;
  assign grid_quads = 256 * tiles_x * tiles_y;

  // Unlisted bits read as zero, so the signed 24-bit fields are not sign extended.
  function automatic logic [31:0] register_value(input logic [7:0] address);
    if (address >= 8'h40 && address < 8'h90)
      return {8'h00, coef[7'(address - 8'h40)]};
    case (address)
      8'h01:   return {cell_count, 13'h0, dem_framing, fill_framing, busy};
      8'h02:   return {22'h0, grid_setup};
      8'h03:   return {4'h0, background, last_line};
      8'h04:   return {8'h00, lat0};
      8'h05:   return {8'h00, lon0};
      8'h06:   return {lon_step, lat_step};
      8'h07:   return {8'h00, lat_off};
      8'h08:   return {8'h00, lon_off};
      8'h09:   return {lon_scale, lat_scale};
      8'h0A:   return {h_scale, h_off};
      8'h0B:   return {line_scale, line_off};
      8'h0C:   return {samp_scale, samp_off};
      8'h0D:   return {30'h0, guard};
      default: return 32'h0;
    endcase
  endfunction

  logic reg_access;
  logic setup_write;
  logic guard_write;
  logic start;

  // STRIP_CTRL is written while busy too. The base revision has no such register.
  assign reg_access = req_sync_core[1] && !ack_core;
  assign setup_write = reg_access && bus_we && !busy;
  assign guard_write = GUARD_REVISION && reg_access && bus_we && bus_addr == 8'h0D;
  assign start = setup_write && bus_addr == 8'h00 && bus_wdata[0];

  always @(posedge clk_core)
    if (core_reset_n && reg_access && !bus_we)
      read_data <= register_value(bus_addr);

  // CORE STATE

  int          phase;

  // walk, next cell to issue
  logic        cells_remain;
  int          walk_tile_x;
  int          walk_tile_y;
  int          walk_row;
  int          walk_col;

  // DEM loader
  logic [63:0] dem_memory [256];
  logic [63:0] dem_buffer [2];
  int          dem_count;
  int          dem_accepted;
  int          dem_written;

  // ring
  logic [47:0] strip_memory [2048];    // bank * 256 + address
  logic [64:0] fill_buffer [2];        // {tlast, tdata}
  int          fill_count;
  logic        anchored;
  int          base;
  int          fill_next;
  int          req_next;
  int          outstanding;
  int          discard;
  int          beat;

  // line request buffer, entry 0 on the port
  logic [15:0] lreq_entry [2];
  int          lreq_count;

  // output FIFO
  logic [12:0] fifo_entry [4];         // {tlast, pixel}
  int          fifo_count;
  logic        fifo_full_q;

  // S0: cell issued in phase 0 of this slot
  logic        s0_valid;
  logic        s0_last_in_row;
  logic        s0_last_in_grid;
  int          s0_row;
  int          s0_col;
  int          s0_quad_row;          // a
  int          s0_quad_col;          // b
  logic [63:0] s0_quad;

  // S1
  logic        s1_valid;
  logic        s1_last_in_row;
  logic        s1_last_in_grid;
  longint      s1_lat;
  longint      s1_lon;
  longint      s1_height;

  // S2: term store
  logic        s2_valid;
  logic        s2_last_in_row;
  logic        s2_last_in_grid;
  logic [319:0] s2_terms;

  // S3: polynomial sums
  logic        s3_valid;
  logic        s3_last_in_row;
  logic        s3_last_in_grid;
  logic [191:0] s3_sums;

  // S4: position and read words
  logic        s4_valid;
  logic        s4_last_in_row;
  logic        s4_last_in_grid;
  logic        s4_inside;
  int          s4_line;
  int          s4_samp;
  logic [3:0]  s4_line_phase;
  logic [3:0]  s4_samp_phase;
  logic [191:0] s4_words_low;        // word w0 of window rows 0 to 3
  logic [191:0] s4_words_high;       // word w1 of window rows 0 to 3

  // S5: window
  logic        s5_valid;
  logic        s5_last_in_row;
  logic        s5_last_in_grid;
  logic        s5_inside;
  logic [3:0]  s5_line_phase;
  logic [3:0]  s5_samp_phase;
  logic [191:0] s5_taps;             // p[j][k] at 12 (4 j + k)

  // DECISIONS FROM REGISTER VALUES

  int         window_line [4];
  int         window_low;
  int         window_high;
  int         guarded_low;
  int         word_low;
  int         word_high;
  logic       compare_active;
  logic       hit;
  logic       hold;
  logic       stall;
  logic       restart;
  logic       slot_end;
  logic       push;
  logic       bank_read_cycle;
  logic [7:0] bank_read;
  int         walk_tile;
  int         next_quad;
  int         free_limit;
  logic       issue;
  logic       dem_write;
  logic       fill_remove;
  logic       line_done;
  logic       lreq_load;
  logic       pix_pop;

  int         last_line_int;

  always_comb begin
    last_line_int = int'(last_line);

    window_line[0] = clamp_int(s4_line - 1, 0, last_line_int);
    window_line[1] = s4_line;
    window_line[2] = clamp_int(s4_line + 1, 0, last_line_int);
    window_line[3] = clamp_int(s4_line + 2, 0, last_line_int);
    window_low = window_line[0];
    window_high = window_line[3];
    guarded_low = (window_low > int'(guard)) ? window_low - int'(guard) : 0;
    word_low = clamp_int(s4_samp - 1, 0, 255) / 4;
    word_high = clamp_int(s4_samp + 2, 0, 255) / 4;

    // residency compare, repeated in every cycle of a hold
    compare_active = s4_valid && s4_inside && phase == 0;
    hit = anchored && window_low >= base && window_high < fill_next;
    hold = compare_active && !hit;
    stall = hold || fifo_full_q;
    restart = compare_active && (!anchored || window_low < base || window_low > req_next);

    slot_end = !stall && phase == II - 1;
    push = slot_end && s5_valid;

    // w0 is read in phase 1 and w1 in phase 2, even when both are the same word
    bank_read_cycle = s4_valid && s4_inside && !stall && (phase == 1 || phase == 2);
    bank_read = 8'h00;
    if (bank_read_cycle)
      for (int j = 0; j < 4; j++)
        bank_read[window_line[j] % 8] = 1'b1;

    // cell issue and DEM loader
    walk_tile = walk_tile_y * tiles_x + walk_tile_x;
    next_quad = 256 * walk_tile + 16 * (walk_row / quad_cells) + walk_col / quad_cells;
    free_limit = cells_remain ? 256 * walk_tile + 16 * (walk_row / quad_cells) : grid_quads;
    issue = phase == 0 && !stall && busy && cells_remain && dem_written > next_quad;
    dem_write = dem_count != 0 && dem_written < free_limit + 256 && !issue;

    // fill side
    fill_remove = fill_count != 0 && !restart && (discard != 0 || !bank_read[fill_next % 8]);
    line_done = fill_remove && beat == 63;

    // lreq_ready takes no part in the load, which needs a free entry at the
    // start of the cycle.
    lreq_load = lreq_count < 2 && busy && anchored && !restart
                && req_next < base + 32 && req_next <= last_line_int && outstanding < 32;

    pix_pop = pix_tvalid && pix_tready;
  end

  // CORE DOMAIN

  always @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      req_sync_core <= 2'b00;
      ack_core <= 1'b0;

      grid_setup <= '0;
      last_line <= '0;
      background <= '0;
      lat0 <= '0;
      lon0 <= '0;
      lat_step <= '0;
      lon_step <= '0;
      lat_off <= '0;
      lon_off <= '0;
      lat_scale <= '0;
      lon_scale <= '0;
      h_off <= '0;
      h_scale <= '0;
      line_off <= '0;
      line_scale <= '0;
      samp_off <= '0;
      samp_scale <= '0;
      guard <= '0;
      for (int i = 0; i < 80; i++)
        coef[i] <= '0;

      busy <= 1'b0;
      fill_framing <= 1'b0;
      dem_framing <= 1'b0;
      cell_count <= '0;

      phase <= 0;
      cells_remain <= 1'b0;
      walk_tile_x <= 0;
      walk_tile_y <= 0;
      walk_row <= 0;
      walk_col <= 0;

      dem_count <= 0;
      dem_accepted <= 0;
      dem_written <= 0;
      dem_tready <= 1'b0;

      fill_count <= 0;
      fill_tready <= 1'b0;
      anchored <= 1'b0;
      base <= 0;
      fill_next <= 0;
      req_next <= 0;
      outstanding <= 0;
      discard <= 0;
      beat <= 0;
      lreq_count <= 0;
      lreq_valid <= 1'b0;
      lreq_data <= '0;

      fifo_count <= 0;
      fifo_full_q <= 1'b0;
      pix_tvalid <= 1'b0;
      pix_tdata <= '0;
      pix_tlast <= 1'b0;

      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin : core_cycle
      int          count;
      logic [12:0] queue [4];
      logic [15:0] requests [2];
      int          next_fill_next;
      int          next_discard;
      int          next_outstanding;
      int          next_dem_count;
      int          next_dem_accepted;
      logic        next_busy;
      longint      partial [LANES][4];
      longint      sum [4];
      longint      numerator;
      longint      denominator;
      longint      line16;
      longint      samp16;
      longint      norm_lat;
      longint      norm_lon;
      longint      norm_height;
      int          x;
      int          y;
      int          x_west;
      int          y_north;
      longint      top;
      longint      bottom;
      int          column;
      int          bank;
      int          address;

      // REGISTER ACCESS
      req_sync_core <= {req_sync_core[0], req_hk};
      if (reg_access)
        ack_core <= 1'b1;
      else if (!req_sync_core[1])
        ack_core <= 1'b0;

      if (guard_write)
        guard <= bus_wdata[1:0];

      if (setup_write) begin
        if (bus_addr >= 8'h40 && bus_addr < 8'h90)
          coef[7'(bus_addr - 8'h40)] <= bus_wdata[23:0];
        case (bus_addr)
          8'h02: grid_setup <= bus_wdata[9:0];
          8'h03: begin
            last_line <= bus_wdata[15:0];
            background <= bus_wdata[27:16];
          end
          8'h04: lat0 <= bus_wdata[23:0];
          8'h05: lon0 <= bus_wdata[23:0];
          8'h06: begin
            lat_step <= bus_wdata[15:0];
            lon_step <= bus_wdata[31:16];
          end
          8'h07: lat_off <= bus_wdata[23:0];
          8'h08: lon_off <= bus_wdata[23:0];
          8'h09: begin
            lat_scale <= bus_wdata[15:0];
            lon_scale <= bus_wdata[31:16];
          end
          8'h0A: begin
            h_off <= bus_wdata[15:0];
            h_scale <= bus_wdata[31:16];
          end
          8'h0B: begin
            line_off <= bus_wdata[15:0];
            line_scale <= bus_wdata[31:16];
          end
          8'h0C: begin
            samp_off <= bus_wdata[15:0];
            samp_scale <= bus_wdata[31:16];
          end
          default: ;
        endcase
      end

      // PHASE
      if (!stall)
        phase <= (phase == II - 1) ? 0 : phase + 1;

      // CELL ISSUE
      if (issue) begin
        s0_valid <= 1'b1;
        s0_row <= walk_tile_y * tile_cells + walk_row;
        s0_col <= walk_tile_x * tile_cells + walk_col;
        s0_quad_row <= walk_row % quad_cells;
        s0_quad_col <= walk_col % quad_cells;
        s0_quad <= dem_memory[next_quad % 256];
        s0_last_in_row <= walk_col == tile_cells - 1;
        s0_last_in_grid <= walk_col == tile_cells - 1 && walk_row == tile_cells - 1
                           && walk_tile_x == tiles_x - 1 && walk_tile_y == tiles_y - 1;
        if (walk_col != tile_cells - 1) begin
          walk_col <= walk_col + 1;
        end else begin
          walk_col <= 0;
          if (walk_row != tile_cells - 1) begin
            walk_row <= walk_row + 1;
          end else begin
            walk_row <= 0;
            if (walk_tile_x != tiles_x - 1) begin
              walk_tile_x <= walk_tile_x + 1;
            end else begin
              walk_tile_x <= 0;
              if (walk_tile_y != tiles_y - 1)
                walk_tile_y <= walk_tile_y + 1;
              else
                cells_remain <= 1'b0;
            end
          end
        end
      end

      // SLOT HANDOVER
      if (slot_end) begin
        // S0 to S1, height
        x = 4 * (2 * s0_quad_col + 1) / quad_cells;
        x_west = 8 - x;
        y = 4 * (2 * s0_quad_row + 1) / quad_cells;
        y_north = 8 - y;
        top = longint'(x_west) * longint'($signed(s0_quad[15:0])) + longint'(x) * longint'($signed(s0_quad[31:16]));
        bottom = longint'(x_west) * longint'($signed(s0_quad[47:32])) + longint'(x) * longint'($signed(s0_quad[63:48]));
        s1_valid <= s0_valid;
        s1_last_in_row <= s0_last_in_row;
        s1_last_in_grid <= s0_last_in_grid;
        s1_height <= (longint'(y_north) * top + longint'(y) * bottom + 32) >>> 6;
        s1_lat <= longint'($signed(lat0)) + longint'(s0_row) * longint'($signed(lat_step));
        s1_lon <= longint'($signed(lon0)) + longint'(s0_col) * longint'($signed(lon_step));
        s0_valid <= 1'b0;

        // S1 to S2, monomials
        norm_lat = sat16(((s1_lat - longint'($signed(lat_off))) * longint'(lat_scale)) >>> 16);
        norm_lon = sat16(((s1_lon - longint'($signed(lon_off))) * longint'(lon_scale)) >>> 16);
        norm_height = sat16(((s1_height - longint'($signed(h_off))) * longint'(h_scale)) >>> 8);
        s2_valid <= s1_valid;
        s2_last_in_row <= s1_last_in_row;
        s2_last_in_grid <= s1_last_in_grid;
        for (int t = 0; t < 20; t++)
          s2_terms[16 * t +: 16] <= 16'(monomial(t, norm_lon, norm_lat, norm_height));

        // S2 to S3, products dealt to lanes by index
        for (int lane = 0; lane < LANES; lane++)
          for (int p = 0; p < 4; p++)
            partial[lane][p] = 0;
        for (int i = 0; i < 80; i++)
          partial[i % LANES][i % 4] += longint'($signed(coef[i])) * longint'($signed(s2_terms[16 * (i / 4) +: 16]));
        for (int p = 0; p < 4; p++) begin
          sum[p] = 0;
          for (int lane = 0; lane < LANES; lane++)
            sum[p] += partial[lane][p];
          s3_sums[48 * p +: 48] <= 48'(sum[p]);
        end
        s3_valid <= s2_valid;
        s3_last_in_row <= s2_last_in_row;
        s3_last_in_grid <= s2_last_in_grid;

        // S3 to S4, dividers, scale and offset
        s4_valid <= s3_valid;
        s4_last_in_row <= s3_last_in_row;
        s4_last_in_grid <= s3_last_in_grid;
        numerator = longint'($signed(s3_sums[47:0])) >>> 12;
        denominator = longint'($signed(s3_sums[95:48])) >>> 12;
        if (ratio_outside(numerator, denominator)) begin
          line16 = -16;
        end else begin
          line16 = position16(divide_q20(numerator, denominator), line_scale, line_off);
        end
        numerator = longint'($signed(s3_sums[143:96])) >>> 12;
        denominator = longint'($signed(s3_sums[191:144])) >>> 12;
        if (ratio_outside(numerator, denominator)) begin
          samp16 = -16;
        end else begin
          samp16 = position16(divide_q20(numerator, denominator), samp_scale, samp_off);
        end
        s4_line <= int'(line16 >>> 4);
        s4_samp <= int'(samp16 >>> 4);
        s4_line_phase <= line16[3:0];
        s4_samp_phase <= samp16[3:0];
        s4_inside <= (line16 >>> 4) >= 0 && (line16 >>> 4) <= longint'(last_line)
                     && (samp16 >>> 4) >= 0 && (samp16 >>> 4) <= 255;

        // S4 to S5, window extraction
        s5_valid <= s4_valid;
        s5_last_in_row <= s4_last_in_row;
        s5_last_in_grid <= s4_last_in_grid;
        s5_inside <= s4_inside;
        s5_line_phase <= s4_line_phase;
        s5_samp_phase <= s4_samp_phase;
        for (int j = 0; j < 4; j++)
          for (int k = 0; k < 4; k++) begin
            column = clamp_int(s4_samp - 1 + k, 0, 255);
            if (column / 4 == word_low)
              s5_taps[12 * (4 * j + k) +: 12] <= s4_words_low[48 * j + 12 * (column % 4) +: 12];
            else
              s5_taps[12 * (4 * j + k) +: 12] <= s4_words_high[48 * j + 12 * (column % 4) +: 12];
          end
      end

      // BANK READS
      if (bank_read_cycle)
        for (int j = 0; j < 4; j++) begin
          bank = window_line[j] % 8;
          address = 64 * ((window_line[j] / 8) % 4);
          if (phase == 1)
            s4_words_low[48 * j +: 48] <= strip_memory[256 * bank + address + word_low];
          else
            s4_words_high[48 * j +: 48] <= strip_memory[256 * bank + address + word_high];
        end

      // OUTPUT FIFO
      count = fifo_count;
      for (int i = 0; i < 4; i++)
        queue[i] = fifo_entry[i];
      if (pix_pop) begin
        for (int i = 0; i < 3; i++)
          queue[i] = queue[i + 1];
        count = count - 1;
      end
      if (push) begin
        queue[count] = {s5_last_in_row, s5_inside ? resample(s5_taps, s5_line_phase, s5_samp_phase) : background};
        count = count + 1;
        cell_count <= cell_count + 16'd1;
      end
      for (int i = 0; i < 4; i++)
        fifo_entry[i] <= queue[i];
      fifo_count <= count;
      fifo_full_q <= count >= 3;
      // pix_tdata and pix_tlast keep their last value while the FIFO is empty.
      pix_tvalid <= count != 0;
      if (count != 0) begin
        pix_tdata <= {4'h0, queue[0][11:0]};
        pix_tlast <= queue[0][12];
      end

      next_busy = busy;
      if (push && s5_last_in_grid)
        next_busy = 1'b0;
      if (start)
        next_busy = 1'b1;
      busy <= next_busy;

      // DEM LOADER
      next_dem_count = dem_count;
      next_dem_accepted = dem_accepted;
      if (dem_write) begin
        dem_memory[dem_written % 256] <= dem_buffer[0];
        dem_buffer[0] <= dem_buffer[1];
        dem_written <= dem_written + 1;
        next_dem_count = next_dem_count - 1;
      end
      // The framing check is made against the acceptance count.
      if (dem_tvalid && dem_tready) begin
        if (dem_tlast != (dem_accepted % 256 == 255))
          dem_framing <= 1'b1;
        dem_buffer[next_dem_count] <= dem_tdata;
        next_dem_count = next_dem_count + 1;
        next_dem_accepted = next_dem_accepted + 1;
      end
      if (start) begin
        next_dem_accepted = 0;
        dem_written <= 0;
        dem_framing <= 1'b0;
      end
      dem_count <= next_dem_count;
      dem_accepted <= next_dem_accepted;
      dem_tready <= next_busy && next_dem_count <= 1 && next_dem_accepted < grid_quads;

      // FILL
      next_fill_next = fill_next;
      next_discard = discard;
      next_outstanding = outstanding;
      count = fill_count;
      if (fill_remove) begin
        if (outstanding == 0)
          $error("ore_model: fill beat with no line outstanding");
        // The framing check is made against the beat count at removal.
        if (fill_buffer[0][64] != (beat == 63))
          fill_framing <= 1'b1;
        if (discard == 0) begin
          bank = fill_next % 8;
          address = 64 * ((fill_next / 8) % 4) + beat;
          for (int k = 0; k < 4; k++)
            strip_memory[256 * bank + address][12 * k +: 12] <= fill_buffer[0][16 * k +: 12];
        end
        if (line_done) begin
          if (outstanding != 0)
            next_outstanding = next_outstanding - 1;
          if (discard != 0)
            next_discard = next_discard - 1;
          else
            next_fill_next = (next_fill_next + 1) % 65536;
        end
        beat <= (beat + 1) % 64;
        fill_buffer[0] <= fill_buffer[1];
        count = count - 1;
      end
      if (fill_tvalid && fill_tready) begin
        fill_buffer[count] <= {fill_tlast, fill_tdata};
        count = count + 1;
      end
      fill_count <= count;
      fill_tready <= count <= 1;

      // LINE REQUESTS
      count = lreq_count;
      for (int i = 0; i < 2; i++)
        requests[i] = lreq_entry[i];
      if (lreq_valid && lreq_ready) begin
        requests[0] = requests[1];
        count = count - 1;
      end
      if (lreq_load) begin
        requests[count] = 16'(req_next);
        count = count + 1;
        req_next <= (req_next + 1) % 65536;
        next_outstanding = next_outstanding + 1;
      end
      for (int i = 0; i < 2; i++)
        lreq_entry[i] <= requests[i];
      lreq_count <= count;
      // lreq_data keeps the last request shown while the buffer is empty.
      lreq_valid <= count != 0;
      if (count != 0)
        lreq_data <= requests[0];

      // RING PLACEMENT
      // The compare moves base and restarts in a stalled cycle too. Only then
      // does base follow a held window, so the fill always has a free slot.
      // The guard keeps base up to three lines above the window.
      if (restart) begin
        base <= window_low;
        req_next <= window_low;
        next_fill_next = window_low;
        next_discard = next_discard + (req_next - fill_next);
        anchored <= 1'b1;
      end else if (compare_active && guarded_low > base) begin
        base <= guarded_low;
      end

      // The start moves fill_next up to req_next as it counts the lines in
      // flight into discard, so the restart on the first window does not count
      // them a second time.
      if (start) begin
        next_discard = next_discard + (req_next - next_fill_next);
        next_fill_next = req_next;
        anchored <= 1'b0;
        fill_framing <= 1'b0;
      end
      fill_next <= next_fill_next;
      discard <= next_discard;
      outstanding <= next_outstanding;

      // GRID START
      if (start) begin
        cells_remain <= 1'b1;
        walk_tile_x <= 0;
        walk_tile_y <= 0;
        walk_row <= 0;
        walk_col <= 0;
        cell_count <= '0;
      end
    end
  end

endmodule
