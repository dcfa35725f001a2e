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
  // Rows with even y write RB0 and RB2 through channel 0, rows with odd y RB1 and RB3 through 1.
  output logic [3:0]           wb_en,
  output logic [1:0][7:0]      wb_addr,
  output logic [1:0][127:0]    wb_data,
  input  logic [3:0]           wb_grant
);

  localparam int DELAY           = 7;
  localparam int DEPTH           = 16;   // output buffer, one word a credit
  localparam int WRITEBACK_DEPTH = 16;   // each of the two write-back queues
  localparam int POINTER         = $clog2(WRITEBACK_DEPTH);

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
  logic [3:0][29:0]            word_pixels;
  logic [1:0]                  word_level;
  logic                        word_dropped;

  assign batch   = side_delay[DELAY-1];
  assign current = pixels;
  assign joined  = {current, previous};

  // The word starts at the offset in the previous batch. A batch that completes no word has
  // offset 3, and it takes the default arm, since that word is never stored.
  if (LANES == 3) begin : g_assemble3
    always_comb begin
      case (batch.word_offset)
        2'd1: begin
          word_pixels  = joined[4:1];
          word_level   = previous_level[1];
          word_dropped = previous_dropped[1];
        end
        2'd2: begin
          word_pixels  = joined[5:2];
          word_level   = previous_level[2];
          word_dropped = previous_dropped[2];
        end
        default: begin
          word_pixels  = joined[3:0];
          word_level   = previous_level[0];
          word_dropped = previous_dropped[0];
        end
      endcase
    end
  end else begin : g_assemble2
    assign word_pixels  = joined[3:0];
    assign word_level   = previous_level[0];
    assign word_dropped = previous_dropped[0];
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

  // CYCLE 11: OUTPUT BUFFER
  logic [127:0]            output_store [DEPTH];
  logic [3:0]              output_write;
  logic [3:0]              output_read;
  logic [4:0]              output_count;
  logic                    output_load;
  logic [4:0]              output_kept;    // count if no word is loaded

  // One clock gate for every entry takes the place of a hold multiplexer on every bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         output_clk;
    logic [127:0] output_word;

    ramus_clock_gate u_output_gate (
      .clk         (clk),
      .enable      ((assembled_valid && output_write == 4'(entry)) | rst),
      .test_enable (test_mode),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk)
      output_word <= assembled_word;

    assign output_store[entry] = output_word;
  end

  // pix_ready arrives late, so it only selects between two counts worked out ahead.
  assign output_kept = output_count + 5'(assembled_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_write <= '0;
      output_read  <= '0;
      output_count <= '0;
    end else begin
      if (assembled_valid)
        output_write <= output_write + 4'd1;
      if (output_load)
        output_read <= output_read + 4'd1;
      output_count <= output_load ? output_kept - 5'd1 : output_kept;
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

  // WRITE-BACK QUEUES
  // At a row boundary the last write-backs of row y wait for the free steps of row y+1's ABOVE
  // reads of the same pair. Each row parity has its own queue and channel, so row y+1's
  // write-backs to its own CENTER pair never wait behind them.
  for (genvar parity = 0; parity < 2; parity++) begin : g_writeback
    logic [129:0]       store [WRITEBACK_DEPTH];   // pair bit 1, word index, dropped flag, pixels
    logic [POINTER-1:0] write;
    logic [POINTER-1:0] read;
    logic [POINTER:0]   count;
    logic               push;
    logic               pop;
    logic [1:0]         en;        // by pair bit 1 of the write on the port
    logic               free;
    logic [129:0]       head;
    logic [7:0]         addr;
    logic [127:0]       data;

    assign push = assembled_writeback && assembled_pair[0] == 1'(parity);

    for (genvar entry = 0; entry < WRITEBACK_DEPTH; entry++) begin : g_entry
      logic         entry_clk;
      logic [129:0] word;

      ramus_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push && write == POINTER'(entry)) | rst),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        word <= {assembled_pair[1], assembled_index, assembled_word[121], assembled_word[119:0]};

      assign store[entry] = word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write <= '0;
        read  <= '0;
        count <= '0;
      end else begin
        if (push)
          write <= write + 1'b1;
        if (pop)
          read <= read + 1'b1;
        count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
      end
    end

    // Judged only once the reset is known low, because from an unknown start the count is unknown.
    no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                  !(push && !pop && count == (POINTER+1)'(WRITEBACK_DEPTH)));

    // WRITE-BACK REGISTER AT THE MACRO ROW
    assign head = store[read];
    assign free = en == 2'd0 || (en & {wb_grant[parity + 2], wb_grant[parity]}) != 2'd0;
    assign pop  = count != '0 && free;

    always_ff @(posedge clk) begin
      if (rst)
        en <= '0;
      else if (pop)
        en <= head[129] ? 2'b10 : 2'b01;
      else if (free)
        en <= '0;
    end

    // The grant arrives late, so it also reaches the register through a clock gate.
    logic head_clk;

    ramus_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (pop | rst),
      .test_enable (test_mode),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      addr <= head[128:121];
      data <= {3'b000, head[120], head[119:60], 3'b000, head[120], head[59:0]};
    end

    assign wb_en[parity]     = en[0];
    assign wb_en[parity + 2] = en[1];
    assign wb_addr[parity]   = addr;
    assign wb_data[parity]   = data;
  end

endmodule
