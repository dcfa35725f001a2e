// Output word assembly, output buffer and write-back of the reconstruction unit.
module ramus_packer #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  // LANES
  input  logic [LANES*30-1:0]  pixels,
  output logic [LANES-1:0]     lane_busy,

  // SIDEBAND FROM THE WINDOW
  input  logic                 side_valid,
  input  logic [LANES-1:0]     side_lane_valid,
  input  logic                 side_word_done,
  input  logic [1:0]           side_word_offset,
  input  logic [7:0]           side_word_index,
  input  logic                 side_last_row,
  input  logic [1:0]           side_pair,
  input  logic [LANES*2-1:0]   side_level,
  input  logic [LANES-1:0]     side_dropped,
  input  logic                 eye,

  // PIXEL OUTPUT
  output logic                 pix_valid,
  input  logic                 pix_ready,
  output logic [127:0]         pix_data,
  output logic                 word_popped,
  output logic                 strip_last_taken,

  // WRITE-BACK TO THE FULL-RATE PAIRS
  output logic [3:0]           wb_en,
  output logic [7:0]           wb_addr,
  output logic [127:0]         wb_data,
  input  logic [3:0]           wb_grant
);

  localparam int DELAY = 7;
  localparam int DEPTH = 16;

  localparam logic [1:0] FULL = 2'd0;

  // CYCLES 3 TO 9: SIDEBAND ALONGSIDE THE LANES
  typedef struct packed {
    logic                   valid;
    logic [LANES-1:0]       lane_valid;
    logic                   word_done;
    logic [1:0]             word_offset;
    logic [7:0]             word_index;
    logic                   last_row;
    logic [1:0]             pair;
    logic [LANES-1:0][1:0]  level;
    logic [LANES-1:0]       dropped;
  } side_t;

  side_t side_in;
  side_t side_delay [DELAY];

  assign side_in = '{valid: side_valid, lane_valid: side_lane_valid, word_done: side_word_done,
                     word_offset: side_word_offset, word_index: side_word_index,
                     last_row: side_last_row, pair: side_pair, level: side_level,
                     dropped: side_dropped};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < DELAY; stage++)
        side_delay[stage] <= '0;
    end else begin
      side_delay[0] <= side_in;
      for (int stage = 1; stage < DELAY; stage++)
        side_delay[stage] <= side_delay[stage-1];
    end
  end

  // Lane clocks run while a batch is anywhere from cycle 3 to cycle 9.
  always_comb begin
    lane_busy = side_lane_valid;
    for (int stage = 0; stage < DELAY - 1; stage++)
      lane_busy |= side_delay[stage].lane_valid;
  end

  // CYCLE 10: WORD ASSEMBLY
  side_t                       batch;
  logic [LANES-1:0][29:0]      current;
  logic [LANES-1:0][29:0]      previous;
  logic [LANES-1:0][1:0]       previous_level;
  logic [LANES-1:0]            previous_dropped;
  logic [2*LANES-1:0][29:0]    joined;
  logic [1:0]                  word_start;
  logic [3:0][29:0]            word_pixels;
  logic [1:0]                  word_level;
  logic                        word_dropped;

  assign batch   = side_delay[DELAY-1];
  assign current = pixels;
  assign joined  = {current, previous};

  // A batch that completes no word has offset 3, which points past the ends of joined and
  // previous. The offset is forced to 0 for it, because that word is never stored.
  assign word_start = batch.word_offset > 2'(2 * LANES - 4) ? 2'd0 : batch.word_offset;

  always_comb begin
    for (int position = 0; position < 4; position++)
      word_pixels[position] = joined[3'(word_start) + 3'(position)];
    word_level   = previous_level[word_start];
    word_dropped = previous_dropped[word_start];
  end

  always_ff @(posedge clk) begin
    if (batch.valid) begin
      previous         <= current;
      previous_level   <= batch.level;
      previous_dropped <= batch.dropped;
    end
  end

  logic         assembled_valid;
  logic         assembled_writeback;
  logic [127:0] assembled_word;
  logic [7:0]   assembled_index;
  logic [1:0]   assembled_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      assembled_valid     <= 1'b0;
      assembled_writeback <= 1'b0;
    end else begin
      assembled_valid     <= batch.valid & batch.word_done;
      assembled_writeback <= batch.valid & batch.word_done & word_level != FULL;
    end
  end

  always_ff @(posedge clk) begin
    assembled_word  <= {1'b0, batch.word_index == 8'd255, batch.last_row, eye, word_level, word_dropped,
                        batch.word_index == 8'd0, word_pixels};
    assembled_index <= batch.word_index;
    assembled_pair  <= batch.pair;
  end

  // CYCLE 11: OUTPUT AND WRITE-BACK BUFFERS
  logic [127:0]            output_store [DEPTH];
  logic [3:0]              output_write;
  logic [3:0]              output_read;
  logic [4:0]              output_count;
  logic                    output_load;
  logic [4:0]              output_kept;    // count if no word is loaded

  logic [130:0]            writeback_store [DEPTH];
  logic [3:0]              writeback_write;
  logic [3:0]              writeback_read;
  logic [4:0]              writeback_count;
  logic                    writeback_pop;

  // One clock gate for every entry takes the place of a hold multiplexer on every bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic output_clk;
    logic writeback_clk;

    ramus_clock_gate u_output_gate (
      .clk         (clk),
      .enable      ((assembled_valid && output_write == 4'(entry)) | rst),
      .test_enable (test_mode),
      .gated_clk   (output_clk)
    );

    ramus_clock_gate u_writeback_gate (
      .clk         (clk),
      .enable      ((assembled_writeback && writeback_write == 4'(entry)) | rst),
      .test_enable (test_mode),
      .gated_clk   (writeback_clk)
    );

    logic [127:0] output_word;
    logic [130:0] writeback_word;

    always_ff @(posedge output_clk)
      output_word <= assembled_word;

    always_ff @(posedge writeback_clk)
      writeback_word <= {assembled_pair, assembled_index, assembled_word[121], assembled_word[119:0]};

    assign output_store[entry]    = output_word;
    assign writeback_store[entry] = writeback_word;
  end

  // pix_ready arrives late, so it only selects between two counts worked out ahead.
  assign output_kept = output_count + 5'(assembled_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_write    <= '0;
      output_read     <= '0;
      output_count    <= '0;
      writeback_write <= '0;
      writeback_read  <= '0;
      writeback_count <= '0;
    end else begin
      if (assembled_valid)
        output_write <= output_write + 4'd1;
      if (output_load)
        output_read <= output_read + 4'd1;
      output_count <= output_load ? output_kept - 5'd1 : output_kept;
      if (assembled_writeback)
        writeback_write <= writeback_write + 4'd1;
      if (writeback_pop)
        writeback_read <= writeback_read + 4'd1;
      writeback_count <= writeback_count + 5'(assembled_writeback) - 5'(writeback_pop);
    end
  end

  // CYCLE 12: OUTPUT REGISTER
  logic taken;

  assign taken       = pix_valid & pix_ready;
  assign output_load = output_count != 5'd0 && (!pix_valid || pix_ready);

  always_ff @(posedge clk) begin
    if (rst)
      pix_valid <= 1'b0;
    else if (output_load)
      pix_valid <= 1'b1;
    else if (taken)
      pix_valid <= 1'b0;
  end

  // pix_ready reaches the output register through its clock gate, not through 128 selects.
  logic load_clk;

  ramus_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (output_load | rst),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk)
    pix_data <= output_store[output_read];

  // Credits go back one cycle after the pop, so pix_ready reaches the sequencer only from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_popped      <= 1'b0;
      strip_last_taken <= 1'b0;
    end else begin
      word_popped      <= output_load;
      strip_last_taken <= taken & pix_data[125] & pix_data[126];
    end
  end

  // WRITE-BACK REGISTER AT THE MACRO ROW
  logic [130:0] writeback_head;
  logic         writeback_free;

  assign writeback_head = writeback_store[writeback_read];
  assign writeback_free = wb_en == 4'd0 || (wb_en & wb_grant) != 4'd0;
  assign writeback_pop  = writeback_count != 5'd0 && writeback_free;

  always_ff @(posedge clk) begin
    if (rst)
      wb_en <= '0;
    else if (writeback_pop)
      wb_en <= 4'd1 << writeback_head[130:129];
    else if (writeback_free)
      wb_en <= '0;
  end

  // The grant arrives late, so it also reaches the register through a clock gate.
  logic head_clk;

  ramus_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (writeback_pop | rst),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    wb_addr <= writeback_head[128:121];
    wb_data <= {3'b000, writeback_head[120], writeback_head[119:60],
                3'b000, writeback_head[120], writeback_head[59:0]};
  end

endmodule
