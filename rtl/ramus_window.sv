// Read capture, row windows and lane neighbourhoods of the reconstruction unit.
module ramus_window #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  // READ DATA AND STEP
  input  logic [767:0]            rd_data,
  input  logic                    step_valid,
  input  logic [5:0]              step_read,
  input  logic [4:0]              step_shift,
  input  logic                    step_form,
  input  logic signed [9:0]       step_newest,
  input  logic [10:0]             step_first_x,
  input  logic [5:0]              step_tile_a,
  input  logic [3:0]              step_phase,
  input  logic                    step_first_row,
  input  logic                    step_last_row,
  input  logic                    step_last_tile_row,

  // MAPS
  input  logic [127:0]            map_cur,
  input  logic [127:0]            map_next,

  // LANE INPUTS
  output logic [LANES*270-1:0]    neighbours,
  output logic [LANES*2-1:0]      level,
  output logic [LANES*2-1:0]      phase_x,
  output logic [LANES*2-1:0]      phase_y,

  // SIDEBAND TO THE PACKER
  output logic                    side_valid,
  output logic [LANES-1:0]        side_lane_valid,
  output logic                    side_word_done,
  output logic [1:0]              side_word_offset,
  output logic [7:0]              side_word_index,
  output logic                    side_last_row,
  output logic [1:0]              side_pair,
  output logic [LANES*2-1:0]      side_level,
  output logic [LANES-1:0]        side_dropped
);

  localparam logic [1:0] FULL    = 2'd0;
  localparam logic [1:0] HALF    = 2'd1;
  localparam logic [1:0] QUARTER = 2'd2;

  localparam int SEGMENT = LANES + 2;

  // CYCLE 0: CAPTURE AND MAP LOOKUP
  logic [119:0] capture [6];
  logic         capture_dropped [6];

  for (genvar pair = 0; pair < 6; pair++) begin : g_capture
    logic         capture_clk;
    logic [119:0] held;
    logic         held_dropped;

    ramus_clock_gate u_gate (
      .clk         (clk),
      .enable      (step_read[pair] | rst),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      held         <= {rd_data[pair*128+64 +: 60], rd_data[pair*128 +: 60]};
      held_dropped <= rd_data[pair*128+60];
    end

    assign capture[pair]         = held;
    assign capture_dropped[pair] = held_dropped;
  end

  // CONTROL CLOCK
  // The gate stays on for one cycle after the last batch so that side_valid falls.
  logic control_clk;
  logic busy;

  ramus_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (step_valid | busy | rst),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  logic [5:0] tile_b;

  assign tile_b = step_tile_a + 6'd1;

  logic              c1_valid;
  logic [4:0]        c1_shift;
  logic              c1_form;
  logic [10:0]       c1_first_x;
  logic signed [9:0] c1_newest;
  logic [1:0]        c1_cur_a;
  logic [1:0]        c1_cur_b;
  logic [1:0]        c1_next_a;
  logic [1:0]        c1_next_b;
  logic [3:0]        c1_phase;
  logic              c1_first_row;
  logic              c1_last_row;
  logic              c1_last_tile_row;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c1_shift <= '0;
      c1_form  <= 1'b0;
    end else begin
      c1_valid <= step_valid;
      c1_shift <= step_valid ? step_shift : 5'd0;
      c1_form  <= step_valid & step_form;
    end
  end

  always_ff @(posedge control_clk) begin
    c1_first_x <= step_first_x;
    c1_newest  <= step_newest;
    c1_cur_a   <= map_cur[2*step_tile_a +: 2];
    c1_cur_b   <= map_cur[2*tile_b +: 2];
    c1_next_a  <= map_next[2*step_tile_a +: 2];
    c1_next_b  <= map_next[2*tile_b +: 2];

    c1_phase         <= step_phase;
    c1_first_row     <= step_first_row;
    c1_last_row      <= step_last_row;
    c1_last_tile_row <= step_last_tile_row;
  end

  // per lane position
  logic [LANES-1:0][10:0] c1_x;
  logic [LANES-1:0]       c1_in_a;        // pixel lies in the first tile
  logic [LANES-1:0]       c1_half_carry;  // coarse index differs from the batch's first at half rate
  logic [LANES-1:0]       c1_quarter_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_position
    logic [10:0] x;
    logic [2:0]  low;

    assign x   = step_first_x + 11'(lane);
    assign low = {1'b0, step_first_x[1:0]} + 3'(lane);

    always_ff @(posedge control_clk) begin
      c1_x[lane]             <= x;
      c1_in_a[lane]          <= x[9:4] == step_tile_a;
      c1_half_carry[lane]    <= low[1] != step_first_x[1];
      c1_quarter_carry[lane] <= low[2];
    end
  end

  // CYCLE 1: SLOT ROLES AND ROW WINDOWS
  logic [1:0] role_above;
  logic [1:0] role_center;
  logic [1:0] role_below;

  assign role_above  = c1_phase[1:0] - 2'd1;
  assign role_center = c1_phase[1:0];
  assign role_below  = c1_phase[1:0] + 2'd1;

  logic [7:0][29:0]  window_above;
  logic [7:0][29:0]  window_center;
  logic [7:0][29:0]  window_below;
  logic [11:0][29:0] window_half_upper;
  logic [11:0][29:0] window_half_lower;
  logic [11:0][29:0] window_quarter_upper;
  logic [11:0][29:0] window_quarter_lower;
  logic [7:0]        dropped_center;
  logic [11:0]       dropped_half_upper;
  logic [11:0]       dropped_quarter_upper;

  logic [4:0] window_clk;   // full, half upper, half lower, quarter upper, quarter lower

  for (genvar group = 0; group < 5; group++) begin : g_window_gate
    ramus_clock_gate u_gate (
      .clk         (clk),
      .enable      (c1_shift[group] | rst),
      .test_enable (test_mode),
      .gated_clk   (window_clk[group])
    );
  end

  always_ff @(posedge window_clk[0]) begin
    window_above   <= {capture[{1'b0, role_above}], window_above[7:4]};
    window_center  <= {capture[{1'b0, role_center}], window_center[7:4]};
    window_below   <= {capture[{1'b0, role_below}], window_below[7:4]};
    dropped_center <= {{4{capture_dropped[{1'b0, role_center}]}}, dropped_center[7:4]};
  end

  always_ff @(posedge window_clk[1]) begin
    window_half_upper  <= {capture[4], window_half_upper[11:4]};
    dropped_half_upper <= {{4{capture_dropped[4]}}, dropped_half_upper[11:4]};
  end

  always_ff @(posedge window_clk[2])
    window_half_lower <= {capture[4], window_half_lower[11:4]};

  always_ff @(posedge window_clk[3]) begin
    window_quarter_upper  <= {capture[5], window_quarter_upper[11:4]};
    dropped_quarter_upper <= {{4{capture_dropped[5]}}, dropped_quarter_upper[11:4]};
  end

  always_ff @(posedge window_clk[4])
    window_quarter_lower <= {capture[5], window_quarter_lower[11:4]};

  // Window offsets of the batch's first neighbour. The newest word of each window follows
  // from the newest full slot, since every read has a fixed slot.
  logic signed [11:0] first_signed;
  logic signed [11:0] newest_full;
  logic signed [11:0] newest_half_upper;
  logic signed [11:0] newest_half_lower;
  logic signed [11:0] newest_quarter_upper;
  logic signed [11:0] newest_quarter_lower;
  logic signed [11:0] offset_full;
  logic signed [11:0] offset_half_upper;
  logic signed [11:0] offset_half_lower;
  logic signed [11:0] offset_quarter_upper;
  logic signed [11:0] offset_quarter_lower;

  assign first_signed         = $signed({1'b0, c1_first_x});
  assign newest_full          = 12'(c1_newest);
  assign newest_half_upper    = (newest_full + 12'sd2) >>> 1;
  assign newest_half_lower    = (newest_full + 12'sd1) >>> 1;
  assign newest_quarter_upper = (newest_full + 12'sd3) >>> 2;
  assign newest_quarter_lower = (newest_full + 12'sd2) >>> 2;

  assign offset_full          = first_signed + 12'sd3 - (newest_full <<< 2);
  assign offset_half_upper    = (first_signed >>> 1) + 12'sd7 - (newest_half_upper <<< 2);
  assign offset_half_lower    = (first_signed >>> 1) + 12'sd7 - (newest_half_lower <<< 2);
  assign offset_quarter_upper = (first_signed >>> 2) + 12'sd7 - (newest_quarter_upper <<< 2);
  assign offset_quarter_lower = (first_signed >>> 2) + 12'sd7 - (newest_quarter_lower <<< 2);

  // Levels of rows 1 and 2
  logic [1:0] use_next;   // per level: row 2 lies in the next tile row
  logic [2:0] row2_on;    // per level: row 2 exists

  always_comb begin
    use_next[0] = c1_phase == 4'hF;
    use_next[1] = c1_phase[3:1] == 3'h7;
    row2_on[0]  = !c1_last_row;
    row2_on[1]  = c1_phase[0] && !(use_next[1] && c1_last_tile_row);
    row2_on[2]  = c1_phase[1:0] != 2'd0 && !(c1_phase[3:2] == 2'd3 && c1_last_tile_row);
  end

  // per lane controls
  // A neighbour that crosses into the tile before lies in the first tile, and one that crosses
  // into the tile after lies in the second, because a batch touches at most two tiles.
  logic [LANES-1:0]       lane_on;
  logic [LANES-1:0][1:0]  lane_level;
  logic [LANES-1:0][1:0]  lane_phase_x;
  logic [LANES-1:0][1:0]  lane_phase_y;
  logic [LANES-1:0]       lane_own_second;  // own coarse sample is segment entry 2
  logic [LANES-1:0]       lane_left;        // left neighbour kept
  logic [LANES-1:0]       lane_right;       // right neighbour kept
  logic [LANES-1:0]       lane_above_left;
  logic [LANES-1:0]       lane_above_right;
  logic [LANES-1:0][2:0]  lane_lower;       // row 2 entry taken from row 2

  for (genvar lane = 0; lane < LANES; lane++) begin : g_control
    logic [3:0] position;
    logic       in_a;
    logic       last_tile;
    logic [1:0] own_level;
    logic [1:0] own_next;
    logic [1:0] own_row2;
    logic       cross_left;
    logic       cross_right;
    logic       left_kept;
    logic       right_kept;
    logic       next_row;
    logic       row2_exists;
    logic [1:0] row2_left;
    logic [1:0] row2_right;

    assign position  = c1_x[lane][3:0];
    assign in_a      = c1_in_a[lane];
    assign last_tile = c1_x[lane][9:4] == 6'd63;
    assign own_level = in_a ? c1_cur_a : c1_cur_b;
    assign own_next  = in_a ? c1_next_a : c1_next_b;

    always_comb begin
      case (own_level)
        FULL: begin
          cross_left  = position == 4'd0;
          cross_right = position == 4'd15;
          next_row    = use_next[0];
          row2_exists = row2_on[0];
        end
        HALF: begin
          cross_left  = position[3:1] == 3'd0;
          cross_right = position[3:1] == 3'd7;
          next_row    = use_next[1];
          row2_exists = row2_on[1];
        end
        default: begin
          cross_left  = position[3:2] == 2'd0;
          cross_right = position[3:2] == 2'd3;
          next_row    = c1_phase[3:2] == 2'd3;
          row2_exists = row2_on[2];
        end
      endcase
    end

    assign left_kept  = !cross_left || (!in_a && c1_cur_a == own_level);
    assign right_kept = !cross_right || (in_a && !last_tile && c1_cur_b == own_level);

    assign own_row2   = next_row ? own_next : own_level;
    assign row2_left  = left_kept && cross_left ? (next_row ? c1_next_a : c1_cur_a) : own_row2;
    assign row2_right = right_kept && cross_right ? (next_row ? c1_next_b : c1_cur_b) : own_row2;

    always_ff @(posedge control_clk) begin
      lane_on[lane]          <= !c1_x[lane][10];
      lane_level[lane]       <= own_level;
      lane_phase_x[lane]     <= own_level == QUARTER ? position[1:0] : own_level == HALF ? {1'b0, position[0]} : 2'd0;
      lane_phase_y[lane]     <= own_level == QUARTER ? c1_phase[1:0] : own_level == HALF ? {1'b0, c1_phase[0]} : 2'd0;
      lane_own_second[lane]  <= own_level == QUARTER ? c1_quarter_carry[lane] : c1_half_carry[lane];
      lane_left[lane]        <= left_kept;
      lane_right[lane]       <= right_kept;
      lane_above_left[lane]  <= position != 4'd0 || (!in_a && c1_cur_a == own_level);
      lane_above_right[lane] <= position != 4'd15 || (in_a && !last_tile && c1_cur_b == own_level);
      lane_lower[lane][0]    <= row2_exists && row2_left == own_level;
      lane_lower[lane][1]    <= row2_exists && own_row2 == own_level;
      lane_lower[lane][2]    <= row2_exists && row2_right == own_level;
    end
  end

  // batch controls
  logic              c2_valid;
  logic              c2_form;
  logic [1:0]        c2_pair;
  logic              c2_first_row;
  logic              c2_last_row;
  logic [1:0]        c2_offset_full;
  logic [2:0]        c2_offset_half_upper;     // from entry 1
  logic [2:0]        c2_offset_half_lower;     // from entry 3
  logic [2:0]        c2_offset_quarter_upper;  // from entry 3
  logic [2:0]        c2_offset_quarter_lower;  // from entry 4
  logic              c2_word_done;
  logic [1:0]        c2_word_offset;
  logic [7:0]        c2_word_index;
  logic              word_done;
  logic [1:0]        word_offset;
  logic [10:0]       word_first;

  // A word ends in a batch when the batch holds its pixel 3.
  if (LANES == 3) begin : g_word3
    assign word_first  = c1_first_x - 11'd1;
    assign word_done   = c1_first_x[1:0] != 2'd0;
    assign word_offset = 2'd3 - c1_first_x[1:0];
  end else begin : g_word2
    assign word_first  = c1_first_x - 11'd2;
    assign word_done   = c1_first_x[1];
    assign word_offset = 2'd0;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c2_form  <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_form  <= c1_form;
    end
  end

  always_ff @(posedge control_clk) begin
    c2_offset_full          <= offset_full[1:0];
    c2_offset_half_upper    <= 3'(offset_half_upper - 12'sd1);
    c2_offset_half_lower    <= 3'(offset_half_lower - 12'sd3);
    c2_offset_quarter_upper <= 3'(offset_quarter_upper - 12'sd3);
    c2_offset_quarter_lower <= 3'(offset_quarter_lower - 12'sd4);
    c2_word_done            <= word_done;
    c2_word_offset          <= word_offset;
    c2_word_index           <= word_first[9:2];
    c2_pair                 <= c1_phase[1:0];
    c2_first_row            <= c1_first_row;
    c2_last_row             <= c1_last_row;
  end

  assign busy = c1_valid | c2_valid | side_valid;

  // CYCLE 2: NEIGHBOURHOODS
  logic [SEGMENT-1:0][29:0] segment_above;
  logic [SEGMENT-1:0][29:0] segment_center;
  logic [SEGMENT-1:0][29:0] segment_below;
  logic [SEGMENT-1:0]       segment_center_dropped;
  logic [3:0][29:0]         segment_half_upper;
  logic [3:0][29:0]         segment_half_lower;
  logic [3:0][29:0]         segment_quarter_upper;
  logic [3:0][29:0]         segment_quarter_lower;
  logic [3:0]               segment_half_dropped;
  logic [3:0]               segment_quarter_dropped;

  for (genvar entry = 0; entry < SEGMENT; entry++) begin : g_segment_full
    assign segment_above[entry]          = window_above[c2_offset_full + entry];
    assign segment_center[entry]         = window_center[c2_offset_full + entry];
    assign segment_below[entry]          = window_below[c2_offset_full + entry];
    assign segment_center_dropped[entry] = dropped_center[c2_offset_full + entry];
  end

  // Coarse offsets lie in 1 to 5, 3 to 7, 3 to 7 and 4 to 8 at both lane counts, so each
  // segment is a 5:1 choice counted from its window's least offset.
  function automatic logic [3:0][29:0] coarse_segment(input logic [11:0][29:0] window, input int least,
                                                      input logic [2:0] shift);
    case (shift)
      3'd0:    return window[least +: 4];
      3'd1:    return window[least + 1 +: 4];
      3'd2:    return window[least + 2 +: 4];
      3'd3:    return window[least + 3 +: 4];
      default: return window[least + 4 +: 4];
    endcase
  endfunction

  function automatic logic [3:0] coarse_dropped(input logic [11:0] dropped, input int least,
                                                input logic [2:0] shift);
    case (shift)
      3'd0:    return dropped[least +: 4];
      3'd1:    return dropped[least + 1 +: 4];
      3'd2:    return dropped[least + 2 +: 4];
      3'd3:    return dropped[least + 3 +: 4];
      default: return dropped[least + 4 +: 4];
    endcase
  endfunction

  assign segment_half_upper      = coarse_segment(window_half_upper, 1, c2_offset_half_upper);
  assign segment_half_lower      = coarse_segment(window_half_lower, 3, c2_offset_half_lower);
  assign segment_quarter_upper   = coarse_segment(window_quarter_upper, 3, c2_offset_quarter_upper);
  assign segment_quarter_lower   = coarse_segment(window_quarter_lower, 4, c2_offset_quarter_lower);
  assign segment_half_dropped    = coarse_dropped(dropped_half_upper, 1, c2_offset_half_upper);
  assign segment_quarter_dropped = coarse_dropped(dropped_quarter_upper, 3, c2_offset_quarter_upper);

  logic input_clk;

  ramus_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (c2_form | rst),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]  coarse_index [3];
    logic [29:0] center [3];
    logic [29:0] below [3];
    logic [29:0] above [3];
    logic [29:0] row0 [3];
    logic [29:0] row1 [3];
    logic [29:0] row2 [3];
    logic [1:0]  own_coarse;
    logic        dropped;

    assign own_coarse      = lane_own_second[lane] ? 2'd2 : 2'd1;
    assign coarse_index[0] = lane_left[lane] ? own_coarse - 2'd1 : own_coarse;
    assign coarse_index[1] = own_coarse;
    assign coarse_index[2] = lane_right[lane] ? own_coarse + 2'd1 : own_coarse;

    // full-rate entries lane to lane + 2, each index a constant
    assign center[0] = lane_left[lane] ? segment_center[lane] : segment_center[lane + 1];
    assign center[1] = segment_center[lane + 1];
    assign center[2] = lane_right[lane] ? segment_center[lane + 2] : segment_center[lane + 1];
    assign below[0]  = lane_left[lane] ? segment_below[lane] : segment_below[lane + 1];
    assign below[1]  = segment_below[lane + 1];
    assign below[2]  = lane_right[lane] ? segment_below[lane + 2] : segment_below[lane + 1];
    assign above[0]  = lane_above_left[lane] ? segment_above[lane] : segment_above[lane + 1];
    assign above[1]  = segment_above[lane + 1];
    assign above[2]  = lane_above_right[lane] ? segment_above[lane + 2] : segment_above[lane + 1];

    for (genvar k = 0; k < 3; k++) begin : g_column
      logic [29:0] lower;

      always_comb begin
        case (lane_level[lane])
          FULL: begin
            row1[k] = center[k];
            lower   = below[k];
          end
          HALF: begin
            row1[k] = segment_half_upper[coarse_index[k]];
            lower   = segment_half_lower[coarse_index[k]];
          end
          default: begin
            row1[k] = segment_quarter_upper[coarse_index[k]];
            lower   = segment_quarter_lower[coarse_index[k]];
          end
        endcase
      end

      assign row2[k] = lane_lower[lane][k] ? lower : row1[k];
      assign row0[k] = c2_first_row ? row1[k] : above[k];
    end

    always_comb begin
      case (lane_level[lane])
        FULL:    dropped = segment_center_dropped[lane + 1];
        HALF:    dropped = segment_half_dropped[own_coarse];
        default: dropped = segment_quarter_dropped[own_coarse];
      endcase
    end

    always_ff @(posedge input_clk) begin
      neighbours[lane*270 +: 270] <= {row2[2], row2[1], row2[0], row1[2], row1[1], row1[0],
                                      row0[2], row0[1], row0[0]};
      level[2*lane +: 2]          <= lane_level[lane];
      phase_x[2*lane +: 2]        <= lane_phase_x[lane];
      phase_y[2*lane +: 2]        <= lane_phase_y[lane];
      side_level[2*lane +: 2]     <= lane_level[lane];
      side_dropped[lane]          <= dropped;
    end
  end

  // SIDEBAND
  always_ff @(posedge control_clk) begin
    if (rst) begin
      side_valid      <= 1'b0;
      side_lane_valid <= '0;
      side_word_done  <= 1'b0;
    end else begin
      side_valid      <= c2_form;
      side_lane_valid <= c2_form ? lane_on : '0;
      side_word_done  <= c2_form & c2_word_done;
    end
  end

  always_ff @(posedge control_clk) begin
    side_word_offset <= c2_word_offset;
    side_word_index  <= c2_word_index;
    side_last_row    <= c2_last_row;
    side_pair        <= c2_pair;
  end

endmodule
