`timescale 1ns/1ps

module ramus_fru_tb;
  import ramus_model_pkg::*;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_ERR_COUNT   = 12'h014;
  localparam logic [11:0] ADDR_STRIP_COUNT = 12'h018;
  localparam logic [11:0] ADDR_GAZE        = 12'h020;
  localparam logic [11:0] ADDR_RADII       = 12'h024;
  localparam logic [11:0] ADDR_STRIP       = 12'h028;
  localparam logic [11:0] ADDR_FLAT        = 12'h02C;
  localparam logic [11:0] ADDR_COMMIT      = 12'h030;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam int OFFSET_CYCLES = 13;
  localparam int ROW_CYCLES = 346;      // read steps of a row at 3 lanes

  // CLOCKS

  real period_ns = 0.909;
  int  high_ps;
  int  low_ps;
  int  cycle;                           // rising clk edges so far
  logic clk = 0;
  logic axi_aclk = 0;
  bit   axi_phase;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    cycle = 0;
    forever begin
      #(real'(low_ps) / 1000.0);
      // Both clocks change in one step so that no process sees one edge without the other.
      cycle++;
      clk = 1;
      axi_phase = !axi_phase;
      axi_aclk = axi_phase;
      #(real'(high_ps) / 1000.0);
      clk = 0;
    end
  end

  // DUT

  logic         rst_n;
  logic         axi_aresetn;
  logic         tile_valid;
  logic         tile_ready;
  logic [127:0] tile_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic         pix_sync;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         irq;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ramus_fru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .tile_data   (tile_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_sync    (pix_sync),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RESULT AND WATCHDOG

  string test_name = "workload";
  int    seed = 1;
  bit    failed;
  int    deadline = 400_000;           // cycles for the whole run
  int    last_progress;
  bit    expect_progress;
  rng_t  bench_rng;

  task automatic fail(string message);
    if (!failed) $display("BENCH FAIL %s (cycle %0d, test %s)", message, cycle, test_name);
    failed = 1;
    $finish(0);
    forever #1ns;
  endtask

  always @(posedge clk) begin
    if (cycle > deadline) fail($sformatf("watchdog: run still going after %0d cycles", deadline));
    if (expect_progress && cycle - last_progress > 20_000)
      fail("watchdog: no tile beat or output word for 20000 cycles");
  end

  // CORE RESET WINDOW
  // Ports must be quiet from the second edge after rst_n falls to the third edge after it rises.

  int  reset_low_edges;
  int  reset_high_edges;
  bit  core_quiet;
  bit  reset_seen;                      // the first reset has acted

  task automatic track_core_reset();
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      core_quiet = reset_low_edges >= 2;
      if (reset_low_edges >= 2) reset_seen = 1;
    end else if (reset_low_edges > 0) begin
      reset_high_edges++;
      core_quiet = 1;
      if (reset_high_edges == 3) reset_low_edges = 0;
    end else begin
      core_quiet = 0;
    end
    if (core_quiet && (tile_ready !== 1'b0 || pix_valid !== 1'b0 || pix_sync !== 1'b0))
      fail($sformatf("core port active in reset: tile_ready %b pix_valid %b pix_sync %b",
                     tile_ready, pix_valid, pix_sync));
    if (reset_seen && !core_quiet &&
        $isunknown({tile_ready, pix_valid, pix_sync, irq, axi_awready, axi_wready, axi_arready,
                    axi_bvalid, axi_rvalid}))
      fail("control output unknown after reset");
  endtask

  // AXI RESET AND RESPONSE CHECKS

  int  axi_reset_edges;
  int  writes_open;
  int  reads_open;

  always @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      axi_reset_edges++;
      writes_open = 0;
      reads_open = 0;
      if (axi_reset_edges >= 2 &&
          (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
           axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
        fail($sformatf("AXI port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end else begin
      axi_reset_edges = 0;
      if (reset_seen) begin
        if (axi_awvalid && axi_wvalid && axi_awready && axi_wready) writes_open++;
        else if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready))
          fail("write address and write data accepted apart");
        if (axi_bvalid && axi_bready) begin
          if (writes_open == 0) fail("write response with no write outstanding");
          else writes_open--;
        end
        if (axi_arvalid && axi_arready) reads_open++;
        if (axi_rvalid && axi_rready) begin
          if (reads_open == 0) fail("read response with no read outstanding");
          else reads_open--;
        end
      end
    end
  end

  // AXI MASTER

  task automatic axi_slot();
    do @(negedge clk); while (axi_aclk);
  endtask

  // Handshake edges of the last transfers, for ordering checks
  int write_accept_cycle;
  int read_accept_cycle;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp,
                           input int response_delay = 0);
    axi_slot();
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    if (response_delay > 0) axi_bready = 0;
    do @(posedge axi_aclk); while (!(axi_awready && axi_wready));
    write_accept_cycle = cycle;
    axi_slot();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_awaddr = 12'(bench_rng.next());
    axi_wdata = bench_rng.next();
    if (response_delay > 0) begin
      repeat (response_delay) axi_slot();
      axi_bready = 1;
    end
    while (!(axi_bvalid && axi_bready)) @(posedge axi_aclk);
    resp = axi_bresp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data,
                          output logic [1:0] resp, input int response_delay = 0);
    axi_slot();
    axi_arvalid = 1;
    axi_araddr = addr;
    if (response_delay > 0) axi_rready = 0;
    do @(posedge axi_aclk); while (!axi_arready);
    read_accept_cycle = cycle;
    axi_slot();
    axi_arvalid = 0;
    axi_araddr = 12'(bench_rng.next());
    if (response_delay > 0) begin
      repeat (response_delay) axi_slot();
      axi_rready = 1;
    end
    while (!(axi_rvalid && axi_rready)) @(posedge axi_aclk);
    data = axi_rdata;
    resp = axi_rresp;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== OKAY) fail($sformatf("write to %03h returned %0d", addr, resp));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %03h returned %0d", addr, resp));
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected,
                           input string what = "");
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected)
      fail($sformatf("register %03h %s reads %08h, expected %08h", addr, what, data, expected));
  endtask

  // CONFIGURATION

  function automatic strip_config_t make_config(int gaze_x, int gaze_y, int r_full, int r_half,
                                                int offset, int tile_rows, int eye, int flat);
    strip_config_t c;
    c.gaze_x = gaze_x;
    c.gaze_y = gaze_y;
    c.r_full = r_full;
    c.r_half = r_half;
    c.offset = offset;
    c.tile_rows_m1 = tile_rows - 1;
    c.eye = eye;
    c.flat = flat;
    return c;
  endfunction

  task automatic write_set(strip_config_t c);
    write_reg(ADDR_GAZE, {16'd0, 8'(c.gaze_y), 8'(c.gaze_x)});
    write_reg(ADDR_RADII, {16'd0, 8'(c.r_half), 8'(c.r_full)});
    write_reg(ADDR_STRIP, {15'd0, 1'(c.eye), 8'(c.tile_rows_m1), 8'(c.offset)});
    write_reg(ADDR_FLAT, {20'd0, 12'(c.flat)});
  endtask

  task automatic commit_set(strip_config_t c);
    write_set(c);
    write_reg(ADDR_COMMIT, 32'd1);
  endtask

  // TILE STREAM DRIVER

  strip_model expect_q[$];              // strips whose words are still due
  int  out_index;                       // word index within the head strip
  strip_model stream_q[$];
  bit  stream_abort;
  bit  stream_busy;
  int  beats_taken;                     // beats of the current strip
  int  streams_done;
  int  first_beat_cycle;
  int  last_beat_cycle;
  int  hold_beat = -1;                  // beat index that waits for release_edge
  int  release_edge;
  int  hold_accept_cycle;
  bit  holding;
  bit  hold_next;                       // hold the beat after it as well
  strip_model fed_strip = null;         // every beat taken, words still due
  int  fed_cycle = 0;
  int  beat_cycles[$];                  // acceptance cycle of each beat of the current strip

  initial begin : tile_driver
    strip_model m;
    int k, gap;
    tile_valid = 0;
    tile_data = '0;
    forever begin
      @(negedge clk);
      if (stream_q.size() == 0 || stream_abort) begin
        stream_q.delete();
        stream_abort = 0;
        stream_busy = 0;
        tile_valid = 0;
        continue;
      end
      m = stream_q[0];
      stream_busy = 1;
      monitor_push(m);
      k = 0;
      beats_taken = 0;
      beat_cycles.delete();
      gap = m.gaps[0];
      while (k < m.beats.size() && !stream_abort) begin
        if (gap > 0) begin
          tile_valid = 0;
          gap--;
          @(negedge clk);
          continue;
        end
        if (k == hold_beat) begin
          tile_valid = 0;
          holding = 1;
          if (release_edge == 0 || cycle + 1 < release_edge) begin
            @(negedge clk);
            continue;
          end
          holding = 0;
        end
        tile_valid = 1;
        tile_data = m.beats[k];
        @(posedge clk);
        if (tile_ready) begin
          if (k == 0) first_beat_cycle = cycle;
          beat_cycles.push_back(cycle);
          if (k == hold_beat) begin
            hold_accept_cycle = cycle;
            hold_beat = hold_next ? k + 1 : -1;
            hold_next = 0;
            release_edge = 0;
          end
          last_beat_cycle = cycle;
          last_progress = cycle;
          k++;
          beats_taken = k;
          if (k == m.beats.size()) begin
            fed_strip = m;
            fed_cycle = cycle;
          end
          if (k < m.beats.size()) gap = m.gaps[k];
        end
        @(negedge clk);
      end
      tile_valid = 0;
      tile_data = {m.rng.next(), m.rng.next(), m.rng.next(), m.rng.next()};
      if (!stream_abort) begin
        void'(stream_q.pop_front());
        streams_done++;
      end
    end
  end

  // PIX_READY

  int  ready_percent = 100;
  int  random_from_row = -1;

  // Holds placed around the next row's earliest pix_sync, ROW_CYCLES after the given one
  int  hold_sync[$];                    // index of the pix_sync that places the hold
  int  hold_end[$];                     // last low edge, from the next row's earliest pix_sync
  int  hold_cycles[$];
  int  hold_first[$];                   // placed holds, first and last low edge
  int  hold_last[$];

  bit  stall_last = 0;                  // hold the strip's last word until stall_release
  int  stall_release = 0;

  function automatic bit in_hold(int edge_cycle);
    foreach (hold_first[i]) if (edge_cycle >= hold_first[i] && edge_cycle <= hold_last[i]) return 1;
    return 0;
  endfunction

  always @(negedge clk) begin
    if (stall_last && cycle < stall_release && expect_q.size() > 0 &&
        out_index == expect_q[0].words() - 1) begin
      pix_ready = 0;
    end else if (in_hold(cycle + 1)) begin
      pix_ready = 0;
    end else if (ready_percent < 100 &&
                 (random_from_row < 0 || (expect_q.size() > 0 && out_index / WORDS >= random_from_row))) begin
      pix_ready = bench_rng.below(100) < ready_percent;
    end else begin
      pix_ready = 1;
    end
  end

  // OUTPUT MONITOR

  int  strips_out;
  int  words_out;
  int  last_word_cycle;
  int  sync_cycles[$];
  bit  sync_dirty[$];
  bit  sync_calm[$];                    // pix_ready high since the pix_sync before
  int  sync_due[$];                     // words of the row before not yet taken
  bit  ready_fell;                      // pix_ready low since the last pix_sync
  int  last_sync_cycle;
  bit  word_timing;                     // every word due at its read step plus 13
  int  syncs_total;
  int  rows_started;
  int  clean_rows;
  int  offset_min;
  int  offset_max;
  int  row_first_cycle[$];
  int  row_sync_cycle[$];
  bit  row_clean[$];
  bit  row_calm[$];
  int  row_due[$];
  bit  word_held;
  logic [127:0] held_data;

  // Read step of a row that completes word n: the lane batch holding pixel 4n+3 is formed in the
  // step before its index, at 3 lanes.
  function automatic int word_step(int n);
    return (4 * n + 3) / 3 - 1;
  endfunction

  function automatic void monitor_push(strip_model m);
    expect_q.push_back(m);
  endfunction

  function automatic void flush_monitor();
    expect_q.delete();
    sync_cycles.delete();
    sync_dirty.delete();
    sync_calm.delete();
    sync_due.delete();
    last_sync_cycle = -ROW_CYCLES;
    out_index = 0;
    word_held = 0;
    fed_strip = null;
  endfunction

  function automatic string pixel_diff(logic [127:0] actual, logic [127:0] expected);
    string s;
    s = "";
    for (int j = 0; j < 4; j++)
      if (actual[30*j +: 30] !== expected[30*j +: 30])
        s = {s, $sformatf(" pixel %0d: %08h not %08h;", j, actual[30*j +: 30],
                          expected[30*j +: 30])};
    if (actual[127:120] !== expected[127:120])
      s = {s, $sformatf(" tag %02h not %02h", actual[127:120], expected[127:120])};
    return s;
  endfunction

  function automatic string explain_word(strip_model m, int row, int word, logic [127:0] actual);
    string s;
    s = "";
    for (int j = 0; j < 4; j++)
      if (actual[30*j +: 30] !== m.expected[row * WORDS + word][30*j +: 30]) begin
        s = {s, $sformatf(" model, pixel (%0d, %0d): %s", 4 * word + j, row,
                          m.explain(4 * word + j, row))};
        break;
      end
    return s;
  endfunction

  always @(posedge clk) begin
    int sync_cycle, row, word, due;
    bit dirty, calm;
    strip_model m;
    track_core_reset();
    if (reset_seen && !core_quiet) begin
      // The next strip cannot start before this one's last word, so no beat may be taken until then.
      if (fed_strip != null && cycle > fed_cycle && tile_ready)
        fail($sformatf("tile_ready high %0d cycles after the strip's last beat", cycle - fed_cycle));
      foreach (sync_dirty[i]) if (!pix_ready) sync_dirty[i] = 1;
      if (pix_sync) begin
        // A row is a fixed sequence of ROW_CYCLES read steps, so no row can start sooner.
        if (cycle - last_sync_cycle < ROW_CYCLES)
          fail($sformatf("pix_sync %0d cycles after the one before, at least %0d expected",
                         cycle - last_sync_cycle, ROW_CYCLES));
        due = out_index % WORDS == 0 ? 0 : WORDS - out_index % WORDS;
        if (due > 12 || (!ready_fell && due > 6))
          fail($sformatf("pix_sync with %0d words of the row before still to be taken, at most %0d expected",
                         due, ready_fell ? 12 : 6));
        sync_cycles.push_back(cycle);
        sync_dirty.push_back(!pix_ready);
        sync_calm.push_back(!ready_fell);
        sync_due.push_back(due);
        foreach (hold_sync[i])
          if (hold_sync[i] == syncs_total) begin
            hold_last.push_back(cycle + ROW_CYCLES + hold_end[i]);
            hold_first.push_back(cycle + ROW_CYCLES + hold_end[i] - hold_cycles[i] + 1);
          end
        last_sync_cycle = cycle;
        ready_fell = 0;
        syncs_total++;
      end
      if (!pix_ready) ready_fell = 1;
      if (pix_valid) begin
        if (expect_q.size() == 0) fail("output word with no strip in flight");
        m = expect_q[0];
        row = out_index / WORDS;
        word = out_index % WORDS;
        if (word_held) begin
          if (pix_data !== held_data) fail($sformatf("pix_data changed while held, row %0d word %0d",
                                                     row, word));
        end else if (pix_data[120]) begin
          if (sync_cycles.size() == 0)
            fail($sformatf("row %0d first word with no pix_sync before it", row));
          sync_cycle = sync_cycles.pop_front();
          dirty = sync_dirty.pop_front();
          calm = sync_calm.pop_front();
          due = sync_due.pop_front();
          rows_started++;
          row_first_cycle.push_back(cycle);
          row_sync_cycle.push_back(sync_cycle);
          row_clean.push_back(!dirty);
          row_calm.push_back(calm);
          row_due.push_back(due);
          if (cycle - sync_cycle < OFFSET_CYCLES)
            fail($sformatf("row %0d first word %0d cycles after pix_sync, at least %0d expected",
                           row, cycle - sync_cycle, OFFSET_CYCLES));
          if (!dirty) begin
            clean_rows++;
            if (cycle - sync_cycle < offset_min) offset_min = cycle - sync_cycle;
            if (cycle - sync_cycle > offset_max) offset_max = cycle - sync_cycle;
            if (cycle - sync_cycle != OFFSET_CYCLES)
              fail($sformatf("row %0d first word %0d cycles after pix_sync, expected %0d",
                             row, cycle - sync_cycle, OFFSET_CYCLES));
          end
        end else if (word_timing && row_sync_cycle.size() > 0 &&
                     cycle != row_sync_cycle[$] + OFFSET_CYCLES + word_step(word)) begin
          fail($sformatf("row %0d word %0d presented %0d cycles after pix_sync, expected %0d", row,
                         word, cycle - row_sync_cycle[$], OFFSET_CYCLES + word_step(word)));
        end
        if (pix_ready) begin
          if (pix_data !== m.expected[out_index])
            fail($sformatf("strip %0d row %0d word %0d: expected %h, actual %h;%s%s", strips_out,
                           row, word, m.expected[out_index], pix_data,
                           pixel_diff(pix_data, m.expected[out_index]),
                           explain_word(m, row, word, pix_data)));
          word_held = 0;
          words_out++;
          last_progress = cycle;
          last_word_cycle = cycle;
          out_index++;
          if (out_index == m.words()) begin
            if (m == fed_strip) fed_strip = null;
            void'(expect_q.pop_front());
            out_index = 0;
            strips_out++;
          end
        end else begin
          word_held = 1;
          held_data = pix_data;
        end
      end else if (word_held) begin
        fail("pix_valid fell before the word was taken");
      end
    end
  end

  // STRIP HELPERS

  int err_total;                        // expected ERR_COUNT
  int strips_total;                     // expected STRIP_COUNT

  task automatic queue_strip(strip_model m);
    if (m.model_errors != 0) fail({"model: ", m.model_message});
    stream_q.push_back(m);
  endtask

  task automatic wait_strips_out(int count);
    expect_progress = 1;
    while (strips_out < count) @(posedge clk);
    expect_progress = 0;
  endtask

  task automatic run_strip(strip_model m);
    int target;
    target = strips_out + 1;
    queue_strip(m);
    wait_strips_out(target);
    err_total += m.error_count;
    strips_total++;
  endtask

  // The strip is queued before its set is committed, so that its first beat waits at the port and
  // every beat is offered as soon as tile_ready allows.
  task automatic run_offered(strip_config_t c, strip_model m);
    int target;
    target = strips_out + 1;
    queue_strip(m);
    commit_set(c);
    wait_strips_out(target);
    err_total += m.error_count;
    strips_total++;
  endtask

  task automatic check_counters(string what = "");
    repeat (40) @(posedge clk);
    check_reg(ADDR_ERR_COUNT, 32'(err_total & 16'hFFFF), {"ERR_COUNT ", what});
    check_reg(ADDR_STRIP_COUNT, 32'(strips_total & 16'hFFFF), {"STRIP_COUNT ", what});
  endtask

  function automatic strip_model new_strip(strip_config_t c, int salt);
    strip_model m;
    m = new(c, 32'(seed) * 32'd7919 + 32'(salt));
    return m;
  endfunction

  function automatic real strip_rate(strip_model m, int first, int last);
    return real'(m.height * WIDTH) / real'(last - first + 1);
  endfunction

  // Whole rows from the first word of row 2 to the strip's last word, both cycles counted
  function automatic real sustained_rate(strip_model m, int first_row_index);
    return real'((m.height - 2) * WIDTH) /
           real'(last_word_cycle - row_first_cycle[first_row_index + 2] + 1);
  endfunction

  function automatic int row_gap(int row_index);
    return row_sync_cycle[row_index] - row_sync_cycle[row_index - 1];
  endfunction

  // RESETS

  task automatic reset_both();
    rst_n = 0;
    axi_aresetn = 0;
    repeat (8) @(negedge clk);
    axi_slot();
    rst_n = 1;
    axi_aresetn = 1;
    repeat (4) @(negedge clk);
  endtask

  task automatic init_ports();
    rst_n = 0;
    axi_aresetn = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 1;
    pix_ready = 1;
    offset_min = 1 << 30;
    offset_max = -1;
    last_sync_cycle = -ROW_CYCLES;
  endtask

  // Asserts rst_n for four clk cycles from a negedge, checking the first edge.
  task automatic pulse_core_reset(bit with_axi = 0);
    logic ready_before, valid_before;
    @(negedge clk);
    if (with_axi) while (axi_aclk) @(negedge clk);
    ready_before = tile_ready;
    valid_before = pix_valid;
    rst_n = 0;
    if (with_axi) axi_aresetn = 0;
    @(posedge clk);
    if (tile_ready !== ready_before || pix_valid !== valid_before)
      fail("core reset reached the ports at the first edge after rst_n fell");
    @(negedge clk);
    stream_abort = 1;
    repeat (3) @(negedge clk);
    flush_monitor();
    rst_n = 1;
    if (with_axi) axi_aresetn = 1;
  endtask

  // TESTS

  task automatic start_strips();
    write_reg(ADDR_CTRL, 32'd1);
  endtask

  // Waits until the core has copied the committed set.
  task automatic wait_copied();
    logic [31:0] data;
    do begin
      repeat (8) @(posedge clk);
      read_reg(ADDR_COMMIT, data);
    end while (data[0]);
  endtask

  task automatic run_one(strip_config_t c, int salt, int gap_percent = 0);
    strip_model m;
    m = new_strip(c, salt);
    m.prepare(gap_percent);
    run_offered(c, m);
  endtask

  // The first row waits only for its input rows.
  task automatic check_first_row(strip_model m, int first_row_index, string what);
    int bound;
    bound = m.beats_through_pass(m.pass_of_row[1]) + 48;
    if (row_first_cycle[first_row_index] - first_beat_cycle > bound)
      fail($sformatf("%s: first row out %0d cycles after the first beat, bound %0d", what,
                     row_first_cycle[first_row_index] - first_beat_cycle, bound));
  endtask

  // From row from_row on, a row whose pix_sync follows the one before with pix_ready high in
  // between starts exactly ROW_CYCLES after it.
  task automatic check_row_spacing(strip_model m, int first_row_index, int from_row, string what,
                                   output int shortest, output int longest);
    int gap;
    shortest = 1 << 30;
    longest = 0;
    for (int r = from_row; r < m.height; r++) begin
      gap = row_gap(first_row_index + r);
      if (gap < shortest) shortest = gap;
      if (gap > longest) longest = gap;
      if (row_calm[first_row_index + r] && gap != ROW_CYCLES)
        fail($sformatf("%s: row %0d started %0d cycles after row %0d with pix_ready high, expected %0d",
                       what, r, gap, r - 1, ROW_CYCLES));
    end
  endtask

  // MODEL SELF-CHECKS

  task automatic test_model();
    string first;
    strip_model m;
    strip_config_t c;
    int bad, lv, s;
    logic [29:0] n[3][3];
    taps_t w;
    logic [127:0] v;

    // weight table against the rules
    bad = check_weight_table(first);
    if (bad != 0) fail($sformatf("weight table: %0d entries differ, first %s", bad, first));
    w = taps_from_table(QUARTER, 1, 1, 2);
    if (w != {1'b1, 5'd6, 5'd6, 1'b0, 5'd2, 5'd2}) fail("taps quarter (1,1) class 2");
    w = taps_from_table(QUARTER, 1, 1, 6);
    if (w != {1'b1, 5'd12, 5'd0, 1'b1, 5'd0, 5'd4}) fail("taps quarter (1,1) class 6");
    w = taps_from_table(HALF, 1, 0, FLAT_CLASS);
    if (w != {1'b1, 5'd8, 5'd8, 1'b1, 5'd0, 5'd0}) fail("taps half (1,0) flat");

    // luma, class and filter by hand
    if (luma(pack_rgb(100, 200, 300)) != 200) fail("luma");
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 3; k++) n[r][k] = pack_rgb(10 * (r + k), 10 * (r + k), 10 * (r + k));
    if (classify(n, 100) != 2) fail("class of a diagonal ramp");
    if (classify(n, 161) != FLAT_CLASS) fail("flat threshold");
    if (filter(taps_from_table(QUARTER, 1, 1, 2), n) != pack_rgb(25, 25, 25))
      fail("filter on a diagonal ramp");
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 3; k++) n[r][k] = pack_rgb(0, 0, 10 * (r + 2 - k));
    if (classify(n, 10) != 6) fail("class of an anti-diagonal ramp");
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 3; k++) n[r][k] = pack_rgb(40 * k, 0, 0);
    if (classify(n, 10) != 0) fail("class of a horizontal ramp");
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 3; k++) n[r][k] = pack_rgb(40 * r, 0, 0);
    if (classify(n, 10) != 4) fail("class of a vertical ramp");

    // all full rate: output is the input
    c = make_config(10, 0, 255, 255, 0, 2, 1, 40);
    m = new_strip(c, 1);
    m.prepare();
    if (m.model_errors != 0) fail({"model: ", m.model_message});
    for (int y = 0; y < m.height; y++)
      for (int x = 0; x < WIDTH; x++)
        if (m.out_pixel(x, y) !== m.image[y * WIDTH + x])
          fail($sformatf("all-full strip changes pixel (%0d, %0d)", x, y));
    v = m.expected[(m.height - 1) * WORDS + WORDS - 1];
    if (v[127:120] !== 8'b0111_0000) fail($sformatf("last word tag %02h", v[127:120]));
    if (m.expected[0][127:120] !== 8'b0001_0001) fail("first word tag");

    // low rate at phase (0, 0): the stored sample
    c = make_config(30, 1, 1, 4, 2, 3, 0, 60);
    m = new_strip(c, 2);
    m.prepare();
    if (m.model_errors != 0) fail({"model: ", m.model_message});
    for (int y = 0; y < m.height; y++)
      for (int x = 0; x < WIDTH; x++) begin
        lv = m.level(x / 16, y / 16);
        s = step_of(lv);
        if (x % s == 0 && y % s == 0 && m.out_pixel(x, y) !== m.image[y * WIDTH + x])
          fail($sformatf("phase (0,0) pixel (%0d, %0d) is not the stored sample", x, y));
      end

    // two interpolated pixels worked out by hand on an all-half strip
    c = make_config(200, 0, 0, 255, 0, 1, 0, 4095);
    m = new_strip(c, 3);
    m.make_image();
    for (int y = 0; y < m.height; y++)
      for (int x = 0; x < WIDTH; x++) m.image[y * WIDTH + x] = pack_rgb(0, x % 256 + 100 * (y / 2), 0);
    m.make_stream();
    m.ingest_all();
    m.reconstruct();
    if (m.out_pixel(1, 0) !== pack_rgb(0, 1, 0)) fail($sformatf("pixel (1,0) %h", m.out_pixel(1, 0)));
    if (m.out_pixel(3, 1) !== pack_rgb(0, 53, 0)) fail($sformatf("pixel (3,1) %h", m.out_pixel(3, 1)));

    // tile checks on a faulted stream
    c = make_config(20, 0, 1, 3, 0, 1, 0, 64);
    m = new_strip(c, 4);
    m.add_fault(3, 20, FAULT_AS_LEVEL, HALF);
    m.add_fault(5, 19, FAULT_ROW_FIELD, 2);
    m.add_fault(7, 21, FAULT_SHORT, 3);
    m.add_fault(7, 50, FAULT_CUT);
    m.add_fault(9, 17, FAULT_EXTRA, 2);
    m.add_fault(9, 18, FAULT_AS_LEVEL, FULL);
    m.add_fault(10, 30, FAULT_LEVEL_CODE, 0);
    m.add_fault(11, 63, FAULT_STRAY, 2);
    m.prepare();
    if (m.model_errors != 0) fail({"model: ", m.model_message});
    if (m.error_count != 20) fail($sformatf("faulted stream counts %0d errors, expected 20", m.error_count));
    if (!m.expected[2 * WORDS + 80][121] || m.expected[2 * WORDS + 84][121] ||
        m.expected[3 * WORDS + 80][121])
      fail("dropped flag of the full tile in row 2");
    if (!m.expected[9 * WORDS + 4 * 55][121] || m.expected[9 * WORDS + 4 * 50][121])
      fail("dropped flag of the cut quarter tiles in row 9");
    if (!m.expected[8 * WORDS + 72][121] || m.expected[8 * WORDS + 68][121] ||
        m.expected[10 * WORDS + 72][121])
      fail("dropped flag of the half tile in rows 8 and 9");
    $display("model: weight table, hand values, all-full, phase (0,0) and tile checks agree");
  endtask

  // WORKLOAD

  task automatic test_workload();
    strip_config_t c;
    strip_model m;
    real sustained, whole;
    int shortest, longest, due_min, due_max;
    c = make_config(30, 1, 2, 6, 2, 4, 1, 48);
    m = new_strip(c, 10);
    m.prepare();
    word_timing = 1;
    start_strips();
    run_offered(c, m);
    sustained = sustained_rate(m, 0);
    whole = strip_rate(m, first_beat_cycle, last_word_cycle);
    shortest = 1 << 30;
    longest = 0;
    for (int r = 2; r < m.height; r++) begin
      if (row_gap(r) < shortest) shortest = row_gap(r);
      if (row_gap(r) > longest) longest = row_gap(r);
    end
    due_min = WORDS;
    due_max = 0;
    for (int r = 1; r < m.height; r++) begin
      if (row_due[r] < due_min) due_min = row_due[r];
      if (row_due[r] > due_max) due_max = row_due[r];
    end
    $display("workload: first beat at cycle %0d, row 2 from cycle %0d, last word at cycle %0d",
             first_beat_cycle, row_first_cycle[2], last_word_cycle);
    $display("workload: rows 1 and 2 start %0d and %0d cycles after the row before, later rows %0d to %0d",
             row_gap(1), row_gap(2), shortest, longest);
    $display("workload: %0d to %0d words of the row before not yet taken at each pix_sync",
             due_min, due_max);
    $display("FIGURE pixels_per_cycle %0.3f", sustained);
    $display("FIGURE strip_pixels_per_cycle %0.3f", whole);
    $display("FIGURE read_to_output_cycles %0d", offset_max);
    if (clean_rows != m.height || offset_min != OFFSET_CYCLES || offset_max != OFFSET_CYCLES)
      fail($sformatf("%0d clean rows of %0d, offsets %0d to %0d", clean_rows, m.height,
                     offset_min, offset_max));
    check_row_spacing(m, 0, 2, "workload", shortest, longest);
    if (sustained < 2.95) fail($sformatf("pixels_per_cycle %0.3f below 2.95", sustained));
    check_counters();
  endtask

  // R1: FOVEA WIDTH CHANGES AT TILE-ROW BOUNDARIES

  task automatic test_r1();
    strip_config_t first, second;
    strip_model a, b;
    int full_starts, low_starts, half_ends;
    first = make_config(20, 1, 0, 1, 0, 4, 0, 40);
    second = make_config(68, 0, 0, 1, 5, 3, 1, 60);     // right edge full, half, quarter
    a = new_strip(first, 20);
    a.prepare(0, 5'b11111, WIDTH - 64);
    b = new_strip(second, 21);
    b.prepare(0, 5'b11111, WIDTH - 64);
    full_starts = 0;
    low_starts = 0;
    half_ends = 0;
    check_boundaries(a, "r1 first strip", full_starts, low_starts, half_ends);
    check_boundaries(b, "r1 second strip", full_starts, low_starts, half_ends);
    if (low_starts != 4 || half_ends != 1) fail("r1: boundaries of the two strips");
    start_strips();
    commit_set(first);
    queue_strip(a);
    wait_copied();
    commit_set(second);
    queue_strip(b);

    // the second strip under random pix_ready
    wait_strips_out(1);
    ready_percent = 70;
    wait_strips_out(2);
    ready_percent = 100;
    err_total += a.error_count + b.error_count;
    strips_total += 2;
    check_counters();
  endtask

  // R2: TAG FAULTS AND RECOVERY

  int irq_rise_cycle;

  task automatic test_r2();
    strip_config_t first, second, third;
    strip_model a, b, h;
    logic [31:0] data;
    first = make_config(20, 0, 1, 3, 0, 2, 0, 64);
    a = new_strip(first, 30);
    a.add_fault(3, 20, FAULT_AS_LEVEL, HALF);         // full tile sends half beats
    a.add_fault(5, 19, FAULT_ROW_FIELD, 2);
    a.add_fault(7, 21, FAULT_SHORT, 3);
    a.add_fault(7, 50, FAULT_CUT);
    a.add_fault(9, 17, FAULT_EXTRA, 2);
    a.add_fault(9, 18, FAULT_AS_LEVEL, FULL);         // half tile sends full beats
    a.add_fault(10, 30, FAULT_LEVEL_CODE, 0);         // empty beat with a level
    a.add_fault(11, 63, FAULT_STRAY, 2);
    a.add_fault(16, 5, FAULT_LEVEL_CODE, HALF);       // early pass, quarter tile
    a.add_fault(20, 45, FAULT_AS_LEVEL, HALF);        // quarter row, quarter tile
    a.add_fault(24, 22, FAULT_SHORT, 1);
    a.prepare();
    for (int y = 20; y < 24; y++)
      for (int word = 4 * 43; word < 4 * 48; word++)
        if (a.expected[y * WORDS + word][121] != (word / 4 == 45))
          fail("model flags a neighbour of the dropped quarter tile");

    // column 32 full in tile row 0 and quarter in tile row 1
    second = make_config(32, 0, 0, 0, 0, 2, 1, 64);
    b = new_strip(second, 31);
    b.prepare();
    if (b.level(32, 0) != FULL || b.level(32, 1) != QUARTER) fail("strip B map");

    // short half tiles late in even passes, where reads of RB4 keep ingest's queue full
    third = make_config(200, 0, 0, 255, 0, 1, 0, 40);
    h = new_strip(third, 32);
    for (int y = 2; y < 16; y += 2) begin
      h.add_fault(y + 1, 18 + 3 * y, FAULT_SHORT, 1);
      h.add_fault(y + 1, 20 + 3 * y, FAULT_SHORT, 1);
    end
    h.prepare();

    write_reg(ADDR_IRQ_ENABLE, 32'd1);
    start_strips();
    commit_set(first);
    irq_rise_cycle = 0;
    fork
      begin
        while (!irq) @(posedge clk);
        irq_rise_cycle = cycle;
      end
    join_none
    run_strip(a);
    if (irq_rise_cycle == 0 || irq_rise_cycle > last_word_cycle)
      fail("irq did not rise while the faulted strip ran");
    $display("r2: %0d errors expected, irq rose at cycle %0d", a.error_count, irq_rise_cycle);
    check_counters("after the faulted strip");
    check_reg(ADDR_IRQ_STATUS, 32'd3, "IRQ_STATUS after the faulted strip");
    if (!irq) fail("irq low with tile_error set and enabled");
    write_reg(ADDR_IRQ_STATUS, 32'd1);
    repeat (8) @(posedge clk);
    if (irq) fail("irq still high after tile_error was cleared");
    check_reg(ADDR_IRQ_STATUS, 32'd2, "IRQ_STATUS after clearing tile_error");

    commit_set(second);
    run_strip(b);
    check_counters("after the strip with column 32 full then quarter (no error expected)");
    check_reg(ADDR_IRQ_STATUS, 32'd2, "IRQ_STATUS after the clean strip");
    if (irq) fail("irq high after a clean strip");

    commit_set(third);
    run_strip(h);
    check_counters("after the all-half strip with short tiles");
  endtask

  // R4: BACKPRESSURE

  task automatic test_r4();
    strip_config_t c;
    strip_model m;
    int y, shortest, longest;
    c = make_config(24, 0, 1, 4, 0, 2, 0, 40);
    m = new_strip(c, 40);
    m.prepare();

    // 1 and 8 cycles low, ending just before the next row's earliest pix_sync or 3 cycles after
    // it, and 9 cycles low before it, one cycle more than the reference step can absorb
    hold_sync = '{2, 4, 6, 8, 10};
    hold_cycles = '{1, 8, 1, 8, 9};
    hold_end = '{-1, -1, 3, 3, -1};
    random_from_row = 13;
    ready_percent = 70;
    start_strips();
    run_offered(c, m);
    for (int r = 1; r < 14; r++)
      $display("r4: row %0d %s, pix_sync %0d cycles after row %0d, first word after %0d, %0d words of row %0d still due",
               r, row_clean[r] ? "clean" : "held", row_gap(r), r - 1,
               row_first_cycle[r] - row_sync_cycle[r], row_due[r], r - 1);
    check_row_spacing(m, 0, 2, "r4", shortest, longest);
    if (!row_clean[0] || !row_clean[1]) fail("rows 0 and 1 not clean");

    // Every hold must meet words of the row before still to be taken. The reference step waits
    // once more than 12 would be, and 8 cycles low just before it leave exactly 12. A hold that
    // ends before the next row's pix_sync leaves that row clean, one that ends after it leaves it
    // held, and the row after that is clean.
    foreach (hold_sync[i]) begin
      y = hold_sync[i] + 1;
      if (row_due[y] == 0)
        fail($sformatf("the hold before row %0d met no words of row %0d in flight", y, y - 1));
      if (hold_cycles[i] <= 8 && row_gap(y) != ROW_CYCLES)
        fail($sformatf("row %0d started %0d cycles after row %0d, although the hold before it was only %0d cycles",
                       y, row_gap(y), y - 1, hold_cycles[i]));
      if (hold_cycles[i] > 8 && row_gap(y) == ROW_CYCLES)
        fail($sformatf("row %0d did not wait for credits after a %0d-cycle hold", y, hold_cycles[i]));
      if (hold_cycles[i] == 8 && hold_end[i] == -1 && row_due[y] != 12)
        fail($sformatf("%0d words of row %0d outstanding at the pix_sync after an 8-cycle hold, expected 12",
                       row_due[y], y - 1));
      if (hold_end[i] < 0 && !row_clean[y])
        fail($sformatf("row %0d not clean after a hold that ended before its pix_sync", y));
      if (hold_end[i] >= 0 && row_clean[y])
        fail($sformatf("row %0d clean although pix_ready fell after its pix_sync", y));
      if (!row_clean[y + 1]) fail($sformatf("row %0d after the hold not clean", y + 1));
    end
    hold_sync.delete();
    hold_cycles.delete();
    hold_end.delete();
    hold_first.delete();
    hold_last.delete();
    ready_percent = 100;
    check_counters();
  endtask

  // R5: LEVEL PAIRS AND STRIP EDGES

  task automatic test_r5();
    start_strips();
    run_one(make_config(3, 2, 0, 1, 3, 5, 0, 40), 50);
    run_one(make_config(100, 1, 0, 0, 37, 3, 1, 40), 51);
    run_one(make_config(72, 0, 0, 1, 10, 1, 0, 40), 52);
    run_one(make_config(2, 0, 10, 20, 6, 2, 1, 40), 53);      // gaze left of the strip
    check_counters();
  endtask

  // R6 AND R9: ROWS STARTING IN EVERY LEVEL

  task automatic test_r6();
    strip_config_t c;
    strip_model m;
    c = make_config(0, 2, 0, 1, 0, 3, 0, 40);
    m = new_strip(c, 60);
    m.prepare();
    if (m.level(0, 0) != QUARTER || m.level(0, 1) != HALF || m.level(0, 2) != FULL)
      fail("r6 map");
    word_timing = 1;
    start_strips();
    commit_set(c);
    run_strip(m);
    if (clean_rows != m.height || offset_min != OFFSET_CYCLES || offset_max != OFFSET_CYCLES)
      fail($sformatf("%0d clean rows of %0d, offsets %0d to %0d", clean_rows, m.height,
                     offset_min, offset_max));
    $display("r6: rows starting in quarter, half and full tiles all %0d cycles after pix_sync",
             offset_max);
    check_counters();
  endtask

  // R8: ALL-QUARTER, ALL-HALF AND MIXED STRIPS

  // With only full-rate words to write, ingest must take a beat in every cycle of a pass once the
  // pass has started. The first beat of a pass can enter the port before the pass may start, so the
  // count begins at its second beat. Columns 62 and 63 are left out, because there the port may
  // wait for the decode of the beat before it.
  task automatic check_beat_rate(strip_model m);
    int first, last;
    for (int p = 0; p < m.pass_count(); p++) begin
      first = m.first_beat_of[p * TILES] + 1;
      last = m.first_beat_of[p * TILES + 62];
      for (int i = first + 1; i < last; i++)
        if (beat_cycles[i] != beat_cycles[i - 1] + 1)
          fail($sformatf("pass %0d beat %0d taken %0d cycles after the one before", p,
                         i - m.first_beat_of[p * TILES],
                         beat_cycles[i] - beat_cycles[i - 1]));
    end
  endtask

  task automatic test_r8();
    strip_config_t c[4];
    string names[4];
    strip_model m;
    real rate[4], sustained[4];
    int rows_before, shortest, longest;
    c[0] = make_config(0, 0, 255, 255, 0, 1, 0, 40);
    c[1] = make_config(200, 0, 0, 255, 0, 1, 0, 40);
    c[2] = make_config(200, 0, 0, 0, 0, 2, 0, 40);
    c[3] = make_config(10, 1, 1, 3, 0, 2, 1, 40);
    names = '{"all full", "all half", "all quarter", "mixed"};
    word_timing = 1;
    start_strips();
    for (int i = 0; i < 4; i++) begin
      m = new_strip(c[i], 70 + i);
      m.prepare();
      rows_before = row_first_cycle.size();
      run_offered(c[i], m);
      rate[i] = strip_rate(m, first_beat_cycle, last_word_cycle);
      sustained[i] = sustained_rate(m, rows_before);
      $display("r8: %s strip of %0d rows, %0.3f pixels a cycle sustained and %0.3f over %0d cycles, first row after %0d cycles, rows 1 and 2 %0d and %0d cycles after the row before",
               names[i], m.height, sustained[i], rate[i], last_word_cycle - first_beat_cycle + 1,
               row_first_cycle[rows_before] - first_beat_cycle, row_gap(rows_before + 1),
               row_gap(rows_before + 2));
      check_first_row(m, rows_before, {"r8 ", names[i]});
      check_row_spacing(m, rows_before, 2, {"r8 ", names[i]}, shortest, longest);
      if (i == 0) check_beat_rate(m);
    end
    if (sustained[1] < 0.98 * sustained[0])
      fail($sformatf("all-half rate %0.3f more than 2%% below all-full %0.3f", sustained[1],
                     sustained[0]));
    check_counters();
  endtask

  // M1: WRITE-BACK AT LOW-TO-FULL EDGES AND ACROSS ROW BOUNDARIES

  function automatic string level_name(int lv);
    return lv == FULL ? "full" : (lv == HALF ? "half" : "quarter");
  endfunction

  // At a tile-row boundary every level is at phase row 0, where only quarter tiles read ABOVE,
  // and only through the flat test. So a boundary is counted where row y ends in a low-rate tile,
  // row y+1 ends in a quarter tile and the map changes, and row y+1 must then depend on the last
  // write-backs of row y.
  task automatic check_boundaries(strip_model m, string what, inout int full_starts,
                                  inout int low_starts, inout int half_ends);
    int y, reach;
    for (int t = 0; t + 1 < m.tiles_rows; t++) begin
      y = 16 * t + 15;
      if (m.level(TILES - 1, t) == FULL || m.level(TILES - 1, t + 1) != QUARTER ||
          m.same_map(t, t + 1))
        continue;
      reach = m.above_reach(y, 12);
      $display("%s: row %0d ends in a %s tile, row %0d starts in a %s tile, %0d of its pixels read the last 12 words of row %0d",
               what, y, level_name(m.level(TILES - 1, t)), y + 1, level_name(m.level(0, t + 1)),
               reach, y);
      if (reach == 0)
        fail($sformatf("%s: row %0d does not read the last write-backs of row %0d", what, y + 1, y));
      if (m.level(0, t + 1) == FULL) full_starts++;
      else low_starts++;
      if (m.level(TILES - 1, t) == HALF) half_ends++;
    end
  endtask

  task automatic test_m1();
    strip_config_t c[4];
    strip_model m;
    int full_starts[2], low_starts[2], half_ends;
    bit backpressure;
    start_strips();
    run_one(make_config(31, 0, 0, 0, 0, 1, 0, 40), 80);
    run_one(make_config(31, 0, 0, 2, 0, 1, 0, 40), 81);
    run_one(make_config(50, 0, 10, 10, 0, 1, 1, 40), 82);
    run_one(make_config(40, 0, 8, 30, 0, 1, 0, 40), 83);
    run_one(make_config(6, 0, 3, 20, 0, 1, 1, 40), 88);       // full tiles 3 to 9, the fullest queue

    // Row boundaries at tile-row edges, the last four tile columns a ramp. The first two strips
    // run with pix_ready high, the other two under random pix_ready.
    c[0] = make_config(0, 1, 0, 40, 0, 3, 0, 60);      // column 0 half, full, half
    c[1] = make_config(60, 0, 0, 1, 0, 2, 1, 60);      // column 60 full, then half
    c[2] = make_config(62, 0, 0, 1, 0, 3, 1, 60);      // right edge half, half, quarter
    c[3] = make_config(0, 1, 0, 24, 0, 2, 0, 60);      // column 0 half, then full
    full_starts = '{0, 0};
    low_starts = '{0, 0};
    half_ends = 0;
    for (int i = 0; i < 4; i++) begin
      backpressure = i >= 2;
      m = new_strip(c[i], 84 + i);
      m.prepare(0, 5'b11111, WIDTH - 64);
      check_boundaries(m, $sformatf("m1 strip %0d", 5 + i), full_starts[backpressure],
                       low_starts[backpressure], half_ends);
      ready_percent = backpressure ? 60 : 100;
      run_offered(c[i], m);
    end
    ready_percent = 100;
    for (int k = 0; k < 2; k++)
      if (full_starts[k] == 0 || low_starts[k] == 0)
        fail($sformatf("m1: boundaries %s need rows starting full and low-rate, seen %0d and %0d",
                       k == 1 ? "under random pix_ready" : "with pix_ready high", full_starts[k],
                       low_starts[k]));
    if (half_ends == 0) fail("m1: no boundary after a row ending in a half tile");
    check_counters();
  endtask

  // RESETS

  task automatic wait_words(int count);
    expect_progress = 1;
    while (words_out < count) @(posedge clk);
  endtask

  task automatic check_set_registers(strip_config_t c, string what);
    check_reg(ADDR_GAZE, {16'd0, 8'(c.gaze_y), 8'(c.gaze_x)}, {"GAZE ", what});
    check_reg(ADDR_RADII, {16'd0, 8'(c.r_half), 8'(c.r_full)}, {"RADII ", what});
    check_reg(ADDR_STRIP, {15'd0, 1'(c.eye), 8'(c.tile_rows_m1), 8'(c.offset)}, {"STRIP ", what});
    check_reg(ADDR_FLAT, {20'd0, 12'(c.flat)}, {"FLAT ", what});
  endtask

  task automatic check_axi_reset_values(string what);
    check_reg(ADDR_CTRL, 0, what);
    check_reg(ADDR_IRQ_ENABLE, 0, what);
    check_reg(ADDR_GAZE, 0, what);
    check_reg(ADDR_RADII, 0, what);
    check_reg(ADDR_STRIP, 0, what);
    check_reg(ADDR_FLAT, 0, what);
    check_reg(ADDR_COMMIT, 0, what);
  endtask

  // Holds axi_aresetn low over two AXI edges, from a slot.
  task automatic pulse_axi_reset();
    axi_slot();
    axi_aresetn = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    repeat (2) axi_slot();
    axi_aresetn = 1;
  endtask

  // Write whose valids rise in the current slot, for the first cycle after a reset.
  task automatic write_now(input logic [11:0] addr, input logic [31:0] data);
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1;
    do @(posedge axi_aclk); while (!(axi_awready && axi_wready));
    axi_slot();
    axi_awvalid = 0;
    axi_wvalid = 0;
    while (!(axi_bvalid && axi_bready)) @(posedge axi_aclk);
    if (axi_bresp !== OKAY) fail($sformatf("first write after reset returned %0d", axi_bresp));
  endtask

  task automatic read_now(input logic [11:0] addr, input logic [31:0] expected);
    axi_arvalid = 1;
    axi_araddr = addr;
    axi_rready = 1;
    do @(posedge axi_aclk); while (!axi_arready);
    axi_slot();
    axi_arvalid = 0;
    while (!(axi_rvalid && axi_rready)) @(posedge axi_aclk);
    if (axi_rresp !== OKAY || axi_rdata !== expected)
      fail($sformatf("first read after reset: %08h resp %0d, expected %08h", axi_rdata,
                     axi_rresp, expected));
  endtask

  // AXI reset at AXI cycle k of a write (read when is_read) whose response waits three cycles.
  task automatic axi_reset_in_transfer(int k, bit is_read);
    bit accepted;
    axi_slot();
    if (is_read) begin
      axi_arvalid = 1;
      axi_araddr = ADDR_RADII;
      axi_rready = 0;
    end else begin
      axi_awvalid = 1;
      axi_wvalid = 1;
      axi_awaddr = ADDR_GAZE;
      axi_wdata = 32'h0000_5A5A;
      axi_wstrb = 4'hF;
      axi_bready = 0;
    end
    accepted = 0;
    for (int j = 0; j < k; j++) begin
      @(posedge axi_aclk);
      if ((axi_awvalid && axi_awready && axi_wready) || (axi_arvalid && axi_arready)) accepted = 1;
      axi_slot();
      if (accepted) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_arvalid = 0;
      end
      if (j == 2) begin
        axi_bready = 1;
        axi_rready = 1;
      end
    end
    axi_aresetn = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    repeat (2) axi_slot();
    axi_aresetn = 1;
    axi_bready = 1;
    axi_rready = 1;
    if (is_read) read_now(ADDR_GAZE, 0);
    else write_now(ADDR_RADII, 32'(k + 1));
    check_reg(ADDR_RADII, is_read ? 0 : 32'(k + 1), "after a reset in a transfer");
    check_reg(ADDR_GAZE, 0, "after a reset in a transfer");
    write_reg(ADDR_RADII, 0);
  endtask

  // Core reset at AXI cycle k of a status clear and a read, which must both complete.
  task automatic core_reset_in_transfer(int k);
    logic [1:0] write_resp, read_resp;
    logic [31:0] data;
    write_reg(ADDR_GAZE, 32'h0000_1357);
    fork
      axi_write(ADDR_IRQ_STATUS, 32'd3, 4'hF, write_resp, 2);
      begin
        repeat (k) axi_slot();
        axi_read(ADDR_GAZE, data, read_resp, 1);
      end
      begin
        repeat (k) axi_slot();
        pulse_core_reset();
      end
    join
    if (write_resp !== OKAY || read_resp !== OKAY || data !== 32'h0000_1357)
      fail($sformatf("AXI transfer during core reset: resp %0d %0d data %08h", write_resp,
                     read_resp, data));
  endtask

  // Waits for a cycle in which both streams can transfer, so that the reset edge is seen on both.
  task automatic wait_both_ports();
    int start;
    start = cycle;
    while (!(tile_ready && pix_valid) && cycle < start + 2000) @(negedge clk);
  endtask

  task automatic test_resets();
    strip_config_t ca, cb, cc, cd, ce;
    strip_model a, b, mc, d, e;
    ca = make_config(20, 0, 1, 3, 0, 2, 0, 40);
    cb = make_config(40, 0, 0, 2, 10, 1, 1, 40);
    cc = make_config(30, 1, 1, 2, 0, 1, 0, 60);
    cd = make_config(12, 0, 2, 4, 0, 2, 1, 40);
    ce = make_config(50, 0, 1, 5, 20, 1, 0, 50);
    a = new_strip(ca, 90);
    a.prepare();
    b = new_strip(cb, 91);
    b.prepare();
    mc = new_strip(cc, 92);
    mc.prepare();
    d = new_strip(cd, 93);
    d.prepare();
    e = new_strip(ce, 94);
    e.prepare();

    // core reset alone in mid-traffic, with the next set committed during it
    start_strips();
    write_reg(ADDR_IRQ_ENABLE, 32'd2);
    commit_set(ca);
    queue_strip(a);
    wait_words(3 * WORDS + 100);
    write_set(cb);
    wait_both_ports();
    fork
      pulse_core_reset();
      write_reg(ADDR_COMMIT, 32'd1);
    join
    queue_strip(b);
    err_total = 0;
    strips_total = 0;
    check_reg(ADDR_ERR_COUNT, 0, "after core reset");
    check_reg(ADDR_STRIP_COUNT, 0, "after core reset");
    check_reg(ADDR_IRQ_STATUS, 0, "after core reset");
    check_reg(ADDR_IRQ_ENABLE, 2, "kept through core reset");
    check_set_registers(cb, "kept through core reset");
    wait_strips_out(strips_out + 1);
    strips_total++;
    err_total += b.error_count;
    check_counters();

    // AXI reset alone in mid-traffic: the strip runs on
    commit_set(cc);
    queue_strip(mc);
    wait_words(words_out + 4 * WORDS);
    pulse_axi_reset();
    write_now(ADDR_IRQ_ENABLE, 32'd3);
    check_reg(ADDR_IRQ_ENABLE, 3, "first write after AXI reset");
    write_reg(ADDR_IRQ_ENABLE, 0);
    check_axi_reset_values("after AXI reset");
    wait_strips_out(strips_out + 1);
    strips_total++;
    check_counters();
    check_reg(ADDR_STATUS, 0, "after the strip that ran through AXI reset");

    // both resets together in mid-traffic, then a whole strip
    start_strips();
    commit_set(cd);
    queue_strip(d);
    wait_words(words_out + 5 * WORDS + 17);
    wait_both_ports();
    pulse_core_reset(1);
    write_now(ADDR_CTRL, 32'd1);
    err_total = 0;
    strips_total = 0;
    check_reg(ADDR_STATUS, 0, "after both resets");
    check_reg(ADDR_IRQ_STATUS, 0, "after both resets");
    commit_set(ce);
    run_strip(e);
    check_counters();

    // reset swept over the cycles of a transfer
    for (int k = 0; k < 6; k++) axi_reset_in_transfer(k, 0);
    for (int k = 0; k < 6; k++) axi_reset_in_transfer(k, 1);
    for (int k = 0; k < 5; k++) core_reset_in_transfer(k);
    check_reg(ADDR_ERR_COUNT, 0, "after core resets");
    check_reg(ADDR_STRIP_COUNT, 0, "after core resets");
  endtask

  // REGISTERS

  task automatic check_access(input logic [11:0] addr, input logic [31:0] written,
                              input logic [31:0] expected, input string name);
    write_reg(addr, written);
    check_reg(addr, expected, name);
  endtask

  task automatic check_unmapped(input logic [11:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== SLVERR || data !== 0)
      fail($sformatf("read of unmapped %03h: %08h resp %0d", addr, data, resp));
    axi_write(addr, 32'hFFFF_FFFF, 4'hF, resp);
    if (resp !== SLVERR) fail($sformatf("write to unmapped %03h returned %0d", addr, resp));
  endtask

  task automatic same_cycle_read_write();
    logic [31:0] data;
    logic [1:0] write_resp, read_resp;
    write_reg(ADDR_GAZE, 32'h0000_0102);
    fork
      axi_write(ADDR_GAZE, 32'h0000_0304, 4'hF, write_resp);
      axi_read(ADDR_GAZE, data, read_resp);
    join
    if (read_accept_cycle <= write_accept_cycle) begin
      if (data !== 32'h0000_0102)
        fail($sformatf("read in the cycle of a write returned %08h, not the old value", data));
    end else if (data !== 32'h0000_0304) begin
      fail($sformatf("read after a write returned %08h", data));
    end
    check_reg(ADDR_GAZE, 32'h0000_0304, "after same-cycle write");
  endtask

  // A second write must wait while the first one's response is held.
  task automatic write_while_response_waits();
    int first_response;
    axi_slot();
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_awaddr = ADDR_IRQ_ENABLE;
    axi_wdata = 32'd1;
    axi_wstrb = 4'hF;
    axi_bready = 0;
    do @(posedge axi_aclk); while (!(axi_awready && axi_wready));
    axi_slot();
    axi_wdata = 32'd2;
    for (int j = 0; j < 6; j++) begin
      @(posedge axi_aclk);
      if (axi_awready && axi_wready) fail("write accepted while a write response waited");
      axi_slot();
    end
    if (!axi_bvalid) fail("write response not offered");
    axi_bready = 1;
    @(posedge axi_aclk);
    first_response = cycle;
    do begin
      @(posedge axi_aclk);
    end while (!(axi_awready && axi_wready));
    axi_slot();
    axi_awvalid = 0;
    axi_wvalid = 0;
    while (!(axi_bvalid && axi_bready)) @(posedge axi_aclk);
    check_reg(ADDR_IRQ_ENABLE, 2, "after the held response");
    write_reg(ADDR_IRQ_ENABLE, 0);
  endtask

  // The bad tile at beat index hold reaches the core k cycles after a status clear.
  int sweep_k[$];
  bit sweep_set[$];

  task automatic clear_event_sweep(int index, int k);
    logic [31:0] data;
    int start;
    hold_beat = index;
    hold_next = 1;
    release_edge = 0;
    while (!holding) @(negedge clk);
    write_reg(ADDR_IRQ_STATUS, 32'd3);
    check_reg(ADDR_IRQ_STATUS, 0, "before a sweep point");
    start = cycle;
    release_edge = start + 24 + k;
    while (cycle < start + 21) @(negedge clk);
    write_reg(ADDR_IRQ_STATUS, 32'd1);
    while (hold_beat == index) @(negedge clk);
    repeat (40) @(negedge clk);
    read_reg(ADDR_IRQ_STATUS, data);
    sweep_k.push_back(hold_accept_cycle - write_accept_cycle);
    sweep_set.push_back(data[0]);
    release_edge = cycle + 1;
    while (hold_beat >= 0) @(negedge clk);
  endtask

  // After the last beat, ingest_done must show while the strip is still active.
  task automatic wait_ingest_done();
    logic [31:0] data;
    int start;
    start = cycle;
    do begin
      read_reg(ADDR_STATUS, data);
      if (data[2:0] != 3'b111 && (data[2:0] != 3'b011 || cycle > start + 200))
        fail($sformatf("STATUS reads %08h after the strip's last beat, expected active, pending and ingest_done",
                       data));
    end while (data[2:0] != 3'b111);
    $display("registers: ingest_done seen %0d cycles after the last beat", cycle - start);
  endtask

  task automatic test_registers();
    strip_config_t ca, cb, cd, ce;
    strip_model a, b, d, e;
    logic [31:0] data;
    int target, points, sweep_pass[$], last_k;
    bit seen_clear, seen_set;
    logic [11:0] unmapped[7] = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};

    // reset values
    check_reg(ADDR_ID, 32'h5246_5503, "ID");
    check_reg(ADDR_STATUS, 0, "STATUS reset");
    check_reg(ADDR_IRQ_STATUS, 0, "IRQ_STATUS reset");
    check_reg(ADDR_ERR_COUNT, 0, "ERR_COUNT reset");
    check_reg(ADDR_STRIP_COUNT, 0, "STRIP_COUNT reset");
    check_axi_reset_values("reset");

    // access types
    check_access(ADDR_ID, 32'hFFFF_FFFF, 32'h5246_5503, "ID is read-only");
    check_access(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "CTRL");
    check_access(ADDR_CTRL, 32'h0000_0000, 32'h0000_0000, "CTRL");
    check_access(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, "STATUS is read-only");
    check_access(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, "IRQ_STATUS");
    check_access(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0003, "IRQ_ENABLE");
    check_access(ADDR_ERR_COUNT, 32'hFFFF_FFFF, 32'h0000_0000, "ERR_COUNT is read-only");
    check_access(ADDR_STRIP_COUNT, 32'hFFFF_FFFF, 32'h0000_0000, "STRIP_COUNT is read-only");
    check_access(ADDR_GAZE, 32'hFFFF_FFFF, 32'h0000_FFFF, "GAZE");
    check_access(ADDR_RADII, 32'hFFFF_FFFF, 32'h0000_FFFF, "RADII");
    check_access(ADDR_STRIP, 32'hFFFF_FFFF, 32'h0001_FFFF, "STRIP");
    check_access(ADDR_FLAT, 32'hFFFF_FFFF, 32'h0000_0FFF, "FLAT");
    if (irq) fail("irq high with no status bit set");
    write_reg(ADDR_IRQ_ENABLE, 0);

    // unmapped offsets and the low address bits
    foreach (unmapped[i]) check_unmapped(unmapped[i]);
    check_reg(ADDR_GAZE, 32'h0000_FFFF, "after unmapped writes");
    check_reg(ADDR_COMMIT, 0, "after unmapped writes");
    check_reg(12'h026, 32'h0000_FFFF, "RADII at 026");
    write_reg(12'h023, 32'h0000_1111);
    check_reg(ADDR_GAZE, 32'h0000_1111, "GAZE written at 023");

    // byte strobes
    write_reg(ADDR_GAZE, 32'h0000_0000);
    write_reg(ADDR_GAZE, 32'h00AB_CDEF, 4'b0001);
    check_reg(ADDR_GAZE, 32'h0000_00EF, "GAZE byte 0");
    write_reg(ADDR_GAZE, 32'h0000_5500, 4'b0010);
    check_reg(ADDR_GAZE, 32'h0000_55EF, "GAZE byte 1");
    write_reg(ADDR_GAZE, 32'hFFFF_0000, 4'b1100);
    check_reg(ADDR_GAZE, 32'h0000_55EF, "GAZE upper bytes");
    write_reg(ADDR_STRIP, 32'h0000_0000);
    write_reg(ADDR_STRIP, 32'hFFFF_FFFF, 4'b0100);
    check_reg(ADDR_STRIP, 32'h0001_0000, "STRIP byte 2");
    write_reg(ADDR_FLAT, 32'h0000_0000);
    write_reg(ADDR_FLAT, 32'h0000_0A77, 4'b0010);
    check_reg(ADDR_FLAT, 32'h0000_0A00, "FLAT byte 1");
    write_reg(ADDR_COMMIT, 32'h0000_0001, 4'b0000);
    write_reg(ADDR_COMMIT, 32'hFFFF_FFFF, 4'b1110);
    check_reg(ADDR_COMMIT, 0, "COMMIT without byte 0");
    check_reg(ADDR_STATUS, 0, "STATUS without a commit");
    write_reg(ADDR_CTRL, 32'h0000_0001, 4'b0000);
    check_reg(ADDR_CTRL, 0, "CTRL without byte 0");

    same_cycle_read_write();
    write_while_response_waits();

    // COMMIT while pending, enable, and sets committed during a strip
    write_reg(ADDR_IRQ_ENABLE, 32'd2);
    ca = make_config(25, 0, 1, 3, 0, 1, 1, 40);
    commit_set(ca);
    check_reg(ADDR_COMMIT, 1, "COMMIT pending");
    check_reg(ADDR_STATUS, 2, "STATUS pending");
    ca.gaze_x = 40;
    write_reg(ADDR_GAZE, {16'd0, 8'(ca.gaze_y), 8'(ca.gaze_x)});
    write_reg(ADDR_COMMIT, 32'd1);
    a = new_strip(ca, 100);
    a.prepare();
    queue_strip(a);
    repeat (300) @(posedge clk);
    if (beats_taken != 0) fail("a strip started with CTRL.enable low");
    check_reg(ADDR_STATUS, 2, "STATUS pending while disabled");
    start_strips();
    wait_copied();
    check_reg(ADDR_STATUS, 1, "STATUS active");

    cb = make_config(50, 0, 2, 5, 10, 1, 0, 100);
    commit_set(cb);
    check_reg(ADDR_STATUS, 3, "STATUS active and pending");
    write_reg(ADDR_GAZE, 32'h0000_0303);
    b = new_strip(cb, 101);
    b.prepare();
    queue_strip(b);
    wait_strips_out(strips_out + 1);
    strips_total++;
    repeat (40) @(posedge clk);
    check_reg(ADDR_STRIP_COUNT, 1, "STRIP_COUNT after the first strip");
    read_reg(ADDR_IRQ_STATUS, data);
    if (!data[1] || !irq) fail("strip_done or irq missing after the first strip");
    wait_copied();
    write_reg(ADDR_CTRL, 0);
    cd = make_config(8, 0, 0, 3, 0, 1, 1, 20);
    commit_set(cd);
    d = new_strip(cd, 102);
    d.prepare();
    target = streams_done + 1;
    while (streams_done < target) @(posedge clk);
    wait_ingest_done();
    queue_strip(d);
    wait_strips_out(strips_out + 1);
    strips_total++;
    repeat (500) @(posedge clk);
    if (beats_taken != 0) fail("a strip started after CTRL.enable was cleared");
    check_reg(ADDR_STATUS, 2, "STATUS pending after the strip with enable cleared");
    check_reg(ADDR_STRIP_COUNT, 2, "STRIP_COUNT after the second strip");
    write_reg(ADDR_IRQ_STATUS, 32'd2);
    repeat (8) @(posedge clk);
    if (irq) fail("irq high after strip_done was cleared");
    check_reg(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clear");
    start_strips();
    wait_strips_out(strips_out + 1);
    strips_total++;
    check_counters();

    // errors counted exactly, and status clears swept across error events
    ce = make_config(30, 0, 0, 2, 0, 2, 0, 40);
    e = new_strip(ce, 103);
    e.add_fault(3, 29, FAULT_SHORT, 1);
    e.add_fault(5, 30, FAULT_EXTRA, 3);
    e.add_fault(7, 63, FAULT_STRAY, 1);
    e.add_fault(7, 10, FAULT_AS_LEVEL, HALF);
    e.add_fault(9, 40, FAULT_CUT);
    e.add_fault(16, 2, FAULT_ROW_FIELD, 0);
    e.add_fault(21, 31, FAULT_LEVEL_CODE, QUARTER);
    e.add_fault(25, 50, FAULT_AS_LEVEL, FULL);
    for (int y = 1; y < 32; y += 2) begin
      sweep_pass.push_back(y < 15 ? y + 1 : (y == 15 ? 17 : y + 2));
      e.add_fault(sweep_pass[$], 60, FAULT_LEVEL_CODE, HALF);
    end
    e.prepare();
    write_reg(ADDR_IRQ_ENABLE, 0);
    commit_set(ce);
    target = strips_out + 1;
    queue_strip(e);
    expect_progress = 1;
    foreach (sweep_pass[i]) clear_event_sweep(e.first_beat_of[sweep_pass[i] * TILES + 60], i - 8);
    wait_strips_out(target);
    strips_total++;
    err_total += e.error_count;
    check_counters();
    $display("registers: %0d errors injected and counted", e.error_count);

    // the bit must be clear for early events and set for late ones
    seen_clear = 0;
    seen_set = 0;
    foreach (sweep_k[i]) $display("registers: error %0d cycles after the clear leaves tile_error %0d",
                                  sweep_k[i], sweep_set[i]);
    for (int i = 0; i < sweep_k.size(); i++)
      for (int j = 0; j < sweep_k.size(); j++)
        if (sweep_k[i] < sweep_k[j] && sweep_set[i] && !sweep_set[j])
          fail($sformatf("tile_error set for an event %0d cycles after the clear, clear for %0d",
                         sweep_k[i], sweep_k[j]));
    foreach (sweep_set[i]) if (sweep_set[i]) seen_set = 1; else seen_clear = 1;
    if (!seen_set || !seen_clear) fail("clear sweep did not cross the error event");
  endtask


  // COMMIT AT THE COPY EDGE

  localparam int COMMIT_POINTS = 12;
  localparam int FIRST_RELEASE = 1;

  task automatic test_commit();
    strip_config_t older, newer;
    strip_model current, first, second;
    logic [31:0] data;
    int target, release_delay[$];
    bit took_older[$];
    bit seen_older, seen_newer;

    seen_older = 0;
    seen_newer = 0;
    start_strips();
    older = make_config(20, 0, 1, 3, 0, 1, 0, 40);
    current = new_strip(older, 110);
    current.prepare();
    commit_set(older);
    queue_strip(current);
    target = 1;
    expect_progress = 1;

    // The release moves by one clk cycle a point while the write keeps its AXI edge, so one point
    // puts the write on the copy edge. STATUS.pending tells which set was taken, and the strips
    // that follow are checked against the models of those sets.
    for (int k = 0; k < COMMIT_POINTS; k++) begin
      older = make_config(10 + 5 * k, 0, 1, 3, 0, 1, 1, 40);
      newer = make_config(70 - 3 * k, 0, 2, 5, 4, 1, 0, 60);
      first = new_strip(older, 120 + 2 * k);
      first.prepare();
      second = new_strip(newer, 121 + 2 * k);
      second.prepare();
      wait_copied();
      commit_set(older);
      write_set(newer);

      // hold the running strip's last word, then commit the newer set as it is released
      stall_release = 1 << 30;
      stall_last = 1;
      while (!(pix_valid && expect_q.size() == 1 && out_index == current.words() - 1))
        @(negedge clk);
      axi_slot();
      stall_release = cycle + FIRST_RELEASE + k;
      repeat (2) axi_slot();
      write_reg(ADDR_COMMIT, 32'd1);
      while (strips_out < target) @(negedge clk);
      stall_last = 0;
      repeat (30) @(negedge clk);
      read_reg(ADDR_STATUS, data);
      if (data[0] !== 1'b1) fail($sformatf("STATUS %08h after a strip end with a set pending", data));
      release_delay.push_back(FIRST_RELEASE + k);
      took_older.push_back(data[1]);
      if (data[1]) begin
        queue_strip(first);
        target++;
      end
      queue_strip(second);
      target++;
      current = second;
    end
    wait_strips_out(target);
    strips_total += target;
    check_counters();

    foreach (took_older[i])
      $display("commit: last word released %0d cycles into the point, %s set taken",
               release_delay[i], took_older[i] ? "older" : "newer");
    for (int i = 0; i < took_older.size(); i++)
      for (int j = i + 1; j < took_older.size(); j++)
        if (!took_older[i] && took_older[j])
          fail($sformatf("newer set taken with the release at %0d, older at %0d",
                         release_delay[i], release_delay[j]));
    foreach (took_older[i]) if (took_older[i]) seen_older = 1; else seen_newer = 1;
    if (!seen_older || !seen_newer) fail("commit sweep did not cross the copy edge");
  endtask

  // MAIN

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench_rng = new(32'(seed) + 32'd1000);
    init_ports();
    reset_both();
    case (test_name)
      "model":     test_model();
      "workload":  test_workload();
      "r1":        test_r1();
      "r2":        test_r2();
      "r4":        test_r4();
      "r5":        test_r5();
      "r6":        test_r6();
      "r8":        test_r8();
      "m1":        test_m1();
      "resets":    test_resets();
      "registers": test_registers();
      "commit":    test_commit();
      default:     fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    if (expect_q.size() != 0 || stream_q.size() != 0) fail("strips left unfinished");
    if (!failed) $display("BENCH PASS");
    $finish(0);
  end

endmodule
