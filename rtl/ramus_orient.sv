// Edge direction classifier of one lane.
module ramus_orient (
  input  logic         clk,
  input  logic [269:0] neighbours,
  input  logic [11:0]  flat_threshold,
  output logic [26:0]  class_onehot
);

  // LUMA (CYCLE 3)
  logic [9:0] luma [3][3];

  for (genvar r = 0; r < 3; r++) begin : g_row
    for (genvar k = 0; k < 3; k++) begin : g_column
      logic [29:0] sample;
      logic [11:0] weighted;

      assign sample   = neighbours[(3*r+k)*30 +: 30];
      assign weighted = {2'b00, sample[29:20]} + {1'b0, sample[19:10], 1'b0} + {2'b00, sample[9:0]};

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
    column_left  <= {2'b00, luma[0][0]} + {1'b0, luma[1][0], 1'b0} + {2'b00, luma[2][0]};
    column_right <= {2'b00, luma[0][2]} + {1'b0, luma[1][2], 1'b0} + {2'b00, luma[2][2]};
    row_top      <= {2'b00, luma[0][0]} + {1'b0, luma[0][1], 1'b0} + {2'b00, luma[0][2]};
    row_bottom   <= {2'b00, luma[2][0]} + {1'b0, luma[2][1], 1'b0} + {2'b00, luma[2][2]};
  end

  // MAGNITUDES AND SIGNS (CYCLE 5)
  logic [11:0] magnitude_x;
  logic [11:0] magnitude_y;
  logic        negative_x;  // Gx < 0
  logic        negative_y;  // Gy < 0

  always_ff @(posedge clk) begin
    negative_x <= column_right < column_left;
    negative_y <= row_bottom < row_top;
    magnitude_x <= (column_right < column_left) ? column_left - column_right : column_right - column_left;
    magnitude_y <= (row_bottom < row_top) ? row_top - row_bottom : row_bottom - row_top;
  end

  // CLASS (CYCLE 6)
  logic [14:0] ax;
  logic [14:0] ay;
  logic        flat;
  logic        near_0;
  logic        near_1;
  logic        near_2;
  logic        near_3;
  logic        same;
  logic [8:0]  class_next;

  assign ax = {3'b000, magnitude_x};
  assign ay = {3'b000, magnitude_y};

  assign flat   = ax + ay < {3'b000, flat_threshold};
  assign near_0 = 15'd5 * ay <= ax;
  assign near_1 = 15'd3 * ay <= 15'd2 * ax;
  assign near_2 = 15'd2 * ay <= 15'd3 * ax;
  assign near_3 = ay <= 15'd5 * ax;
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
