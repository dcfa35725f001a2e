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

  // TAPS AND BYPASS (CYCLE 7)
  logic [29:0] upper [3];
  logic [29:0] lower [3];
  logic        quarter;
  logic        bypass;

  for (genvar k = 0; k < 3; k++) begin : g_tap
    assign upper[k] = taps_delay[3][k*30 +: 30];
    assign lower[k] = taps_delay[3][(3+k)*30 +: 30];
  end

  assign quarter = level_delay[3] == 2'd2;

  // Level code 3 never reaches a lane and is passed through like full rate.
  assign bypass  = level_delay[3] == 2'd0 || level_delay[3] == 2'd3 ||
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
    logic [3:0]  class_index;
    weights_t    weights;
    logic [9:0]  tap_upper_0;
    logic [9:0]  tap_upper_1;
    logic [9:0]  tap_lower_0;
    logic [9:0]  tap_lower_1;
    logic [4:0]  weight_upper_0;
    logic [4:0]  weight_upper_1;
    logic [4:0]  weight_lower_0;
    logic [4:0]  weight_lower_1;
    logic [13:0] product_upper_0;
    logic [13:0] product_upper_1;
    logic [13:0] product_lower_0;
    logic [13:0] product_lower_1;
    logic [13:0] total;

    // cycle 7 weights and tap select
    assign class_copy  = class_onehot[9*channel +: 9];
    assign class_index = {class_copy[8],
                          |class_copy[7:4],
                          class_copy[7] | class_copy[6] | class_copy[3] | class_copy[2],
                          class_copy[7] | class_copy[5] | class_copy[3] | class_copy[1]};
    assign weights     = lookup(quarter, phase_x_delay[3], phase_y_delay[3], class_index);

    always_ff @(posedge clk) begin
      tap_upper_0    <= weights.ju ? upper[1][FIELD +: 10] : upper[0][FIELD +: 10];
      tap_upper_1    <= weights.ju ? upper[2][FIELD +: 10] : upper[1][FIELD +: 10];
      tap_lower_0    <= weights.jd ? lower[1][FIELD +: 10] : lower[0][FIELD +: 10];
      tap_lower_1    <= weights.jd ? lower[2][FIELD +: 10] : lower[1][FIELD +: 10];
      weight_upper_0 <= weights.wu0;
      weight_upper_1 <= weights.wu1;
      weight_lower_0 <= weights.wd0;
      weight_lower_1 <= weights.wd1;
    end

    // cycle 8 products
    // Products and total are 14 bits wide because no weight exceeds 16 and the four sum to 16.
    always_ff @(posedge clk) begin
      product_upper_0 <= tap_upper_0 * weight_upper_0;
      product_upper_1 <= tap_upper_1 * weight_upper_1;
      product_lower_0 <= tap_lower_0 * weight_lower_0;
      product_lower_1 <= tap_lower_1 * weight_lower_1;
    end

    // cycle 9 sum and round
    assign total = product_upper_0 + product_upper_1 + product_lower_0 + product_lower_1 + 14'd8;
    assign filtered[FIELD +: 10] = total[13:4];
  end

  // OUTPUT REGISTER (CYCLE 9)
  always_ff @(posedge clk)
    pixel <= bypass_delay[1] ? center_delay[1] : filtered;

endmodule
