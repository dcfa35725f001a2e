// Directional interpolator of one lane.
module ramus_interp (
  input  logic         clk,
  input  logic [179:0] taps,
  input  logic [1:0]   level,
  input  logic [1:0]   phase_x,
  input  logic [1:0]   phase_y,
  input  logic [26:0]  class_onehot,
  output logic [29:0]  pixel
);

  import ramus_weights_pkg::*;

  // full adder on words, carry shifted into place
  function automatic logic [27:0] compress(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[12:0], 1'b0};
  endfunction

  // ALIGNMENT WITH THE CLASS (CYCLES 3 TO 6)
  logic [179:0] taps_delay    [4];
  logic [1:0]   level_delay   [4];
  logic [1:0]   phase_x_delay [4];
  logic [1:0]   phase_y_delay [4];

  always_ff @(posedge clk) begin
    taps_delay[0]    <= taps;
    level_delay[0]   <= level;
    phase_x_delay[0] <= phase_x;
    phase_y_delay[0] <= phase_y;
    for (int stage = 1; stage < 4; stage++) begin
      taps_delay[stage]    <= taps_delay[stage-1];
      level_delay[stage]   <= level_delay[stage-1];
      phase_x_delay[stage] <= phase_x_delay[stage-1];
      phase_y_delay[stage] <= phase_y_delay[stage-1];
    end
  end

  // CANDIDATE WEIGHTS (CYCLE 6)
  // The weights of every class are looked up a cycle ahead, and the class picks one set in cycle 7.
  weights_t candidates [9];

  always_ff @(posedge clk)
    for (int index = 0; index < 9; index++)
      candidates[index] <= lookup(level_delay[2] == 2'd2, phase_x_delay[2], phase_y_delay[2], 4'(index));

  // TAPS AND BYPASS (CYCLE 7)
  logic [29:0] upper [3];
  logic [29:0] lower [3];
  logic        bypass;

  for (genvar k = 0; k < 3; k++) begin : g_tap
    assign upper[k] = taps_delay[3][k*30 +: 30];
    assign lower[k] = taps_delay[3][(3+k)*30 +: 30];
  end

  // Level code 3 never reaches a lane and is passed through like full rate.
  assign bypass = level_delay[3] == 2'd0 || level_delay[3] == 2'd3 ||
                  (phase_x_delay[3] == 2'd0 && phase_y_delay[3] == 2'd0);

  // BYPASS PATH
  logic [29:0] center_delay [2];
  logic        bypass_delay [2];

  always_ff @(posedge clk) begin
    center_delay[0] <= upper[1];
    bypass_delay[0] <= bypass;
    center_delay[1] <= center_delay[0];
    bypass_delay[1] <= bypass_delay[0];
  end

  // PER CHANNEL FILTER
  // Channel 0 (R) takes pixel bits 29:20 and class copy 0, channel 2 (B) bits 9:0 and copy 2.
  logic [29:0] filtered;

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    localparam int FIELD = 10 * (2 - channel);

    logic [8:0]  class_copy;
    weights_t    weights;
    logic [9:0]  tap    [4];  // upper 0, upper 1, lower 0, lower 1
    logic [4:0]  weight [4];
    logic [13:0] major  [4];  // tap times the highest set bit of its weight
    logic [11:0] minor  [4];  // tap times the other set bit
    logic [13:0] sum    [7];
    logic [13:0] carry  [7];
    logic [4:0]  nibble;
    logic [9:0]  sum_high;
    logic [9:0]  carry_high;
    logic        round_carry;

    // cycle 7 class select, taps and shifted terms
    assign class_copy = class_onehot[9*channel +: 9];

    always_comb begin
      weights = '0;
      for (int index = 0; index < 9; index++)
        if (class_copy[index])
          weights = weights | candidates[index];
    end

    assign tap[0]    = weights.ju ? upper[1][FIELD +: 10] : upper[0][FIELD +: 10];
    assign tap[1]    = weights.ju ? upper[2][FIELD +: 10] : upper[1][FIELD +: 10];
    assign tap[2]    = weights.jd ? lower[1][FIELD +: 10] : lower[0][FIELD +: 10];
    assign tap[3]    = weights.jd ? lower[2][FIELD +: 10] : lower[1][FIELD +: 10];
    assign weight[0] = weights.wu0;
    assign weight[1] = weights.wu1;
    assign weight[2] = weights.wd0;
    assign weight[3] = weights.wd1;

    // No weight of the table has more than two bits set, so each product is the sum of two
    // shifted taps. A weight such as 7 or 11 would need a third term here.
    for (genvar term = 0; term < 4; term++) begin : g_term
      logic [4:0]  leading;
      logic [4:0]  other;
      logic [13:0] major_next;
      logic [11:0] minor_next;

      always_comb begin
        for (int bit_index = 0; bit_index < 5; bit_index++)
          leading[bit_index] = weight[term][bit_index] && (weight[term] >> (bit_index + 1)) == 5'd0;
        other = weight[term] & ~leading;

        major_next = '0;
        for (int bit_index = 0; bit_index < 5; bit_index++)
          if (leading[bit_index])
            major_next = major_next | (14'(tap[term]) << bit_index);

        minor_next = '0;
        for (int bit_index = 0; bit_index < 3; bit_index++)
          if (other[bit_index])
            minor_next = minor_next | (12'(tap[term]) << bit_index);
      end

      always_ff @(posedge clk) begin
        major[term] <= major_next;
        minor[term] <= minor_next;
      end
    end

    // cycle 8 carry-save sum with the rounding constant
    always_comb begin
      {sum[0], carry[0]} = compress(major[0], major[1], major[2]);
      {sum[1], carry[1]} = compress(major[3], 14'(minor[0]), 14'(minor[1]));
      {sum[2], carry[2]} = compress(14'(minor[2]), 14'(minor[3]), 14'd8);
      {sum[3], carry[3]} = compress(sum[0], carry[0], sum[1]);
      {sum[4], carry[4]} = compress(carry[1], sum[2], carry[2]);
      {sum[5], carry[5]} = compress(sum[3], carry[3], sum[4]);
      {sum[6], carry[6]} = compress(sum[5], carry[5], carry[4]);
    end

    // Only bits 13:4 leave the filter. The low nibble is resolved here to its carry into bit 4.
    assign nibble = {1'b0, sum[6][3:0]} + {1'b0, carry[6][3:0]};

    always_ff @(posedge clk) begin
      sum_high    <= sum[6][13:4];
      carry_high  <= carry[6][13:4];
      round_carry <= nibble[4];
    end

    // cycle 9 final add
    assign filtered[FIELD +: 10] = sum_high + carry_high + 10'(round_carry);
  end

  // OUTPUT REGISTER (CYCLE 9)
  always_ff @(posedge clk)
    pixel <= bypass_delay[1] ? center_delay[1] : filtered;

endmodule
