// Edge direction classifier of one lane.
module ramus_orient (
  input  logic         clk,
  input  logic [269:0] neighbours,
  input  logic [11:0]  flat_threshold,
  output logic [26:0]  class_onehot
);

  // CARRY-SELECT HELPERS
  // Synthesis builds a ripple carry wherever its estimate shows time, and placed timing runs
  // later than that estimate. The long sums are therefore cut in two, with the upper half formed
  // for both carries, so that even the smallest build stays well inside the cycle.

  // a + 2b + c
  function automatic logic [11:0] weighted_sum(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    logic [11:0] x;
    logic [11:0] y;
    logic [11:0] z;
    logic [11:0] majority;
    logic [11:0] sum;
    logic [11:0] carry;
    logic [6:0]  low;
    logic [5:0]  high_0;
    logic [5:0]  high_1;
    x        = {2'b00, a};
    y        = {1'b0, b, 1'b0};
    z        = {2'b00, c};
    majority = (x & y) | (x & z) | (y & z);
    sum      = x ^ y ^ z;
    carry    = {majority[10:0], 1'b0};
    low      = {1'b0, sum[5:0]} + {1'b0, carry[5:0]};
    high_0   = sum[11:6] + carry[11:6];
    high_1   = sum[11:6] + carry[11:6] + 6'd1;
    return {low[6] ? high_1 : high_0, low[5:0]};
  endfunction

  // {a < b, |a - b|}, both differences formed side by side
  function automatic logic [12:0] distance(input logic [11:0] a, input logic [11:0] b);
    logic [6:0] low_ab;
    logic [6:0] low_ba;
    logic [6:0] high_ab_0;
    logic [6:0] high_ab_1;
    logic [6:0] high_ba_0;
    logic [6:0] high_ba_1;
    logic [6:0] high_ab;
    logic [6:0] high_ba;
    low_ab    = {1'b0, a[5:0]} + {1'b0, ~b[5:0]} + 7'd1;
    low_ba    = {1'b0, b[5:0]} + {1'b0, ~a[5:0]} + 7'd1;
    high_ab_0 = {1'b0, a[11:6]} + {1'b0, ~b[11:6]};
    high_ab_1 = {1'b0, a[11:6]} + {1'b0, ~b[11:6]} + 7'd1;
    high_ba_0 = {1'b0, b[11:6]} + {1'b0, ~a[11:6]};
    high_ba_1 = {1'b0, b[11:6]} + {1'b0, ~a[11:6]} + 7'd1;
    high_ab   = low_ab[6] ? high_ab_1 : high_ab_0;
    high_ba   = low_ba[6] ? high_ba_1 : high_ba_0;
    // the carry out of a - b is set when a >= b
    return high_ab[6] ? {1'b0, high_ab[5:0], low_ab[5:0]} : {1'b1, high_ba[5:0], low_ba[5:0]};
  endfunction

  // sign of a + b + c + extra, in 16 bits, for extra of 0 to 2
  function automatic logic negative(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c,
                                    input logic [1:0] extra);
    logic [15:0] sum;
    logic [15:0] carry;
    logic [8:0]  low;
    logic [7:0]  high_0;
    logic [7:0]  high_1;
    sum    = a ^ b ^ c;
    carry  = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), extra != 2'd0};
    low    = {1'b0, sum[7:0]} + {1'b0, carry[7:0]} + 9'(extra[1]);
    high_0 = sum[15:8] + carry[15:8];
    high_1 = sum[15:8] + carry[15:8] + 8'd1;
    return low[8] ? high_1[7] : high_0[7];
  endfunction

  // LUMA (CYCLE 3)
  logic [9:0] luma [3][3];

  for (genvar r = 0; r < 3; r++) begin : g_row
    for (genvar k = 0; k < 3; k++) begin : g_column
      logic [29:0] sample;
      logic [11:0] weighted;

      assign sample   = neighbours[(3*r+k)*30 +: 30];
      assign weighted = weighted_sum(sample[29:20], sample[19:10], sample[9:0]);

      always_ff @(posedge clk)
        luma[r][k] <= weighted[11:2];
    end
  end

  // SOBEL SUMS (CYCLE 4)
  logic [11:0] column_left;
  logic [11:0] column_right;
  logic [11:0] row_top;
  logic [11:0] row_bottom;

  always_ff @(posedge clk) begin
    column_left  <= weighted_sum(luma[0][0], luma[1][0], luma[2][0]);
    column_right <= weighted_sum(luma[0][2], luma[1][2], luma[2][2]);
    row_top      <= weighted_sum(luma[0][0], luma[0][1], luma[0][2]);
    row_bottom   <= weighted_sum(luma[2][0], luma[2][1], luma[2][2]);
  end

  // MAGNITUDES AND SIGNS (CYCLE 5)
  logic [11:0] magnitude_x;
  logic [11:0] magnitude_y;
  logic        negative_x;  // Gx < 0
  logic        negative_y;  // Gy < 0
  logic [11:0] threshold;

  always_ff @(posedge clk) begin
    {negative_x, magnitude_x} <= distance(column_right, column_left);
    {negative_y, magnitude_y} <= distance(row_bottom, row_top);
  end

  // The threshold changes only between strips, while the lanes are idle. The local copy takes the
  // long wire from the sequencer off the class compares.
  always_ff @(posedge clk)
    threshold <= flat_threshold;

  // CLASS (CYCLE 6)
  logic [15:0] ax;
  logic [15:0] ay;
  logic        flat;
  logic        near_0;
  logic        near_1;
  logic        near_2;
  logic        near_3;
  logic        same;
  logic [8:0]  class_next;

  assign ax = {4'b0000, magnitude_x};
  assign ay = {4'b0000, magnitude_y};

  // ~v + 1 = -v, so each negated operand adds one to extra
  assign flat   =  negative(ax, ay, ~{4'b0000, threshold}, 2'd1);
  assign near_0 = !negative(ax, ~(ay << 2), ~ay, 2'd2);
  assign near_1 = !negative(ax << 1, ~(ay << 1), ~ay, 2'd2);
  assign near_2 = !negative(ax << 1, ax, ~(ay << 1), 2'd1);
  assign near_3 = !negative(ax << 2, ax, ~ay, 2'd1);
  assign same   = negative_x == negative_y;

  always_comb begin
    class_next = '0;
    if (flat)
      class_next[8] = 1'b1;
    else if (near_0)
      class_next[0] = 1'b1;
    else if (near_1)
      class_next[same ? 1 : 7] = 1'b1;
    else if (near_2)
      class_next[same ? 2 : 6] = 1'b1;
    else if (near_3)
      class_next[same ? 3 : 5] = 1'b1;
    else
      class_next[4] = 1'b1;
  end

  // CLASS COPIES
  // Each channel's copy has its own kept register, because it drives only that channel's tap
  // selects and a merged register would bring back the fan-out.
  for (genvar channel = 0; channel < 3; channel++) begin : g_copy
    (* keep *) logic [8:0] class_copy;

    always_ff @(posedge clk)
      class_copy <= class_next;

    assign class_onehot[9*channel +: 9] = class_copy;
  end

endmodule
