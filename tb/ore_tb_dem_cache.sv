module ore_tb_dem_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic [63:0] dem_tdata,
  output logic        dem_tvalid,
  output logic        dem_tlast,
  input  logic        dem_tready,
  input  int          epoch,          // a change starts the tile sequence of a grid
  input  int          tiles_x,
  input  int          tiles_y,
  input  int          terrain,
  input  int          beat_rate,      // a beat offered in beat_rate of 16 cycles
  input  int          tile_pause,     // idle cycles before each tile
  input  int          bad_last_tile,  // tile whose tlast is misplaced, -1 for none
  input  logic [31:0] seed,
  output int          beats_sent,
  output logic        done
);
  timeunit 1ns;
  timeprecision 1ps;

  int          seen_epoch;
  logic        running;
  int          beat;
  int          total;
  int          pause;
  int          columns;
  logic [31:0] state;
  int          sent_count;

  assign beats_sent = sent_count;
  assign done = !running;

  // TERRAIN
  // Post (x, y) is the grid corner at quad column x and quad row y.
  function automatic int post_height(input int terrain_id, input int x, input int y);
    logic [31:0] hash;
    int          triangle;
    hash = (x * 32'h9E3779B1) ^ (y * 32'h7FEB352D);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846CA68B;
    hash = hash ^ (hash >> 16);
    triangle = (x % 8 < 4) ? x % 8 : 8 - x % 8;
    case (terrain_id)
      1: return 200 + 3 * x + 2 * y + int'(hash[3:0]);
      2: return 100 + triangle * (1 + y % 4);
      3: return 100 + ((x / 2) % 2) * 45 + ((y / 3) % 2) * 7;
      4: return int'(hash[10:0]) - 300;
      5: return hash[0] ? 30000 - int'(hash[12:4]) : -30000 + int'(hash[12:4]);
      6: return (y <= 4) ? 0 : (y <= 10) ? 8192 : 14336;
      7: return (x >= 6 && x <= 10 && y >= 4 && y <= 12) ? 160 : 100;
      8: return (x >= 6 && x <= 10 && y >= 8 && y <= 12) ? 164 : 100;
      default: return 120;
    endcase
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [63:0] quad_data(input int global_quad);
    int tile;
    int quad;
    int x;
    int y;
    tile = global_quad / 256;
    quad = global_quad % 256;
    x = (tile % columns) * 16 + quad % 16;
    y = (tile / columns) * 16 + quad / 16;
    return {16'(post_height(terrain, x + 1, y + 1)), 16'(post_height(terrain, x, y + 1)),
            16'(post_height(terrain, x + 1, y)), 16'(post_height(terrain, x, y))};
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_epoch = epoch;
      running = 1'b0;
      beat = 0;
      total = 0;
      pause = 0;
      columns = 1;
      state = seed ^ 32'h6A09E667;
      if (state == 0)
        state = 32'd1;
      sent_count = 0;
      dem_tvalid <= 1'b0;
      dem_tlast <= 1'b0;
      dem_tdata <= '0;
    end else begin
      state = next_random(state);

      // start of a grid
      if (epoch != seen_epoch) begin
        seen_epoch = epoch;
        running = 1'b1;
        beat = 0;
        columns = tiles_x;
        total = 256 * tiles_x * tiles_y;
        pause = tile_pause;
      end

      if (dem_tvalid && dem_tready) begin
        beat++;
        sent_count++;
        if (beat == total)
          running = 1'b0;
        else if (beat % 256 == 0)
          pause = tile_pause;
      end

      if (!dem_tvalid || dem_tready) begin
        if (running && pause > 0) begin
          pause--;
          dem_tvalid <= 1'b0;
        end else if (running && int'(state[3:0]) < beat_rate) begin
          dem_tdata <= quad_data(beat);
          if (beat / 256 == bad_last_tile)
            dem_tlast <= (beat % 256 == 100);
          else
            dem_tlast <= (beat % 256 == 255);
          dem_tvalid <= 1'b1;
        end else begin
          dem_tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
