// Strip, row and read-schedule control of the reconstruction unit.
module ramus_sequencer #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst,

  // CONFIGURATION AND STATUS
  input  logic               cfg_enable,
  input  logic               cfg_pending,
  input  logic [7:0]         cfg_gaze_x,
  input  logic [7:0]         cfg_gaze_y,
  input  logic [7:0]         cfg_r_full,
  input  logic [7:0]         cfg_r_half,
  input  logic [7:0]         cfg_offset,
  input  logic [7:0]         cfg_tile_rows_m1,
  input  logic               cfg_eye,
  input  logic [11:0]        cfg_flat_threshold,
  input  logic               cfg_generation,
  output logic               set_taken,
  output logic               taken_generation,
  input  logic [1:0]         irq_clear,
  output logic               status_active,
  output logic               status_ingest_done,
  output logic [1:0]         irq_status,
  output logic [15:0]        err_count,
  output logic [15:0]        strip_count,

  // COPIED SET AND MAPS
  output logic [7:0]         tile_rows_m1,
  output logic               eye,
  output logic [11:0]        flat_threshold,
  output logic [127:0]       map_cur,
  output logic [127:0]       map_next,
  output logic [7:0]         out_tile_row,

  // INGEST
  output logic               strip_start,
  output logic               strip_active,
  output logic [12:0]        out_rows_done,
  input  logic [12:0]        in_rows_done,
  input  logic               ingest_done,
  input  logic               tile_error,

  // ROW BUFFER READS
  output logic [5:0]         rd_en,
  output logic [47:0]        rd_addr,
  output logic               pix_sync,

  // STEP IN ITS READ CYCLE
  output logic               step_valid,
  output logic [5:0]         step_read,
  output logic [4:0]         step_shift,   // full, half upper, half lower, quarter upper, quarter lower
  output logic               step_form,
  output logic signed [9:0]  step_newest,  // slot of the newest full word
  output logic [10:0]        step_first_x, // first pixel of the batch
  output logic [5:0]         step_tile_a,  // first tile the batch touches
  output logic [3:0]         step_phase,   // y mod 16 of the step's row
  output logic               step_first_row,
  output logic               step_last_row,
  output logic               step_last_tile_row,

  // OUTPUT
  input  logic               word_popped,
  input  logic               strip_last_taken
);

  localparam int BATCHES           = (1024 + LANES - 1) / LANES;
  localparam int STEPS             = BATCHES + 4;
  localparam int CREDITS           = 16;
  localparam int REFERENCE_CREDITS = 5;

  localparam logic [1:0] FULL    = 2'd0;
  localparam logic [1:0] HALF    = 2'd1;
  localparam logic [1:0] QUARTER = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    MAPS,
    ROW_WAIT,
    ROW_RUN,
    STRIP_END
  } state_t;

  state_t state;

  // COPIED SET
  logic [7:0] gaze_x;
  logic [7:0] gaze_y;
  logic [7:0] r_full;
  logic [7:0] r_half;
  logic [7:0] offset;

  logic start_strip;

  assign start_strip = state == IDLE && cfg_enable && cfg_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      gaze_x         <= '0;
      gaze_y         <= '0;
      r_full         <= '0;
      r_half         <= '0;
      offset         <= '0;
      tile_rows_m1   <= '0;
      eye            <= 1'b0;
      flat_threshold <= '0;
      taken_generation <= 1'b0;
    end else if (start_strip) begin
      gaze_x         <= cfg_gaze_x;
      gaze_y         <= cfg_gaze_y;
      r_full         <= cfg_r_full;
      r_half         <= cfg_r_half;
      offset         <= cfg_offset;
      tile_rows_m1   <= cfg_tile_rows_m1;
      eye            <= cfg_eye;
      flat_threshold <= cfg_flat_threshold;
      taken_generation <= cfg_generation;
    end
  end

  // Held for two clk cycles so that it always spans an AXI edge.
  logic set_taken_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_taken      <= 1'b0;
      set_taken_hold <= 1'b0;
    end else begin
      set_taken      <= start_strip | set_taken_hold;
      set_taken_hold <= start_strip;
    end
  end

  // MAP GENERATOR
  logic       map_busy;
  logic [5:0] map_column;
  logic       map_start;
  logic [8:0] map_start_row;

  // The distances are registers that step with the column, so the level compare starts from
  // flops. At strip start they are loaded from the set that is being copied at the same edge.
  logic signed [10:0] first_distance_x;
  logic signed [10:0] first_distance_y;
  logic signed [10:0] distance_x;
  logic signed [10:0] distance_y;
  logic [9:0]         magnitude_x;
  logic [9:0]         magnitude_y;
  logic [1:0]         tile_level;

  assign first_distance_x = start_strip ? $signed({3'b000, cfg_offset}) - $signed({3'b000, cfg_gaze_x}) :
                                          $signed({3'b000, offset}) - $signed({3'b000, gaze_x});
  assign first_distance_y = $signed({2'b00, map_start_row}) - $signed({3'b000, start_strip ? cfg_gaze_y : gaze_y});

  always_ff @(posedge clk) begin
    if (map_start) begin
      distance_x <= first_distance_x;
      distance_y <= first_distance_y;
    end else if (map_busy) begin
      distance_x <= distance_x + 11'sd1;
    end
  end

  assign magnitude_x = distance_x < 0 ? 10'(-distance_x) : 10'(distance_x);
  assign magnitude_y = distance_y < 0 ? 10'(-distance_y) : 10'(distance_y);

  assign tile_level = magnitude_x <= {2'b00, r_full} && magnitude_y <= {2'b00, r_full} ? FULL :
                      magnitude_x <= {2'b00, r_half} && magnitude_y <= {2'b00, r_half} ? HALF : QUARTER;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_busy   <= 1'b0;
      map_column <= '0;
    end else if (map_start) begin
      map_busy   <= 1'b1;
      map_column <= '0;
    end else if (map_busy) begin
      map_column <= map_column + 6'd1;
      if (map_column == 6'd63)
        map_busy <= 1'b0;
    end
  end

  // STRIP AND ROW STATE
  logic [11:0]       y;
  logic [9:0]        step;
  logic [4:0]        credits;
  logic              first_map;
  logic              issue;
  logic              issue_word;
  logic              last_step;
  logic              row_ready;
  logic              next_row_ready;
  logic [12:0]       rows_needed;
  logic [12:0]       next_rows_needed;
  logic [1:0]        clear_previous;
  logic [1:0]        clear_pulse;
  logic              strip_done;
  logic              tile_row_end;
  logic              last_row;

  // Ingest clears its counts at the end of the strip_start cycle, so they are ignored in it.
  assign rows_needed      = {1'b0, y} + 13'd2;
  assign next_rows_needed = {1'b0, y} + 13'd3;
  assign row_ready        = (in_rows_done >= rows_needed || ingest_done) && !strip_start;
  assign next_row_ready   = in_rows_done >= next_rows_needed || ingest_done;
  assign last_step        = step == 10'(STEPS - 1);
  assign tile_row_end     = y[3:0] == 4'hF;
  assign strip_done       = state == STRIP_END && strip_last_taken;

  assign last_row = y == {tile_rows_m1, 4'hF};

  // MAP HAND-OVER
  // The last steps of a tile row reach the window's map lookup in cycle 0, two cycles after they
  // issue, so map_cur and out_tile_row move on two cycles after the tile row's last step, and the
  // next map build starts then.
  logic [1:0] swap_delay;
  logic       swap_pending;
  logic       swap;

  always_ff @(posedge clk) begin
    if (rst)
      swap_delay <= '0;
    else
      swap_delay <= {swap_delay[0], issue && last_step && tile_row_end && !last_row};
  end

  assign swap_pending = |swap_delay;
  assign swap         = swap_delay[1];

  assign map_start     = (state == IDLE && start_strip) ||
                         (state == MAPS && first_map && map_busy && map_column == 6'd63) ||
                         swap;
  assign map_start_row = state == IDLE ? 9'd0 :
                         state == MAPS ? 9'd1 : {1'b0, out_tile_row} + 9'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      first_map     <= 1'b0;
      strip_start   <= 1'b0;
      strip_active  <= 1'b0;
      status_active <= 1'b0;
      y             <= '0;
      step          <= '0;
      out_rows_done <= '0;
      out_tile_row  <= '0;
      map_cur       <= '0;
      map_next      <= '0;
    end else begin
      strip_start <= 1'b0;

      if (map_busy)
        map_next <= {tile_level, map_next[127:2]};

      if (swap) begin
        map_cur      <= map_next;
        out_tile_row <= out_tile_row + 8'd1;
      end

      case (state)
        IDLE: begin
          if (start_strip) begin
            state         <= MAPS;
            first_map     <= 1'b1;
            status_active <= 1'b1;
            out_tile_row  <= '0;
            out_rows_done <= '0;
            y             <= '0;
          end
        end

        // tile row 0 into map_next, then moved on, then tile row 1
        MAPS: begin
          if (map_busy && map_column == 6'd63) begin
            if (first_map) begin
              first_map <= 1'b0;
              map_cur   <= {tile_level, map_next[127:2]};
            end else begin
              state        <= ROW_WAIT;
              strip_start  <= 1'b1;
              strip_active <= 1'b1;
            end
          end
        end

        ROW_WAIT: begin
          if (row_ready)
            state <= ROW_RUN;
        end

        // The next row's first step follows the last step directly when its input rows are in.
        ROW_RUN: begin
          if (issue) begin
            step <= step + 10'd1;
            if (last_step) begin
              step          <= '0;
              out_rows_done <= out_rows_done + 13'd1;
              if (last_row) begin
                state <= STRIP_END;
              end else begin
                y <= y + 12'd1;
                if (!next_row_ready)
                  state <= ROW_WAIT;
              end
            end
          end
        end

        STRIP_END: begin
          if (strip_last_taken) begin
            state         <= IDLE;
            strip_active  <= 1'b0;
            status_active <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // STEP SCHEDULE
  // Three slots lead the row, then LANES = 3 reads three full words in every four steps
  // and LANES = 2 one in every two.
  typedef struct packed {
    logic              slot;
    logic              word;
    logic              form;
    logic              reference;
    logic signed [9:0] slot_w;
    logic signed [9:0] half_index;
    logic signed [9:0] quarter_index;
  } decode_t;

  function automatic decode_t decode_step(input logic [9:0] number, input logic signed [9:0] newest);
    decode_t    decoded;
    logic [9:0] batch_number;

    batch_number = number - 10'd4;
    if (LANES == 3) begin
      decoded.slot = number < 10'd3 || number[1:0] != 2'd0;
      decoded.word = number >= 10'd4 && batch_number[1:0] != 2'd0;
    end else begin
      decoded.slot = number < 10'd3 || number[0];
      decoded.word = number >= 10'd4 && batch_number[0];
    end
    decoded.form      = number >= 10'd4;
    decoded.reference = number == 10'd5;
    decoded.slot_w    = decoded.slot ? newest + 10'sd1 : newest;

    // Half words: upper bracket v in slot 2v-2, lower in 2v-1.
    // Quarter words: upper bracket u in slot 4u-3, lower in 4u-2.
    decoded.half_index    = decoded.slot_w[0] ? (decoded.slot_w + 10'sd1) >>> 1 : (decoded.slot_w >>> 1) + 10'sd1;
    decoded.quarter_index = decoded.slot_w[0] ? (decoded.slot_w + 10'sd3) >>> 2 : (decoded.slot_w + 10'sd2) >>> 2;
    return decoded;
  endfunction

  // The step is decoded one ahead, so the map lookups of the read requests start from flops.
  decode_t           current;
  logic              slot;
  logic signed [9:0] slot_w;
  logic [9:0]        batch;
  logic [10:0]       first_x;
  logic              form;
  logic              reference;

  always_ff @(posedge clk) begin
    if (rst || (issue && last_step))
      current <= decode_step(10'd0, -10'sd4);
    else if (issue)
      current <= decode_step(step + 10'd1, current.slot_w);
  end

  assign slot       = current.slot;
  assign slot_w     = current.slot_w;
  assign issue_word = current.word;
  assign form       = current.form;
  assign reference  = current.reference;
  assign batch      = step - 10'd4;
  assign first_x    = 11'(LANES) * {1'b0, batch};

  // The reference step also needs REFERENCE_CREDITS. A credit comes back when its word is loaded
  // into the output register, so one credit is kept for the word that may still wait there, and
  // at most 12 words of the row before are left to be taken, all before the row's first word.
  assign issue = state == ROW_RUN && (!issue_word || credits != 5'd0) &&
                 (!reference || credits >= 5'(REFERENCE_CREDITS));

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst)
      credits <= 5'(CREDITS);
    else
      credits <= credits - 5'(issue && issue_word) + 5'(word_popped);
  end

  // READ REQUESTS
  logic [1:0]  role_above;
  logic [1:0]  role_center;
  logic [1:0]  role_below;
  logic        full_word;
  logic [7:0]  full_index;
  logic signed [9:0] half_index;
  logic signed [9:0] quarter_index;
  logic        half_upper;
  logic        half_lower;
  logic        quarter_upper;
  logic        quarter_lower;
  logic        half_valid;
  logic        quarter_valid;
  logic [1:0]  level_full_word;
  logic [1:0]  level_half_word;
  logic [1:0]  level_quarter_word;
  logic [5:0]  read_next;
  logic [47:0] address_next;

  assign role_above  = y[1:0] - 2'd1;
  assign role_center = y[1:0];
  assign role_below  = y[1:0] + 2'd1;

  assign full_word     = slot && slot_w >= 0 && slot_w <= 10'sd255;
  assign full_index    = slot_w[7:0];
  assign half_upper    = slot && !slot_w[0];
  assign half_lower    = slot && slot_w[0];
  assign quarter_upper = slot && slot_w[1:0] == 2'd1;
  assign quarter_lower = slot && slot_w[1:0] == 2'd2;
  assign half_index    = current.half_index;
  assign quarter_index = current.quarter_index;
  assign half_valid    = half_index >= 0 && half_index <= 10'sd127;
  assign quarter_valid = quarter_index >= 0 && quarter_index <= 10'sd63;

  // During the map hand-over only the next row's first two steps can issue. They read no full
  // word and no coarse word but word 0, so tile 0 of map_next gives their levels.
  assign level_full_word    = map_cur[2*full_index[7:2] +: 2];
  assign level_half_word    = swap_pending ? map_next[1:0] : map_cur[2*half_index[6:1] +: 2];
  assign level_quarter_word = swap_pending ? map_next[1:0] : map_cur[2*quarter_index[5:0] +: 2];

  hand_over_prologue: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                       issue && swap_pending |-> step < 10'd2);

  always_comb begin
    read_next    = '0;
    address_next = '0;
    if (issue) begin
      if (full_word) begin
        if (y != 12'd0)
          read_next[{1'b0, role_above}] = 1'b1;
        if (!last_row)
          read_next[{1'b0, role_below}] = 1'b1;
        if (level_full_word == FULL)
          read_next[{1'b0, role_center}] = 1'b1;
      end
      if (half_valid && level_half_word == HALF) begin
        if (half_upper)
          read_next[4] = 1'b1;
        if (half_lower && y[0])
          read_next[4] = 1'b1;
      end
      if (quarter_valid && level_quarter_word == QUARTER) begin
        if (quarter_upper)
          read_next[5] = 1'b1;
        if (quarter_lower && y[1:0] != 2'd0)
          read_next[5] = 1'b1;
      end
    end
    for (int pair = 0; pair < 4; pair++)
      address_next[8*pair +: 8] = full_index;
    address_next[32 +: 8] = {y[1] ^ half_lower, half_index[6:0]};
    address_next[40 +: 8] = {1'b0, y[2] ^ quarter_lower, quarter_index[5:0]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      rd_en <= '0;
    else
      rd_en <= read_next;
  end

  always_ff @(posedge clk)
    rd_addr <= address_next;

  // STEP PIPELINE
  logic        issue_valid;
  logic [4:0]  issue_shift;
  logic        issue_form;
  logic        issue_reference;
  logic signed [9:0] issue_newest;
  logic [10:0] issue_first_x;
  logic [3:0]  issue_phase;
  logic        issue_first_row;
  logic        issue_last_row;
  logic        issue_last_tile_row;
  logic [10:0] reach_left;

  // Every position that a batch touches lies within 7 pixels left and 6 right of its first
  // pixel, so two tiles cover it.
  assign reach_left = issue_first_x < 11'd7 ? 11'd0 : issue_first_x - 11'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid     <= 1'b0;
      issue_shift     <= '0;
      issue_form      <= 1'b0;
      issue_reference <= 1'b0;
      step_valid      <= 1'b0;
      step_read       <= '0;
      step_shift      <= '0;
      step_form       <= 1'b0;
      pix_sync        <= 1'b0;
    end else begin
      issue_valid     <= issue;
      issue_shift     <= issue ? {quarter_lower, quarter_upper, half_lower, half_upper, slot} : 5'd0;
      issue_form      <= issue && form;
      issue_reference <= issue && reference;
      step_valid      <= issue_valid;
      step_read       <= rd_en;
      step_shift      <= issue_shift;
      step_form       <= issue_form;
      pix_sync        <= issue_reference;
    end
  end

  // The row of the step travels with it, because the next row can issue behind it.
  always_ff @(posedge clk) begin
    issue_newest        <= slot_w;
    issue_first_x       <= first_x;
    issue_phase         <= y[3:0];
    issue_first_row     <= y == 12'd0;
    issue_last_row      <= last_row;
    issue_last_tile_row <= y[11:4] == tile_rows_m1;
    step_newest         <= issue_newest;
    step_first_x        <= issue_first_x;
    step_tile_a         <= reach_left[9:4];
    step_phase          <= issue_phase;
    step_first_row      <= issue_first_row;
    step_last_row       <= issue_last_row;
    step_last_tile_row  <= issue_last_tile_row;
  end

  // EVENTS, COUNTERS AND STICKY STATUS
  // The AXI clear lasts two clk cycles, and only its first cycle acts. The sample has no reset,
  // so a clear still high when the core leaves reset is not taken for a new one.
  always_ff @(posedge clk)
    clear_previous <= irq_clear;

  assign clear_pulse = irq_clear & ~clear_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status         <= '0;
      err_count          <= '0;
      strip_count        <= '0;
      status_ingest_done <= 1'b0;
    end else begin
      irq_status[0]      <= tile_error | (irq_status[0] & ~clear_pulse[0]);
      irq_status[1]      <= strip_done | (irq_status[1] & ~clear_pulse[1]);
      status_ingest_done <= ingest_done & strip_active & ~strip_start;
      if (tile_error)
        err_count <= err_count + 16'd1;
      if (strip_done)
        strip_count <= strip_count + 16'd1;
    end
  end

endmodule
