// Tile stream ingest: tag checks, dropped tiles and row-buffer writes.
module ramus_ingest (
  input  logic         clk,
  input  logic         rst,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [127:0] tile_data,

  input  logic         strip_start,
  input  logic         strip_active,
  input  logic [7:0]   tile_rows_m1,
  input  logic [127:0] map_cur,
  input  logic [127:0] map_next,
  input  logic [7:0]   out_tile_row,
  input  logic [12:0]  out_rows_done,
  output logic [12:0]  in_rows_done,
  output logic         ingest_done,
  output logic         tile_error,

  output logic [5:0]   in_en,
  output logic [7:0]   in_addr,
  output logic [127:0] in_data,
  input  logic [5:0]   in_grant
);

  localparam int FULL_DEPTH = 4;    // words for RB0 to RB3, never denied in practice
  localparam int LOW_DEPTH  = 16;   // words for RB4 and RB5
  localparam int LOW_URGENT = 8;    // low-rate words that take the port from full-rate words
  localparam int MARK_DEPTH = 2;

  localparam logic [1:0] DEST_NONE    = 2'd0;
  localparam logic [1:0] DEST_FULL    = 2'd1;
  localparam logic [1:0] DEST_HALF    = 2'd2;
  localparam logic [1:0] DEST_QUARTER = 2'd3;

  typedef struct packed {
    logic [1:0] code;   // expected level code of the tag
    logic [3:0] row;    // expected row field of the tag
    logic [2:0] beats;
    logic [1:0] dest;
    logic [2:0] pair;
    logic [7:0] base;   // word address of beat 0
  } tile_plan_t;

  typedef struct packed {
    logic [2:0]   pair;
    logic [7:0]   addr;
    logic         dropped;
    logic [119:0] samples;
  } word_t;

  // Expected tag and target of a tile
  function automatic tile_plan_t plan_tile(input logic early, input logic [3:0] phase,
                                           input logic [1:0] level, input logic [5:0] column);
    tile_plan_t plan;
    plan.code  = 2'd3;
    plan.row   = early ? 4'd0 : phase;
    plan.beats = 3'd1;
    plan.dest  = DEST_NONE;
    plan.pair  = 3'd0;
    plan.base  = 8'd0;
    if (early) begin
      if (level == 2'd2) begin
        plan.code = 2'd2;
        plan.dest = DEST_QUARTER;
        plan.pair = 3'd5;
        plan.base = {2'b00, column};
      end
    end else begin
      case (level)
        2'd0: begin
          plan.code  = 2'd0;
          plan.beats = 3'd4;
          plan.dest  = DEST_FULL;
          plan.pair  = {1'b0, phase[1:0]};
          plan.base  = {column, 2'b00};
        end
        2'd1: begin
          if (!phase[0]) begin
            plan.code  = 2'd1;
            plan.beats = 3'd2;
            plan.dest  = DEST_HALF;
            plan.pair  = 3'd4;
            plan.base  = {phase[1], column, 1'b0};
          end
        end
        2'd2: begin
          // Quarter rows 16t+4, +8 and +12 arrive two rows early.
          if (phase == 4'd2 || phase == 4'd6 || phase == 4'd10) begin
            plan.code = 2'd2;
            plan.row  = phase + 4'd2;
            plan.dest = DEST_QUARTER;
            plan.pair = 3'd5;
            plan.base = {1'b0, ~phase[2], column};
          end
        end
        default: ;
      endcase
    end
    return plan;
  endfunction

  // PASS STATE
  logic         running;        // strip started and passes remain
  logic         pass_early;
  logic [11:0]  pass_row;       // row of a main pass, 16t for the early pass of tile row t
  logic [12:0]  pass_need;      // out_rows_done that lets the pass start
  logic         pass_started;
  logic [127:0] pass_map;       // level of the next tile to start in bits 1:0
  logic [5:0]   column;         // tile in progress, or the last one
  logic         pass_allowed;

  assign pass_allowed = (out_rows_done >= pass_need);

  // TILE STATE
  tile_plan_t   tile;
  logic [2:0]   beats_taken;
  logic         tile_open;      // fewer than the expected beats so far
  logic         tile_bad;
  logic         tile_counted;   // its error is already counted

  // ZERO FILL
  logic         filling;
  logic         fill_rest;      // drop every later tile of the pass too
  logic [1:0]   fill_beat;
  logic         held_valid;
  logic [127:0] held_beat;

  // QUEUES AND ROW MARKERS
  logic [$clog2(FULL_DEPTH):0] full_count;
  logic [$clog2(LOW_DEPTH):0]  low_count;
  logic [$clog2(MARK_DEPTH):0] mark_count;
  logic                        full_room;
  logic                        low_room;
  logic                        mark_room;

  assign full_room = (full_count != ($clog2(FULL_DEPTH)+1)'(FULL_DEPTH));
  assign low_room  = (low_count != ($clog2(LOW_DEPTH)+1)'(LOW_DEPTH));
  assign mark_room = (mark_count != ($clog2(MARK_DEPTH)+1)'(MARK_DEPTH));

  // NEXT TILE AND NEXT PASS
  tile_plan_t next_tile;
  logic [5:0] next_column;
  logic       last_pass;
  logic       close_counts;     // closing this pass completes an input row
  logic       next_early;
  logic [11:0] next_row;
  logic [12:0] next_need;

  assign next_column = pass_started ? column + 6'd1 : 6'd0;
  assign next_tile   = plan_tile(pass_early, pass_row[3:0], pass_map[1:0], next_column);

  always_comb begin
    last_pass    = ~pass_early & (pass_row[3:0] == 4'd15) & (pass_row[11:4] == tile_rows_m1);
    close_counts = 1'b1;
    next_early   = 1'b0;
    next_row     = pass_row + 12'd1;
    if (pass_early) begin
      close_counts = (pass_row != 12'd0);
      next_row     = (pass_row == 12'd0) ? 12'd0 : pass_row - 12'd1;
    end else if (pass_row[3:0] == 4'd14 && pass_row[11:4] != tile_rows_m1) begin
      close_counts = 1'b0;
      next_early   = 1'b1;
      next_row     = {pass_row[11:4] + 8'd1, 4'd0};
    end
    next_need = (next_early || next_row < 12'd2) ? 13'd0 : {1'b0, next_row} - 13'd2;
  end

  // PORT REGISTER
  // Beats are decoded from port_beat, one cycle after the port. The port takes a beat only in a
  // cycle in which the decode also takes port_beat, which is why one entry is enough.
  // In tile columns 62 and 63 of the last pass the port waits until port_beat is decoded, because
  // that beat can be the last of the strip and the next strip must not start at the port early.
  logic         take_ready;     // the decode takes port_beat
  logic         near_end;
  logic         port_valid;
  logic [127:0] port_beat;

  assign take_ready = ~rst & strip_active & running & ~filling & ~held_valid & full_room & low_room
                    & mark_room & (pass_started | pass_allowed);
  assign near_end   = last_pass & pass_started & (column[5:1] == 5'h1f);
  assign tile_ready = take_ready & ~(port_valid & near_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else if (tile_ready) begin
      port_valid <= tile_valid;
    end else if (take_ready) begin
      port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_ready) begin
      port_beat <= tile_data;
    end
  end

  // BEAT DECISION
  logic         beat_valid;
  logic [127:0] beat;
  logic [1:0]   beat_code;
  logic [3:0]   beat_row;
  logic         beat_tile_start;
  logic         beat_pass_start;

  assign beat_valid      = held_valid | (port_valid & take_ready);
  assign beat            = held_valid ? held_beat : port_beat;
  assign beat_code       = beat[121:120];
  assign beat_row        = beat[125:122];
  assign beat_tile_start = beat[126];
  assign beat_pass_start = beat[127];

  logic       start_tile;       // the beat opens the next tile
  logic       take_beat;        // the beat continues the open tile
  logic       hold_beat;        // park the beat behind a zero fill
  logic       consume_held;
  logic       begin_fill;
  logic       begin_fill_rest;
  logic       skip_to_next;     // the fill begins at the next tile
  logic       count_error;
  logic       new_stray;
  logic       mismatch;
  logic       tile_ends;
  logic       write_beat;
  logic       close_pass;
  logic       fill_step;
  logic       fill_tile_done;
  tile_plan_t beat_tile;
  logic [2:0] beat_index;

  always_comb begin
    start_tile      = 1'b0;
    take_beat       = 1'b0;
    hold_beat       = 1'b0;
    consume_held    = 1'b0;
    begin_fill      = 1'b0;
    begin_fill_rest = 1'b0;
    skip_to_next    = 1'b0;
    count_error     = 1'b0;
    new_stray       = 1'b0;
    tile_ends       = 1'b0;
    write_beat      = 1'b0;
    close_pass      = 1'b0;
    fill_step       = 1'b0;
    fill_tile_done  = 1'b0;
    beat_tile       = tile;
    beat_index      = beats_taken;

    if (filling) begin
      // One zero word, or one empty tile, per cycle.
      fill_tile_done = (tile.dest == DEST_NONE) || ({1'b0, fill_beat} == tile.beats - 3'd1);
      fill_step = (tile.dest == DEST_NONE || (tile.dest == DEST_FULL ? full_room : low_room))
                & ~(fill_tile_done & column == 6'd63 & ~mark_room);
      count_error = fill_step & (fill_beat == 2'd0);
      close_pass  = fill_step & fill_tile_done & column == 6'd63;
    end else if (beat_valid && (!held_valid || (full_room && low_room && mark_room))) begin
      consume_held = held_valid;
      if (!pass_started) begin
        if (beat_pass_start) begin
          if (pass_allowed) begin
            start_tile = 1'b1;
          end else begin
            consume_held = 1'b0;
          end
        end else if (beat_tile_start) begin
          new_stray   = 1'b1;
          count_error = 1'b1;
        end else begin
          count_error = ~tile_counted;
        end
      end else if (beat_pass_start) begin
        hold_beat       = 1'b1;
        begin_fill      = 1'b1;
        begin_fill_rest = 1'b1;
        skip_to_next    = ~tile_open;
      end else if (beat_tile_start) begin
        if (tile_open) begin
          hold_beat  = 1'b1;
          begin_fill = 1'b1;
        end else begin
          start_tile = 1'b1;
        end
      end else if (tile_open) begin
        take_beat = 1'b1;
      end else begin
        count_error = ~tile_counted;
      end
    end

    if (start_tile) begin
      beat_tile  = next_tile;
      beat_index = 3'd0;
    end
    mismatch  = (beat_code != beat_tile.code) || (beat_row != beat_tile.row);
    if (start_tile || take_beat) begin
      tile_ends  = (beat_index + 3'd1 == beat_tile.beats);
      write_beat = (beat_tile.dest != DEST_NONE) & ~mismatch & ~(take_beat & tile_bad);
      if (tile_ends && (mismatch || (take_beat && tile_bad))) begin
        begin_fill = 1'b1;
      end else if (tile_ends && (start_tile ? next_column : column) == 6'd63) begin
        close_pass = 1'b1;
      end
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      running      <= strip_start & ~rst;
      pass_early   <= 1'b1;
      pass_row     <= 12'd0;
      pass_need    <= 13'd0;
      pass_started <= 1'b0;
      column       <= 6'd0;
      tile         <= '0;
      beats_taken  <= 3'd0;
      tile_open    <= 1'b0;
      tile_bad     <= 1'b0;
      tile_counted <= 1'b0;
      filling      <= 1'b0;
      fill_rest    <= 1'b0;
      fill_beat    <= 2'd0;
      held_valid   <= 1'b0;
      tile_error   <= 1'b0;
    end else begin
      tile_error <= count_error;

      if (hold_beat) begin
        held_valid <= 1'b1;
        held_beat  <= port_beat;
      end else if (consume_held) begin
        held_valid <= 1'b0;
      end

      // tile progress
      if (start_tile) begin
        tile         <= next_tile;
        column       <= next_column;
        pass_started <= 1'b1;
        beats_taken  <= 3'd1;
        tile_open    <= ~tile_ends;
        tile_bad     <= mismatch;
        tile_counted <= 1'b0;
      end else if (take_beat) begin
        beats_taken <= beats_taken + 3'd1;
        tile_open   <= ~tile_ends;
        tile_bad    <= tile_bad | mismatch;
      end
      if (new_stray || count_error) begin
        tile_counted <= 1'b1;
      end

      // zero fill
      if (begin_fill) begin
        filling   <= 1'b1;
        fill_rest <= begin_fill_rest;
        fill_beat <= 2'd0;
        if (skip_to_next) begin
          tile   <= next_tile;
          column <= next_column;
        end
      end else if (fill_step) begin
        fill_beat <= fill_beat + 2'd1;
        if (fill_tile_done) begin
          fill_beat    <= 2'd0;
          tile_open    <= 1'b0;
          tile_counted <= 1'b1;
          if (fill_rest && column != 6'd63) begin
            tile   <= next_tile;
            column <= next_column;
          end else begin
            filling <= 1'b0;
          end
        end
      end

      // pass sequence
      if (close_pass) begin
        pass_started <= 1'b0;
        pass_early   <= next_early;
        pass_row     <= next_row;
        pass_need    <= next_need;
        running      <= ~last_pass;
      end
    end
  end

  // The map is taken again in every cycle before the pass starts, so it follows the output's tile row.
  logic       map_shift;
  logic [7:0] map_tile_row;

  assign map_shift    = start_tile | (begin_fill & skip_to_next)
                      | (fill_step & fill_tile_done & fill_rest & column != 6'd63);
  assign map_tile_row = close_pass ? next_row[11:4] : pass_row[11:4];

  always_ff @(posedge clk) begin
    if (strip_start) begin
      pass_map <= map_cur;
    end else if (close_pass || (!pass_started && !map_shift)) begin
      pass_map <= (map_tile_row == out_tile_row) ? map_cur : map_next;
    end else if (map_shift) begin
      pass_map <= {2'b00, pass_map[127:2]};
    end
  end

  // WORDS INTO THE QUEUES
  logic  push_full;
  logic  push_low;
  word_t push_word;

  always_comb begin
    push_full = 1'b0;
    push_low  = 1'b0;
    push_word = '0;
    if (filling) begin
      push_word.pair    = tile.pair;
      push_word.addr    = tile.base | {6'd0, fill_beat};
      push_word.dropped = 1'b1;
      push_full = fill_step & (tile.dest == DEST_FULL);
      push_low  = fill_step & (tile.dest == DEST_HALF || tile.dest == DEST_QUARTER);
    end else begin
      push_word.pair    = beat_tile.pair;
      push_word.addr    = beat_tile.base | {5'd0, beat_index};
      push_word.samples = beat[119:0];
      push_full = write_beat & (beat_tile.dest == DEST_FULL);
      push_low  = write_beat & (beat_tile.dest != DEST_FULL);
    end
  end

  word_t                          full_queue [FULL_DEPTH];
  word_t                          low_queue [LOW_DEPTH];
  logic [$clog2(FULL_DEPTH)-1:0]  full_write;
  logic [$clog2(FULL_DEPTH)-1:0]  full_read;
  logic [$clog2(LOW_DEPTH)-1:0]   low_write;
  logic [$clog2(LOW_DEPTH)-1:0]   low_read;
  logic                           show_low;   // the port shows a low-rate word
  logic                           granted;
  logic                           pop_full;
  logic                           pop_low;

  assign granted  = |(in_en & in_grant);
  assign pop_full = granted & ~show_low;
  assign pop_low  = granted & show_low;

  always_ff @(posedge clk) begin
    if (push_full) begin
      full_queue[full_write] <= push_word;
    end
    if (push_low) begin
      low_queue[low_write] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      full_write <= '0;
      full_read  <= '0;
      full_count <= '0;
      low_write  <= '0;
      low_read   <= '0;
      low_count  <= '0;
    end else begin
      full_write <= full_write + push_full;
      full_read  <= full_read + pop_full;
      full_count <= full_count + push_full - pop_full;
      low_write  <= low_write + push_low;
      low_read   <= low_read + pop_low;
      low_count  <= low_count + push_low - pop_low;
    end
  end

  // WRITE PORT
  // Full-rate words go first. Low-rate words take the idle cycles, and the port stays on them
  // while their queue is half full, so read cycles on RB4 and RB5 cannot starve them.
  logic [$clog2(FULL_DEPTH):0] full_left;
  logic [$clog2(LOW_DEPTH):0]  low_left;
  logic                        choose_low;
  logic                        choose_any;
  word_t                       chosen;

  assign full_left  = full_count - pop_full;
  assign low_left   = low_count - pop_low;
  assign choose_low = (low_left != 0) && (full_left == 0 || low_count >= ($clog2(LOW_DEPTH)+1)'(LOW_URGENT));
  assign choose_any = (low_left != 0) || (full_left != 0);
  assign chosen     = choose_low ? low_queue[low_read + pop_low] : full_queue[full_read + pop_full];

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      in_en    <= 6'd0;
      show_low <= 1'b0;
    end else begin
      in_en    <= choose_any ? 6'(1 << chosen.pair) : 6'd0;
      show_low <= choose_low;
    end
  end

  always_ff @(posedge clk) begin
    in_addr <= chosen.addr;
    in_data <= {3'b000, chosen.dropped, chosen.samples[119:60], 3'b000, chosen.dropped, chosen.samples[59:0]};
  end

  // ROW COMPLETION
  // A row is done once every word queued before its marker has been granted.
  logic [10:0] full_pushed;   // wide enough for three passes in flight
  logic [10:0] low_pushed;
  logic [10:0] full_granted;
  logic [10:0] low_granted;
  logic [21:0] marks [MARK_DEPTH];
  logic        mark_push;
  logic        mark_retire;
  logic        retired;       // mark_retire a cycle late, off the path of the mark compare
  logic [$clog2(MARK_DEPTH)-1:0] mark_write;
  logic [$clog2(MARK_DEPTH)-1:0] mark_read;
  logic [12:0] rows_total;

  assign mark_push   = close_pass & close_counts;
  logic [10:0] full_short;
  logic [10:0] low_short;

  // Full-rate words can overtake low-rate words, so each queue is compared as at or past its mark.
  assign full_short  = marks[mark_read][21:11] - full_granted;
  assign low_short   = marks[mark_read][10:0] - low_granted;
  assign mark_retire = (mark_count != 0) && (full_short == 11'd0 || full_short[10])
                     && (low_short == 11'd0 || low_short[10]);
  assign rows_total  = {1'b0, tile_rows_m1, 4'hf} + 13'd1;

  always_ff @(posedge clk) begin
    if (mark_push) begin
      marks[mark_write] <= {full_pushed + push_full, low_pushed + push_low};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      full_pushed  <= 11'd0;
      low_pushed   <= 11'd0;
      full_granted <= 11'd0;
      low_granted  <= 11'd0;
      mark_write   <= '0;
      mark_read    <= '0;
      mark_count   <= '0;
      retired      <= 1'b0;
      in_rows_done <= 13'd0;
      ingest_done  <= 1'b0;
    end else begin
      full_pushed  <= full_pushed + push_full;
      low_pushed   <= low_pushed + push_low;
      full_granted <= full_granted + pop_full;
      low_granted  <= low_granted + pop_low;
      mark_write   <= mark_write + mark_push;
      mark_read    <= mark_read + mark_retire;
      mark_count   <= mark_count + mark_push - mark_retire;
      retired      <= mark_retire;
      in_rows_done <= in_rows_done + retired;
      ingest_done  <= (in_rows_done == rows_total);
    end
  end

endmodule
