// Strip manager: source line ring, line requests, fill path and window reads (S4).
module ore_strip #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   phase,
  input  logic         stall,
  input  logic         slot_end,
  input  logic         start,
  input  logic         busy,
  input  logic [15:0]  cfg_last_line,
  input  logic [1:0]   cfg_guard,

  input  logic         s3_valid,
  input  logic         s3_outside,
  input  logic [15:0]  s3_line,
  input  logic [3:0]   s3_fl,
  input  logic [7:0]   s3_samp,
  input  logic [3:0]   s3_fs,
  input  logic         s3_last,
  input  logic         s3_load_valid,     // S3 registers at the next slot_end
  input  logic         s3_load_outside,
  input  logic [15:0]  s3_load_line,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  fill_tdata,   // upper four bits of each lane ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         fill_tvalid,
  input  logic         fill_tlast,
  output logic         fill_tready,

  output logic [15:0]  lreq_data,
  output logic         lreq_valid,
  input  logic         lreq_ready,

  output logic         hold,
  output logic         fill_framing_err,
  output logic         strip_busy,

  output logic         s4_valid,
  output logic         s4_outside,
  output logic         s4_last,
  output logic [3:0]   s4_fl,
  output logic [3:0]   s4_fs,
  output logic [191:0] s4_window    // pixel (row j, column k) at bits 12(4j+k) up
);

  localparam int II = (80 + LANES - 1) / LANES;

  // RING STATE
  logic [15:0] base;
  logic [15:0] fill_next;
  logic [16:0] fill_top;         // fill_next - 2, signed
  logic [15:0] req_next;
  logic        anchored;
  logic [5:0]  outstanding;
  logic [5:0]  discard;
  logic [5:0]  beat;

  // PHASE DECODE
  logic phase_first;
  logic phase_last;
  logic phase_read;
  logic phase_read0;
  logic phase_capture0;
  logic phase_capture1;

  assign phase_first    = (phase == 6'd0);
  assign phase_last     = (phase == 6'(II - 1));
  assign phase_read     = (phase == 6'd1) | (phase == 6'd2);
  assign phase_read0    = (phase == 6'd1);
  assign phase_capture0 = (phase == 6'd2);
  assign phase_capture1 = (phase == 6'd3);

  // RESIDENCY COMPARE
  // The window limits lo = clamp(l-1) and hi = clamp(l+2) are not formed here.
  // lo >= base is tested as l > base (or base = 0), and hi < fill_next as
  // l < fill_next - 2 (or last line < fill_next). hold and restart are both
  // registered, so these terms of the current cycle only feed the checks below.
  logic compare;
  logic lo_ge_base;
  logic hi_lt_fill;

  assign compare    = phase_first & s3_valid & ~s3_outside;
  assign lo_ge_base = (base == 16'd0) | (s3_line > base);
  assign hi_lt_fill = (~fill_top[16] & (s3_line < fill_top[15:0])) | (cfg_last_line < fill_next);

  // RESTART AND BASE UPDATE
  logic [15:0] lo;
  logic [16:0] line_ahead;
  logic        jump;
  logic        restart;          // flop, see REGISTERED RESTART
  logic [15:0] lo_guarded;
  logic [16:0] base_guarded;
  logic        guard_above_base;
  logic [15:0] base_kept;

  assign lo         = (s3_line == 16'd0) ? 16'd0 : s3_line - 16'd1;
  assign line_ahead = {1'b0, s3_line} - {1'b0, req_next};
  assign jump       = ~line_ahead[16] & (line_ahead[15:0] > 16'd1);

  // Without a guard lo is never below base when no restart happens, so the
  // max() reduces to lo and its comparator drops out for a guard of zero.
  // With a guard, lo - GUARD > base is tested as l > base + GUARD + 1, whose
  // sum comes from registers only.
  assign lo_guarded       = (lo > {14'd0, cfg_guard}) ? lo - {14'd0, cfg_guard} : 16'd0;
  assign base_guarded     = {1'b0, base} + {15'd0, cfg_guard} + 17'd1;
  assign guard_above_base = (cfg_guard == 2'd0) | ({1'b0, s3_line} > base_guarded);
  assign base_kept        = guard_above_base ? lo_guarded : base;

  // READ PLAN
  // Loaded in every cycle of phase 0 from the stable S3 registers, so a stall
  // in phase 0 reloads the same values and needs no enable term.
  logic        plan_reads;
  logic [7:0]  plan_used;
  logic [15:0] plan_slot;        // bank k at bits 2k+1:2k
  logic [5:0]  plan_word0;
  logic [5:0]  plan_word1;
  logic [7:0]  plan_row_pair;    // row j at bits 2j+1:2j
  logic [11:0] plan_column;      // column k at bits 3k+2:3k, {word, pixel}

  logic [4:0]  row_line [4];
  logic [7:0]  column [4];
  logic [7:0]  used_next;
  logic [15:0] slot_next;
  logic [7:0]  row_pair_next;
  logic [11:0] column_next;
  logic        line_at_top;
  logic        line_at_last;
  logic        line_before_last;

  assign line_at_top      = (s3_line == 16'd0);
  assign line_at_last     = (s3_line == cfg_last_line);
  assign line_before_last = ({1'b0, s3_line} + 17'd1 == {1'b0, cfg_last_line});

  assign row_line[0] = line_at_top ? 5'd0 : s3_line[4:0] - 5'd1;
  assign row_line[1] = s3_line[4:0];
  assign row_line[2] = line_at_last ? s3_line[4:0] : s3_line[4:0] + 5'd1;
  assign row_line[3] = line_at_last ? s3_line[4:0] : (line_before_last ? s3_line[4:0] + 5'd1 : s3_line[4:0] + 5'd2);

  assign column[0] = (s3_samp == 8'd0) ? 8'd0 : s3_samp - 8'd1;
  assign column[1] = s3_samp;
  assign column[2] = (s3_samp == 8'd255) ? 8'd255 : s3_samp + 8'd1;
  assign column[3] = (s3_samp >= 8'd254) ? 8'd255 : s3_samp + 8'd2;

  for (genvar k = 0; k < 8; k++) begin : g_plan_bank
    logic [3:0] row_match;

    for (genvar j = 0; j < 4; j++) begin : g_row
      assign row_match[j] = (row_line[j][2:0] == 3'(k));
    end

    // Rows that share a bank carry the same line, so any match gives the slot.
    assign used_next[k]        = |row_match;
    assign slot_next[2*k +: 2] = row_match[0] ? row_line[0][4:3] :
                                 row_match[1] ? row_line[1][4:3] :
                                 row_match[2] ? row_line[2][4:3] : row_line[3][4:3];
  end

  for (genvar j = 0; j < 4; j++) begin : g_plan_row
    assign row_pair_next[2*j +: 2] = row_line[j][1:0];
  end

  for (genvar k = 0; k < 4; k++) begin : g_plan_column
    assign column_next[3*k +: 3] = {column[k][7:2] != column[0][7:2], column[k][1:0]};
  end

  logic plan_clk;

  ore_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (phase_first),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_reads    <= 1'b0;
      plan_used     <= 8'd0;
      plan_slot     <= 16'd0;
      plan_word0    <= 6'd0;
      plan_word1    <= 6'd0;
      plan_row_pair <= 8'd0;
      plan_column   <= 12'd0;
    end else begin
      plan_reads    <= s3_valid & ~s3_outside;
      plan_used     <= used_next;
      plan_slot     <= slot_next;
      plan_word0    <= column[0][7:2];
      plan_word1    <= column[3][7:2];
      plan_row_pair <= row_pair_next;
      plan_column   <= column_next;
    end
  end

  // FILL BUFFER
  logic [48:0] fill_entry0;      // {tlast, four pixels}
  logic [48:0] fill_entry1;
  logic        fill_write_ptr;
  logic        fill_read_ptr;
  logic [1:0]  fill_count;
  logic        fill_accept;
  logic [48:0] fill_beat;
  logic [48:0] fill_head;
  logic        fill_entry0_clk;
  logic        fill_entry1_clk;

  assign fill_accept = fill_tvalid & fill_tready;
  assign fill_beat   = {fill_tlast, fill_tdata[59:48], fill_tdata[43:32], fill_tdata[27:16], fill_tdata[11:0]};
  assign fill_head   = fill_read_ptr ? fill_entry1 : fill_entry0;

  ore_clock_gate u_fill_entry0_gate (
    .clk         (clk),
    .enable      (fill_accept & ~fill_write_ptr),
    .test_enable (scan_en),
    .gated_clk   (fill_entry0_clk)
  );

  ore_clock_gate u_fill_entry1_gate (
    .clk         (clk),
    .enable      (fill_accept & fill_write_ptr),
    .test_enable (scan_en),
    .gated_clk   (fill_entry1_clk)
  );

  always_ff @(posedge fill_entry0_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_entry0 <= 49'd0;
    end else begin
      fill_entry0 <= fill_beat;
    end
  end

  always_ff @(posedge fill_entry1_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_entry1 <= 49'd0;
    end else begin
      fill_entry1 <= fill_beat;
    end
  end

  // READ SLOTS
  // read_due marks the banks read in phases 1 and 2. It is a flop loaded from
  // the phase and read plan that this edge loads, so that the bank enables and
  // the fill's bank test start at registers.
  logic [7:0] read_due;
  logic [7:0] read_due_new;

  always_comb begin
    if (stall | phase_read0) begin
      read_due_new = read_due;
    end else if (phase_first) begin
      read_due_new = used_next & {8{s3_valid & ~s3_outside}};
    end else begin
      read_due_new = 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_due <= 8'd0;
    end else begin
      read_due <= read_due_new;
    end
  end

  // FILL REMOVAL
  // A bank read wins over the fill beat. The fill tests the read slot without
  // stall, because stall is only ever high in phase 0 (hold is formed there and
  // fifo_full_q can only rise at a push, which ends phase II-1) while reads fall
  // in phases 1 and 2. This keeps stall out of the fill logic and the loop short.
  logic [2:0] fill_bank;
  logic       discard_active;
  logic       bank_taken;
  logic       fill_due;          // head beat leaves unless a restart happens
  logic       fill_pop;
  logic       fill_store;
  logic       beat_last;
  logic       line_end;

  assign fill_bank      = fill_next[2:0];
  assign discard_active = (discard != 6'd0);
  assign bank_taken     = read_due[fill_bank] & ~discard_active;
  assign fill_due       = (fill_count != 2'd0) & ~bank_taken;
  assign fill_pop       = fill_due & ~restart;
  assign fill_store     = fill_pop & ~discard_active;
  assign beat_last      = (beat == 6'd63);
  assign line_end       = fill_pop & beat_last;

  assign fill_framing_err = fill_pop & (fill_head[48] ^ beat_last);

  logic [1:0] fill_count_next;

  assign fill_count_next = fill_count + {1'b0, fill_accept} - {1'b0, fill_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count     <= 2'd0;
      fill_write_ptr <= 1'b0;
      fill_read_ptr  <= 1'b0;
      fill_tready    <= 1'b0;
    end else begin
      fill_count     <= fill_count_next;
      fill_write_ptr <= fill_write_ptr ^ fill_accept;
      fill_read_ptr  <= fill_read_ptr ^ fill_pop;
      fill_tready    <= (fill_count_next <= 2'd1);
    end
  end

  // LINE REQUESTS
  // lreq_valid and lreq_data are the head of a two-entry buffer and the spare
  // entry sits behind it. lreq_ready only steers these registers, so the load
  // decision and the ring counters start at registers.
  logic        lreq_spare_valid;
  logic [15:0] lreq_spare_data;
  logic        lreq_room;
  logic        lreq_load;
  logic        lreq_head_open;

  assign lreq_room      = ({1'b0, req_next} < {1'b0, base} + 17'd32);
  assign lreq_load      = ~lreq_spare_valid & busy & anchored & ~restart & lreq_room
                        & (req_next <= cfg_last_line) & (outstanding < 6'd32);
  assign lreq_head_open = ~lreq_valid | lreq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lreq_valid <= 1'b0;
    end else if (lreq_head_open) begin
      lreq_valid <= lreq_spare_valid | lreq_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lreq_data <= 16'd0;
    end else if (lreq_head_open & lreq_spare_valid) begin
      lreq_data <= lreq_spare_data;
    end else if (lreq_head_open & lreq_load) begin
      lreq_data <= req_next;
    end
  end

  // The spare data is loaded with every request, whether or not the head
  // takes it, so that its enable does not wait for lreq_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lreq_spare_valid <= 1'b0;
      lreq_spare_data  <= 16'd0;
    end else begin
      lreq_spare_valid <= ~lreq_head_open & (lreq_spare_valid | lreq_load);
      if (lreq_load) begin
        lreq_spare_data <= req_next;
      end
    end
  end

  // RING UPDATE
  // line_end and lreq_load only pick between values prepared in parallel.
  logic        line_stored;
  logic        line_store_due;    // a line is stored unless a restart happens
  logic        line_dropped;
  logic [5:0]  inflight;
  logic [16:0] lo_top;
  logic [16:0] req_top;
  logic [15:0] fill_next_kept;
  logic [16:0] fill_top_kept;
  logic [15:0] fill_next_held;
  logic [15:0] fill_next_plus;
  logic [15:0] fill_next_stepped;
  logic [16:0] fill_top_held;
  logic [16:0] fill_top_plus;
  logic [16:0] fill_top_stepped;
  logic [5:0]  discard_held;
  logic [5:0]  discard_after_drop;
  logic [5:0]  discard_after_store;
  logic [5:0]  discard_next;
  logic [5:0]  outstanding_next;
  logic [15:0] req_next_held;
  logic [15:0] base_new;
  logic [15:0] fill_next_new;
  logic [16:0] fill_top_new;
  logic        anchored_new;

  assign line_stored    = line_end & ~discard_active;
  assign line_store_due = fill_due & beat_last & ~discard_active;
  assign line_dropped   = line_end & discard_active;
  assign inflight       = req_next[5:0] - fill_next[5:0];
  assign lo_top         = {1'b0, lo} - 17'd2;
  assign req_top        = {1'b0, req_next} - 17'd2;

  // A start turns the lines still due from the previous grid into discards and
  // moves fill_next up to req_next, so that the first restart does not count
  // them a second time.
  assign fill_next_kept    = start ? req_next : fill_next;
  assign fill_top_kept     = start ? req_top : fill_top;
  assign fill_next_held    = restart ? lo : fill_next_kept;
  assign fill_top_held     = restart ? lo_top : fill_top_kept;
  assign fill_next_plus    = fill_next + 16'd1;
  assign fill_top_plus     = fill_top + 17'd1;
  assign fill_next_stepped = start ? req_next : fill_next_plus;
  assign fill_top_stepped  = start ? req_top : fill_top_plus;

  // A line that ends in the start cycle is stored, so it leaves the in-flight count.
  assign discard_held        = (restart | start) ? discard + inflight : discard;
  assign discard_after_drop  = (start ? discard + inflight : discard) - 6'd1;
  assign discard_after_store = start ? discard + inflight - 6'd1 : discard;

  always_comb begin
    if (line_dropped) begin
      discard_next = discard_after_drop;
    end else if (line_stored) begin
      discard_next = discard_after_store;
    end else begin
      discard_next = discard_held;
    end
  end

  always_comb begin
    if (lreq_load & ~line_end) begin
      outstanding_next = outstanding + 6'd1;
    end else if (line_end & ~lreq_load) begin
      outstanding_next = outstanding - 6'd1;
    end else begin
      outstanding_next = outstanding;
    end
  end

  assign req_next_held = restart ? lo : req_next;
  assign base_new      = restart ? lo : (compare ? base_kept : base);
  assign fill_next_new = line_stored ? fill_next_stepped : fill_next_held;
  assign fill_top_new  = line_stored ? fill_top_stepped : fill_top_held;
  assign anchored_new  = restart | (anchored & ~start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base        <= 16'd0;
      fill_next   <= 16'd0;
      fill_top    <= 17'h1fffe;
      req_next    <= 16'd0;
      anchored    <= 1'b0;
      outstanding <= 6'd0;
      discard     <= 6'd0;
      beat        <= 6'd0;
    end else begin
      base        <= base_new;
      fill_next   <= fill_next_new;
      fill_top    <= fill_top_new;
      req_next    <= lreq_load ? req_next + 16'd1 : req_next_held;
      anchored    <= anchored_new;
      outstanding <= outstanding_next;
      discard     <= discard_next;
      beat        <= beat + {5'd0, fill_pop};
    end
  end

  // REGISTERED HOLD
  // hold is a flop loaded with the compare of the next cycle, formed on the
  // cell, phase and ring state that this edge loads, so that stall starts at
  // registers. The cell is picked by phase alone, which is exact whenever the
  // next cycle is in phase 0. Restart only picks the result, because a compare
  // without restart leaves lo >= base and after a restart only the last-line
  // term can hit. cfg_last_line cannot change while a cell is in S4, since
  // set-up writes are refused while the engine is busy.
  // A start clears the hit, so the fill compares take the ring registers
  // before the start select. start comes late through busy and the register
  // decode, and this keeps it to the last gates.
  logic        phase_first_new;
  logic        cell_valid_new;
  logic        cell_outside_new;
  logic [15:0] line_new;
  logic        lo_ge_base_kept;
  logic        lo_ge_base_new;
  logic        hi_lt_fill_kept;
  logic        hi_lt_fill_stepped;
  logic        hit_kept;
  logic        hit_new;
  logic        hold_q;

  assign phase_first_new    = slot_end | (stall & phase_first);
  assign cell_valid_new     = phase_last ? s3_load_valid : s3_valid;
  assign cell_outside_new   = phase_last ? s3_load_outside : s3_outside;
  assign line_new           = phase_last ? s3_load_line : s3_line;
  assign lo_ge_base_kept    = (base == 16'd0) | (line_new > base);
  assign lo_ge_base_new     = compare | lo_ge_base_kept;
  assign hi_lt_fill_kept    = (~fill_top[16] & (line_new < fill_top[15:0])) | (cfg_last_line < fill_next);
  assign hi_lt_fill_stepped = (~fill_top_plus[16] & (line_new < fill_top_plus[15:0])) | (cfg_last_line < fill_next_plus);
  assign hit_kept           = anchored & ~start & lo_ge_base_new & (line_store_due ? hi_lt_fill_stepped : hi_lt_fill_kept);
  assign hit_new            = restart ? (cfg_last_line < lo) : hit_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= phase_first_new & cell_valid_new & ~cell_outside_new & ~hit_new;
    end
  end

  assign hold = hold_q;

  // REGISTERED RESTART
  // restart is loaded the same way, so that the fill's pop and the bank write
  // enables start at a register. A compare in this cycle can only be followed
  // by a compare of the same window, and that one restarts only after a start,
  // because this compare leaves base <= lo and l <= req_next + 1. Without a
  // compare base keeps its value and req_next steps only on a request load,
  // which does not depend on lreq_ready.
  logic [16:0] req_next_plus1;
  logic [16:0] req_next_plus2;
  logic        jump_kept;
  logic        jump_stepped;
  logic        restart_due;

  assign req_next_plus1 = {1'b0, req_next} + 17'd1;
  assign req_next_plus2 = {1'b0, req_next} + 17'd2;
  assign jump_kept      = ({1'b0, line_new} > req_next_plus1);
  assign jump_stepped   = ({1'b0, line_new} > req_next_plus2);
  assign restart_due    = ~anchored | (~compare & (~lo_ge_base_kept | (lreq_load ? jump_stepped : jump_kept)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= phase_first_new & cell_valid_new & ~cell_outside_new & ~restart & (restart_due | start);
    end
  end

  // REGISTER CHECKS
  // hold_q, restart and read_due must equal their combinational forms on this
  // cycle's registers, the compare as the specification states it and the read
  // slots of the plan. The reset term keeps the checks quiet before the first
  // reset.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    assert (!rst_n || hold_q == (compare & ~(anchored & lo_ge_base & hi_lt_fill)));
    assert (!rst_n || restart == (compare & (~anchored | ~lo_ge_base | jump)));
    assert (!rst_n || read_due == (plan_used & {8{plan_reads & phase_read}}));
  end
  /* verilator lint_on SYNCASYNCNET */

  // STRIP BANKS
  logic [7:0]  bank_read;
  logic [7:0]  bank_write;
  logic [5:0]  read_word;
  logic [7:0]  fill_address;
  logic [47:0] bank_rdata [8];
  logic [47:0] capture [8];

  assign read_word    = phase[1] ? plan_word1 : plan_word0;
  assign fill_address = {fill_next[4:3], beat};

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic        capture_clk;
    logic [47:0] captured;

    assign bank_read[k]  = read_due[k] & ~stall;
    assign bank_write[k] = fill_store & (fill_bank == 3'(k));

    ore_sram_256x48 u_sram (
      .clk    (clk),
      .enable (bank_read[k] | bank_write[k]),
      .write  (bank_write[k]),
      .read   (bank_read[k]),
      .addr   (read_due[k] ? {plan_slot[2*k +: 2], read_word} : fill_address),
      .wdata  (fill_head[47:0]),
      .rdata  (bank_rdata[k])
    );

    // Capture flops take A_DOUT with nothing in between, because the macro's
    // clock-to-output leaves no room for a mux.
    ore_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (plan_reads & plan_used[k] & (phase_capture0 | phase_capture1) & ~stall),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= 48'd0;
      end else begin
        captured <= bank_rdata[k];
      end
    end

    assign capture[k] = captured;
  end

  // PAIR SELECT AND FIRST WORD
  logic [47:0] pair_word [4];
  logic [47:0] first_word [4];
  logic        first_word_clk;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_word[p] = plan_used[p + 4] ? capture[p + 4] : capture[p];
  end

  ore_clock_gate u_first_word_gate (
    .clk         (clk),
    .enable      (plan_reads & phase_capture1 & ~stall),
    .test_enable (scan_en),
    .gated_clk   (first_word_clk)
  );

  always_ff @(posedge first_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        first_word[p] <= 48'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        first_word[p] <= pair_word[p];
      end
    end
  end

  // WINDOW EXTRACTION
  // Columns are picked on each pair bus first, since the pick is the same for
  // every row, and the rows are then routed from the pairs.
  logic [95:0]  pair_both [4];
  logic [47:0]  pair_pixels [4];
  logic [191:0] window;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_both[p] = {pair_word[p], first_word[p]};
      for (int k = 0; k < 4; k++) begin
        pair_pixels[p][12*k +: 12] = pair_both[p][12*plan_column[3*k +: 3] +: 12];
      end
    end
    for (int j = 0; j < 4; j++) begin
      window[48*j +: 48] = pair_pixels[plan_row_pair[2*j +: 2]];
    end
  end

  // S4 OUTPUT REGISTERS
  logic output_clk;
  logic window_clk;

  ore_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (slot_end),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  ore_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (slot_end & plan_reads),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid   <= 1'b0;
      s4_outside <= 1'b0;
      s4_last    <= 1'b0;
      s4_fl      <= 4'd0;
      s4_fs      <= 4'd0;
    end else begin
      s4_valid   <= s3_valid;
      s4_outside <= s3_outside;
      s4_last    <= s3_last;
      s4_fl      <= s3_fl;
      s4_fs      <= s3_fs;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_window <= 192'd0;
    end else begin
      s4_window <= window;
    end
  end

  assign strip_busy = s4_valid;

endmodule
