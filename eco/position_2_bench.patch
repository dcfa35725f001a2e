diff -ruN a/tb/ramus_fru_tb.sv b/tb/ramus_fru_tb.sv
--- a/tb/ramus_fru_tb.sv	2026-12-26 01:49:42.417760877 +0000
+++ b/tb/ramus_fru_tb.sv	2026-12-26 02:43:00.762190415 +0000
@@ -10,6 +10,7 @@
   localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
   localparam logic [11:0] ADDR_ERR_COUNT   = 12'h014;
   localparam logic [11:0] ADDR_STRIP_COUNT = 12'h018;
+  localparam logic [11:0] ADDR_POSITION    = 12'h01C;
   localparam logic [11:0] ADDR_GAZE        = 12'h020;
   localparam logic [11:0] ADDR_RADII       = 12'h024;
   localparam logic [11:0] ADDR_STRIP       = 12'h028;
@@ -241,8 +242,16 @@
     resp = axi_bresp;
   endtask
 
+  // The read channel is shared with the POSITION poller, which yields to every other read.
+  bit read_lock;
+  int reads_waiting;
+
   task automatic axi_read(input logic [11:0] addr, output logic [31:0] data,
                           output logic [1:0] resp, input int response_delay = 0);
+    reads_waiting++;
+    while (read_lock) @(negedge clk);
+    read_lock = 1;
+    reads_waiting--;
     axi_slot();
     axi_arvalid = 1;
     axi_araddr = addr;
@@ -259,6 +268,7 @@
     while (!(axi_rvalid && axi_rready)) @(posedge axi_aclk);
     data = axi_rdata;
     resp = axi_rresp;
+    read_lock = 0;
   endtask
 
   task automatic write_reg(input logic [11:0] addr, input logic [31:0] data,
@@ -330,6 +340,42 @@
   int  fed_cycle = 0;
   int  beat_cycles[$];                  // acceptance cycle of each beat of the current strip
 
+  // input rows not yet shown by POSITION
+  strip_model unseen_strip[$];
+  int  unseen_row[$];
+  int  unseen_beat[$];
+  strip_model position_strips[$];       // strips in the order of their first beat
+  localparam int LAST_ROW_WINDOW = 24;  // edges after the strip's last beat
+
+  // POSITION shows an input row from the edge after the first edge after its last beat at which
+  // tile_ready is high. After the strip's last beat tile_ready stays low, so the last row may
+  // show from two edges after that beat up to LAST_ROW_WINDOW edges after it.
+  function automatic void row_beat_taken(strip_model m, int k);
+    if (m.faulted()) return;
+    for (int y = k == 0 ? 0 : m.rows_after[k - 1]; y < m.rows_after[k]; y++) begin
+      if (y == m.height - 1) begin
+        m.seen_first[y] = cycle + 2;
+        m.seen_last[y] = cycle + LAST_ROW_WINDOW;
+      end else begin
+        unseen_strip.push_back(m);
+        unseen_row.push_back(y);
+        unseen_beat.push_back(cycle);
+      end
+    end
+  endfunction
+
+  // Run from the output monitor, because Verilator drops an always block whose only effects are
+  // writes through class handles.
+  function automatic void rows_shown();
+    while (unseen_row.size() > 0 && cycle > unseen_beat[0] && tile_ready === 1'b1) begin
+      unseen_strip[0].seen_first[unseen_row[0]] = cycle + 1;
+      unseen_strip[0].seen_last[unseen_row[0]] = cycle + 1;
+      void'(unseen_strip.pop_front());
+      void'(unseen_row.pop_front());
+      void'(unseen_beat.pop_front());
+    end
+  endfunction
+
   initial begin : tile_driver
     strip_model m;
     int k, gap;
@@ -371,8 +417,13 @@
         tile_data = m.beats[k];
         @(posedge clk);
         if (tile_ready) begin
-          if (k == 0) first_beat_cycle = cycle;
+          if (k == 0) begin
+            first_beat_cycle = cycle;
+            position_strips.push_back(m);
+          end
           beat_cycles.push_back(cycle);
+          m.taken_at.push_back(cycle);
+          row_beat_taken(m, k);
           if (k == hold_beat) begin
             hold_accept_cycle = cycle;
             hold_beat = hold_next ? k + 1 : -1;
@@ -415,6 +466,10 @@
   bit  stall_last = 0;                  // hold the strip's last word until stall_release
   int  stall_release = 0;
 
+  // warp stop after a chosen pix_sync
+  localparam int WARP_STOP_CYCLES = 2500;
+  int  warp_stop_sync = -1;
+
   function automatic bit in_hold(int edge_cycle);
     foreach (hold_first[i]) if (edge_cycle >= hold_first[i] && edge_cycle <= hold_last[i]) return 1;
     return 0;
@@ -471,6 +526,9 @@
 
   function automatic void flush_monitor();
     expect_q.delete();
+    unseen_strip.delete();
+    unseen_row.delete();
+    unseen_beat.delete();
     sync_cycles.delete();
     sync_dirty.delete();
     sync_calm.delete();
@@ -481,6 +539,43 @@
     fed_strip = null;
   endfunction
 
+  // ROW STARTS AGAINST INPUT
+  // Row y needs input rows up to y+1, and the last row the whole strip. In a strip without tile
+  // faults, a row with pix_ready high since the pix_sync before starts exactly ROW_CYCLES after
+  // it when POSITION has shown its input for at least INPUT_CYCLES by then. Otherwise it may wait
+  // for input, and then starts within INPUT_CYCLES of the edge from which its input is shown.
+  localparam int INPUT_CYCLES = 48;
+
+  int  input_waits[4];                  // rows that waited, by level of the idle tile (3: none)
+  int  input_wait_cycles;
+
+  task automatic row_started(strip_model m, bit calm);
+    int y, needed, due, shown;
+    m.sync_at.push_back(cycle);
+    y = m.sync_at.size() - 1;
+    if (y == 0) return;
+    needed = y + 1 < m.height ? y + 1 : y;
+    due = m.sync_at[y - 1] + ROW_CYCLES;
+    if (m.row_end[needed] >= m.taken_at.size() ||
+        cycle < m.taken_at[m.row_end[needed]] + 2)
+      fail($sformatf("row %0d started before the last beat of input row %0d was decoded", y,
+                     needed));
+    if (m.faulted() || !calm) return;
+    shown = m.seen_last[needed];
+    if (m.seen_first[needed] < 0 || cycle <= m.seen_first[needed])
+      fail($sformatf("row %0d started before POSITION showed input row %0d", y, needed));
+    if (cycle > due) begin
+      input_waits[m.idle_level(needed) < 0 ? 3 : m.idle_level(needed)]++;
+      input_wait_cycles += cycle - due;
+    end
+    if (shown + INPUT_CYCLES <= due && cycle != due)
+      fail($sformatf("row %0d started %0d cycles after row %0d with pix_ready high, expected %0d, its input shown %0d cycles before",
+                     y, cycle - m.sync_at[y - 1], y - 1, ROW_CYCLES, due - shown));
+    if (shown + INPUT_CYCLES > due && cycle > shown + INPUT_CYCLES)
+      fail($sformatf("row %0d started %0d cycles after POSITION showed its input row %0d, at most %0d expected",
+                     y, cycle - shown, needed, INPUT_CYCLES));
+  endtask
+
   function automatic string pixel_diff(logic [127:0] actual, logic [127:0] expected);
     string s;
     s = "";
@@ -510,6 +605,7 @@
     bit dirty, calm;
     strip_model m;
     track_core_reset();
+    rows_shown();
     if (reset_seen && !core_quiet) begin
       // The next strip cannot start before this one's last word, so no beat may be taken until then.
       if (fed_strip != null && cycle > fed_cycle && tile_ready)
@@ -524,6 +620,8 @@
         if (due > 12 || (!ready_fell && due > 6))
           fail($sformatf("pix_sync with %0d words of the row before still to be taken, at most %0d expected",
                          due, ready_fell ? 12 : 6));
+        if (expect_q.size() == 0) fail("pix_sync with no strip in flight");
+        row_started(expect_q[0], !ready_fell);
         sync_cycles.push_back(cycle);
         sync_dirty.push_back(!pix_ready);
         sync_calm.push_back(!ready_fell);
@@ -533,6 +631,10 @@
             hold_last.push_back(cycle + ROW_CYCLES + hold_end[i]);
             hold_first.push_back(cycle + ROW_CYCLES + hold_end[i] - hold_cycles[i] + 1);
           end
+        if (warp_stop_sync == syncs_total) begin
+          hold_first.push_back(cycle + 100);
+          hold_last.push_back(cycle + 99 + WARP_STOP_CYCLES);
+        end
         last_sync_cycle = cycle;
         ready_fell = 0;
         syncs_total++;
@@ -587,6 +689,7 @@
           last_word_cycle = cycle;
           out_index++;
           if (out_index == m.words()) begin
+            m.last_word_at = cycle;
             if (m == fed_strip) fed_strip = null;
             void'(expect_q.pop_front());
             out_index = 0;
@@ -665,6 +768,216 @@
     return row_sync_cycle[row_index] - row_sync_cycle[row_index - 1];
   endfunction
 
+  // STRIP POSITION
+  // Every read of POSITION is checked against the events at the ports up to the edge that took
+  // its address. Between strips it may show the last strip's counts until the copy of the next
+  // set and 0 from then on. A faulted strip's in_rows is held only to the bounds that the ports
+  // decide, and exactly once no beat has come for SETTLE_CYCLES, by which time every zero fill
+  // has ended.
+  localparam int SETTLE_CYCLES = 1000;
+
+  int  core_reset_at = -1;              // edge at which the last core reset began
+  bit  polling;
+  bit  poll_busy;
+  rng_t poll_rng;
+  int  position_reads;
+  int  poll_last_edge = -1;
+  int  poll_gap_max;
+  bit  read_edges[int];                 // edges that took a POSITION read address
+  int  reads_last_row;                  // read inside the last row's window
+  int  last_row_shown = LAST_ROW_WINDOW; // earliest edge after the last beat that showed it
+  int  last_row_missed;                 // reads in the window that did not show it
+  int  last_row_missed_at;              // latest such edge after the last beat
+  int  reads_between;                   // read between strips, showing old counts or 0
+  int  reads_between_old;
+
+  function automatic int position_word(int out_rows, int in_rows);
+    return {3'd0, 13'(in_rows), 3'd0, 13'(out_rows)};
+  endfunction
+
+  task automatic check_position(int edge_cycle, logic [31:0] data, logic [1:0] resp,
+                                string what);
+    strip_model s;
+    int out_rows, in_low, in_high, got_out, got_in, last_taken, after_beat, needed;
+    position_reads++;
+    read_edges[edge_cycle] = 1;
+    if (resp !== OKAY) fail($sformatf("%s: POSITION read returned %0d", what, resp));
+    if (data[31:29] !== 3'd0 || data[15:13] !== 3'd0)
+      fail($sformatf("%s: POSITION reads %08h, bits 31:29 and 15:13 must be 0", what, data));
+    got_out = int'(data[12:0]);
+    got_in = int'(data[28:16]);
+
+    // strip that had begun by the edge
+    s = null;
+    for (int i = position_strips.size() - 1; i >= 0 && s == null; i--)
+      if (position_strips[i].taken_at[0] <= edge_cycle) s = position_strips[i];
+    if (s != null && core_reset_at >= s.taken_at[0] && edge_cycle > core_reset_at) s = null;
+
+    if (s == null) begin
+      if (data !== 0)
+        fail($sformatf("%s: POSITION reads %08h at edge %0d with no strip since reset", what,
+                       data, edge_cycle));
+      return;
+    end
+
+    // after the strip's last word: its counts until the copy, then 0
+    if (s.last_word_at >= 0 && edge_cycle > s.last_word_at) begin
+      reads_between++;
+      if (data === position_word(s.height, s.height) && !s.cleared_seen) begin
+        reads_between_old++;
+      end else if (data === 0) begin
+        s.cleared_seen = 1;
+      end else begin
+        fail($sformatf("%s: POSITION reads %08h at edge %0d after a strip of %0d rows, expected %08h%s",
+                       what, data, edge_cycle, s.height, position_word(s.height, s.height),
+                       s.cleared_seen ? " or, since it read 0, 0" : " or 0"));
+      end
+      return;
+    end
+
+    // pix_sync pulses up to and including the edge
+    out_rows = 0;
+    foreach (s.sync_at[i]) if (s.sync_at[i] <= edge_cycle) out_rows++;
+
+    // input rows
+    in_low = 0;
+    in_high = 0;
+    if (s.faulted()) begin
+      last_taken = -1;
+      foreach (s.taken_at[i]) if (s.taken_at[i] <= edge_cycle - 2) last_taken = i;
+      in_high = last_taken < 0 ? 0 : s.rows_after[last_taken];
+      in_low = out_rows == 0 ? 0 : (out_rows == s.height ? s.height : out_rows + 1);
+      if (last_taken >= 0 && s.taken_at[$] <= edge_cycle - SETTLE_CYCLES) in_low = in_high;
+    end else begin
+      for (int y = 0; y < s.height; y++) begin
+        if (s.seen_first[y] >= 0 && s.seen_first[y] <= edge_cycle) in_high++;
+        if (s.seen_last[y] >= 0 && s.seen_last[y] <= edge_cycle) in_low++;
+      end
+      if (in_low != in_high) begin
+        reads_last_row++;
+        after_beat = edge_cycle - (s.seen_first[s.height - 1] - 2);
+        if (got_in == in_high && after_beat < last_row_shown) last_row_shown = after_beat;
+        if (got_in == in_low) begin
+          last_row_missed++;
+          if (after_beat > last_row_missed_at) last_row_missed_at = after_beat;
+        end
+      end
+    end
+
+    if (got_out != out_rows || got_in < in_low || got_in > in_high)
+      fail($sformatf("%s: POSITION reads out_rows %0d in_rows %0d at edge %0d, expected out_rows %0d in_rows %0d%s",
+                     what, got_out, got_in, edge_cycle, out_rows, in_low,
+                     in_high != in_low ? $sformatf(" to %0d", in_high) : ""));
+
+    // a started row had its input
+    needed = got_out == 0 ? 0 : (got_out == s.height ? s.height : got_out + 1);
+    if (got_in < needed)
+      fail($sformatf("%s: POSITION shows row %0d started with only %0d input rows", what,
+                     got_out - 1, got_in));
+  endtask
+
+  // reads on and just before each event
+  task automatic report_position_reads();
+    int on_sync[3], on_row[3];
+    foreach (position_strips[i])
+      for (int k = 0; k < 3; k++) begin
+        foreach (position_strips[i].sync_at[j])
+          if (read_edges.exists(position_strips[i].sync_at[j] - k)) on_sync[k]++;
+        foreach (position_strips[i].seen_first[y])
+          if (position_strips[i].seen_first[y] >= 0 &&
+              position_strips[i].seen_first[y] == position_strips[i].seen_last[y] &&
+              read_edges.exists(position_strips[i].seen_first[y] - k))
+            on_row[k]++;
+      end
+    $display("%s: %0d POSITION reads, at most %0d cycles apart while polling", test_name,
+             position_reads, poll_gap_max);
+    $display("%s: reads at the edge of a pix_sync, one and two edges before: %0d, %0d, %0d",
+             test_name, on_sync[0], on_sync[1], on_sync[2]);
+    $display("%s: reads at the first edge showing an input row, one and two edges before: %0d, %0d, %0d",
+             test_name, on_row[0], on_row[1], on_row[2]);
+    $display("%s: reads between strips: %0d, %0d of them with the old counts", test_name,
+             reads_between, reads_between_old);
+    if (reads_last_row > 0)
+      $display("%s: reads in the last row's window: %0d, showing it from %0d edges after its beat, %0d not showing it (latest %0d)",
+               test_name, reads_last_row, last_row_shown, last_row_missed, last_row_missed_at);
+    if (on_sync[0] == 0 || on_sync[1] + on_sync[2] == 0 || on_row[0] == 0 || on_row[1] + on_row[2] == 0)
+      fail("POSITION never read at or just before the edge of a row event");
+  endtask
+
+  task automatic read_position(output logic [31:0] data, input string what);
+    logic [1:0] resp;
+    axi_read(ADDR_POSITION, data, resp);
+    check_position(read_accept_cycle, data, resp, what);
+  endtask
+
+  // Reads POSITION back to back with 0 to 3 idle AXI cycles between reads, so that reads fall
+  // on every phase of the row events.
+  initial begin : position_poller
+    logic [31:0] data;
+    int edge_cycle;
+    poll_rng = new(32'(seed) + 32'd2000);
+    forever begin
+      @(negedge clk);
+      if (!polling || read_lock || reads_waiting > 0) continue;
+      read_lock = 1;
+      poll_busy = 1;
+      axi_slot();
+      axi_arvalid = 1;
+      axi_araddr = ADDR_POSITION;
+      do @(posedge axi_aclk); while (!axi_arready);
+      edge_cycle = cycle;
+      axi_slot();
+      axi_arvalid = 0;
+      axi_araddr = 12'(poll_rng.next());
+      while (!(axi_rvalid && axi_rready)) @(posedge axi_aclk);
+      data = axi_rdata;
+      check_position(edge_cycle, data, axi_rresp, "poll");
+      if (poll_last_edge >= 0 && edge_cycle - poll_last_edge > poll_gap_max)
+        poll_gap_max = edge_cycle - poll_last_edge;
+      poll_last_edge = edge_cycle;
+      read_lock = 0;
+      poll_busy = 0;
+      repeat (poll_rng.below(4)) axi_slot();
+    end
+  end
+
+  task automatic start_polling();
+    poll_last_edge = -1;
+    polling = 1;
+  endtask
+
+  task automatic stop_polling();
+    polling = 0;
+    while (poll_busy) @(negedge clk);
+  endtask
+
+  // A strip waiting for the source has fewer than out_rows + 2 input rows and fewer than its
+  // height, one waiting for the warp has more or all.
+  task automatic check_stop(strip_model m, bit by_source, string what);
+    logic [31:0] data;
+    int out_rows, in_rows;
+    read_position(data, what);
+    out_rows = int'(data[12:0]);
+    in_rows = int'(data[28:16]);
+    if (by_source)
+      $display("%s: stopped by the source at out_rows %0d, in_rows %0d", what, out_rows, in_rows);
+    else
+      $display("%s: stopped by the warp at out_rows %0d, in_rows %0d", what, out_rows, in_rows);
+    if (out_rows == 0 || out_rows == m.height)
+      fail($sformatf("%s: stop not in mid-strip", what));
+    if (by_source && (in_rows >= out_rows + 2 || in_rows >= m.height))
+      fail($sformatf("%s: POSITION does not show a wait for the source", what));
+    if (!by_source && in_rows < out_rows + 2 && in_rows != m.height)
+      fail($sformatf("%s: POSITION does not show a wait for the warp", what));
+  endtask
+
+  // source stop before a pass
+  task automatic stop_by_source(strip_model m, int pass, string what);
+    while (m.taken_at.size() < m.first_beat_of[pass * TILES]) @(posedge clk);
+    repeat (1500) @(posedge clk);
+    check_stop(m, 1, what);
+  endtask
+
   // RESETS
 
   task automatic reset_both();
@@ -705,6 +1018,7 @@
     rst_n = 0;
     if (with_axi) axi_aresetn = 0;
     @(posedge clk);
+    core_reset_at = cycle;
     if (tile_ready !== ready_before || pix_valid !== valid_before)
       fail("core reset reached the ports at the first edge after rst_n fell");
     @(negedge clk);
@@ -876,6 +1190,7 @@
     m = new_strip(c, 10);
     m.prepare();
     word_timing = 1;
+    start_polling();
     start_strips();
     run_offered(c, m);
     sustained = sustained_rate(m, 0);
@@ -927,6 +1242,7 @@
     check_boundaries(a, "r1 first strip", full_starts, low_starts, half_ends);
     check_boundaries(b, "r1 second strip", full_starts, low_starts, half_ends);
     if (low_starts != 4 || half_ends != 1) fail("r1: boundaries of the two strips");
+    start_polling();
     start_strips();
     commit_set(first);
     queue_strip(a);
@@ -949,6 +1265,7 @@
   int irq_rise_cycle;
 
   task automatic test_r2();
+    localparam int STOP_PASS = 20;      // main pass of row 18
     strip_config_t first, second, third;
     strip_model a, b, h;
     logic [31:0] data;
@@ -965,6 +1282,7 @@
     a.add_fault(16, 5, FAULT_LEVEL_CODE, HALF);       // early pass, quarter tile
     a.add_fault(20, 45, FAULT_AS_LEVEL, HALF);        // quarter row, quarter tile
     a.add_fault(24, 22, FAULT_SHORT, 1);
+    a.add_idle(STOP_PASS, 0, 2500);
     a.prepare();
     for (int y = 20; y < 24; y++)
       for (int word = 4 * 43; word < 4 * 48; word++)
@@ -987,6 +1305,7 @@
     h.prepare();
 
     write_reg(ADDR_IRQ_ENABLE, 32'd1);
+    start_polling();
     start_strips();
     commit_set(first);
     irq_rise_cycle = 0;
@@ -995,6 +1314,7 @@
         while (!irq) @(posedge clk);
         irq_rise_cycle = cycle;
       end
+      stop_by_source(a, STOP_PASS, "r2 faulted strip");
     join_none
     run_strip(a);
     if (irq_rise_cycle == 0 || irq_rise_cycle > last_word_cycle)
@@ -1036,7 +1356,16 @@
     hold_end = '{-1, -1, 3, 3, -1};
     random_from_row = 13;
     ready_percent = 70;
+    warp_stop_sync = 20;
+    start_polling();
     start_strips();
+    fork
+      begin
+        while (syncs_total <= warp_stop_sync) @(posedge clk);
+        repeat (WARP_STOP_CYCLES / 2) @(posedge clk);
+        check_stop(m, 0, "r4");
+      end
+    join_none
     run_offered(c, m);
     for (int r = 1; r < 14; r++)
       $display("r4: row %0d %s, pix_sync %0d cycles after row %0d, first word after %0d, %0d words of row %0d still due",
@@ -1079,6 +1408,7 @@
   // R5: LEVEL PAIRS AND STRIP EDGES
 
   task automatic test_r5();
+    start_polling();
     start_strips();
     run_one(make_config(3, 2, 0, 1, 3, 5, 0, 40), 50);
     run_one(make_config(100, 1, 0, 0, 37, 3, 1, 40), 51);
@@ -1098,6 +1428,7 @@
     if (m.level(0, 0) != QUARTER || m.level(0, 1) != HALF || m.level(0, 2) != FULL)
       fail("r6 map");
     word_timing = 1;
+    start_polling();
     start_strips();
     commit_set(c);
     run_strip(m);
@@ -1140,6 +1471,7 @@
     c[3] = make_config(10, 1, 1, 3, 0, 2, 1, 40);
     names = '{"all full", "all half", "all quarter", "mixed"};
     word_timing = 1;
+    start_polling();
     start_strips();
     for (int i = 0; i < 4; i++) begin
       m = new_strip(c[i], 70 + i);
@@ -1192,17 +1524,53 @@
     end
   endtask
 
+  // Idle stretches in every other input row from first_row, each before the middle tile of one
+  // level in turn, so that the output catches up and the row that needs the input row waits.
+  localparam int ROW_IDLE_CYCLES = 450;
+  localparam int MIN_INPUT_WAITS = 10;  // rows that wait after idles in tiles of each level
+
+  function automatic void idle_in_rows(strip_model m, int first_row);
+    int lv, t, pass, cols[$];
+    lv = FULL;
+    for (int y = first_row; y < m.height; y += 2) begin
+      pass = m.first_pass_of_row(y);
+      t = m.pass_tile_row(pass);
+      for (int tries = 0; tries < 3; tries++) begin
+        cols.delete();
+        for (int c = 0; c < TILES; c++) if (m.level(c, t) == lv) cols.push_back(c);
+        lv = (lv + 1) % 3;
+        if (cols.size() > 0) break;
+      end
+      m.add_idle(pass, cols[cols.size() / 2], ROW_IDLE_CYCLES);
+    end
+  endfunction
+
   task automatic test_m1();
-    strip_config_t c[4];
+    strip_config_t c[4], single[5];
     strip_model m;
-    int full_starts[2], low_starts[2], half_ends;
+    int full_starts[2], low_starts[2], half_ends, stop_pass;
     bit backpressure;
+    single[0] = make_config(31, 0, 0, 0, 0, 1, 0, 40);
+    single[1] = make_config(31, 0, 0, 2, 0, 1, 0, 40);
+    single[2] = make_config(50, 0, 10, 10, 0, 1, 1, 40);
+    single[3] = make_config(40, 0, 8, 30, 0, 1, 0, 40);
+    single[4] = make_config(6, 0, 3, 20, 0, 1, 1, 40);       // full tiles 3 to 9, the fullest queue
+    start_polling();
     start_strips();
-    run_one(make_config(31, 0, 0, 0, 0, 1, 0, 40), 80);
-    run_one(make_config(31, 0, 0, 2, 0, 1, 0, 40), 81);
-    run_one(make_config(50, 0, 10, 10, 0, 1, 1, 40), 82);
-    run_one(make_config(40, 0, 8, 30, 0, 1, 0, 40), 83);
-    run_one(make_config(6, 0, 3, 20, 0, 1, 1, 40), 88);       // full tiles 3 to 9, the fullest queue
+    for (int i = 0; i < 5; i++) begin
+      m = new_strip(single[i], i < 4 ? 80 + i : 88);
+      idle_in_rows(m, 2);
+      if (i == 0) begin
+        stop_pass = m.first_pass_of_row(9);
+        m.add_idle(stop_pass, 0, 2500);
+      end
+      m.prepare();
+      if (i == 0)
+        fork
+          stop_by_source(m, stop_pass, "m1 strip 1");
+        join_none
+      run_offered(single[i], m);
+    end
 
     // Row boundaries at tile-row edges, the last four tile columns a ramp. The first two strips
     // run with pix_ready high, the other two under random pix_ready.
@@ -1216,6 +1584,7 @@
     for (int i = 0; i < 4; i++) begin
       backpressure = i >= 2;
       m = new_strip(c[i], 84 + i);
+      if (!backpressure) idle_in_rows(m, 3 - i);
       m.prepare(0, 5'b11111, WIDTH - 64);
       check_boundaries(m, $sformatf("m1 strip %0d", 5 + i), full_starts[backpressure],
                        low_starts[backpressure], half_ends);
@@ -1229,6 +1598,13 @@
                        k == 1 ? "under random pix_ready" : "with pix_ready high", full_starts[k],
                        low_starts[k]));
     if (half_ends == 0) fail("m1: no boundary after a row ending in a half tile");
+    $display("m1: rows that waited for input in mid-strip after an idle in a full, half and quarter tile: %0d, %0d and %0d (%0d more, %0d cycles in all)",
+             input_waits[FULL], input_waits[HALF], input_waits[QUARTER], input_waits[3],
+             input_wait_cycles);
+    for (int lv = FULL; lv <= QUARTER; lv++)
+      if (input_waits[lv] < MIN_INPUT_WAITS)
+        fail($sformatf("m1: %0d rows waited after an idle in a %s tile, at least %0d expected",
+                       input_waits[lv], level_name(lv), MIN_INPUT_WAITS));
     check_counters();
   endtask
 
@@ -1372,9 +1748,18 @@
     while (!(tile_ready && pix_valid) && cycle < start + 2000) @(negedge clk);
   endtask
 
+  // counts to clear
+  task automatic position_before_reset(string what);
+    logic [31:0] data;
+    stop_polling();
+    read_position(data, what);
+    if (data === 0) fail($sformatf("%s: POSITION still 0", what));
+  endtask
+
   task automatic test_resets();
     strip_config_t ca, cb, cc, cd, ce;
     strip_model a, b, mc, d, e;
+    logic [31:0] data, earlier;
     ca = make_config(20, 0, 1, 3, 0, 2, 0, 40);
     cb = make_config(40, 0, 0, 2, 10, 1, 1, 40);
     cc = make_config(30, 1, 1, 2, 0, 1, 0, 60);
@@ -1392,12 +1777,14 @@
     e.prepare();
 
     // core reset alone in mid-traffic, with the next set committed during it
+    start_polling();
     start_strips();
     write_reg(ADDR_IRQ_ENABLE, 32'd2);
     commit_set(ca);
     queue_strip(a);
     wait_words(3 * WORDS + 100);
     write_set(cb);
+    position_before_reset("before core reset");
     wait_both_ports();
     fork
       pulse_core_reset();
@@ -1411,6 +1798,8 @@
     check_reg(ADDR_IRQ_STATUS, 0, "after core reset");
     check_reg(ADDR_IRQ_ENABLE, 2, "kept through core reset");
     check_set_registers(cb, "kept through core reset");
+    check_reg(ADDR_POSITION, 0, "after core reset");
+    start_polling();
     wait_strips_out(strips_out + 1);
     strips_total++;
     err_total += b.error_count;
@@ -1420,8 +1809,14 @@
     commit_set(cc);
     queue_strip(mc);
     wait_words(words_out + 4 * WORDS);
+    stop_polling();
+    read_position(earlier, "before AXI reset");
     pulse_axi_reset();
     write_now(ADDR_IRQ_ENABLE, 32'd3);
+    read_position(data, "after AXI reset");
+    if (data[12:0] < earlier[12:0] || data[28:16] < earlier[28:16])
+      fail($sformatf("POSITION %08h after AXI reset, %08h before", data, earlier));
+    start_polling();
     check_reg(ADDR_IRQ_ENABLE, 3, "first write after AXI reset");
     write_reg(ADDR_IRQ_ENABLE, 0);
     check_axi_reset_values("after AXI reset");
@@ -1435,6 +1830,7 @@
     commit_set(cd);
     queue_strip(d);
     wait_words(words_out + 5 * WORDS + 17);
+    position_before_reset("before both resets");
     wait_both_ports();
     pulse_core_reset(1);
     write_now(ADDR_CTRL, 32'd1);
@@ -1442,16 +1838,22 @@
     strips_total = 0;
     check_reg(ADDR_STATUS, 0, "after both resets");
     check_reg(ADDR_IRQ_STATUS, 0, "after both resets");
+    check_reg(ADDR_POSITION, 0, "after both resets");
+    start_polling();
     commit_set(ce);
     run_strip(e);
     check_counters();
 
-    // reset swept over the cycles of a transfer
+    // reset swept over the cycles of a transfer, the last strip's counts kept until a core reset
+    stop_polling();
+    check_reg(ADDR_POSITION, position_word(e.height, e.height), "after the strip");
     for (int k = 0; k < 6; k++) axi_reset_in_transfer(k, 0);
     for (int k = 0; k < 6; k++) axi_reset_in_transfer(k, 1);
+    check_reg(ADDR_POSITION, position_word(e.height, e.height), "after AXI resets");
     for (int k = 0; k < 5; k++) core_reset_in_transfer(k);
     check_reg(ADDR_ERR_COUNT, 0, "after core resets");
     check_reg(ADDR_STRIP_COUNT, 0, "after core resets");
+    check_reg(ADDR_POSITION, 0, "after core resets");
   endtask
 
   // REGISTERS
@@ -1568,7 +1970,7 @@
     logic [31:0] data;
     int target, points, sweep_pass[$], last_k;
     bit seen_clear, seen_set;
-    logic [11:0] unmapped[7] = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
+    logic [11:0] unmapped[7] = '{12'h034, 12'h038, 12'h03C, 12'h100, 12'h41C, 12'h7FC, 12'hFFC};
 
     // reset values
     check_reg(ADDR_ID, 32'h5246_5503, "ID");
@@ -1576,6 +1978,7 @@
     check_reg(ADDR_IRQ_STATUS, 0, "IRQ_STATUS reset");
     check_reg(ADDR_ERR_COUNT, 0, "ERR_COUNT reset");
     check_reg(ADDR_STRIP_COUNT, 0, "STRIP_COUNT reset");
+    check_reg(ADDR_POSITION, 0, "POSITION reset");
     check_axi_reset_values("reset");
 
     // access types
@@ -1587,6 +1990,7 @@
     check_access(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0003, "IRQ_ENABLE");
     check_access(ADDR_ERR_COUNT, 32'hFFFF_FFFF, 32'h0000_0000, "ERR_COUNT is read-only");
     check_access(ADDR_STRIP_COUNT, 32'hFFFF_FFFF, 32'h0000_0000, "STRIP_COUNT is read-only");
+    check_access(ADDR_POSITION, 32'hFFFF_FFFF, 32'h0000_0000, "POSITION is read-only");
     check_access(ADDR_GAZE, 32'hFFFF_FFFF, 32'h0000_FFFF, "GAZE");
     check_access(ADDR_RADII, 32'hFFFF_FFFF, 32'h0000_FFFF, "RADII");
     check_access(ADDR_STRIP, 32'hFFFF_FFFF, 32'h0001_FFFF, "STRIP");
@@ -1625,6 +2029,7 @@
 
     same_cycle_read_write();
     write_while_response_waits();
+    start_polling();
 
     // COMMIT while pending, enable, and sets committed during a strip
     write_reg(ADDR_IRQ_ENABLE, 32'd2);
@@ -1652,6 +2057,11 @@
     b = new_strip(cb, 101);
     b.prepare();
     queue_strip(b);
+    wait_words(words_out + 5 * WORDS);
+    write_reg(ADDR_POSITION, 32'hFFFF_FFFF);
+    write_reg(ADDR_POSITION, 32'h0000_0000, 4'b0101);
+    read_position(data, "after writes to POSITION");
+    if (data === 0) fail("POSITION cleared by a write");
     wait_strips_out(strips_out + 1);
     strips_total++;
     repeat (40) @(posedge clk);
@@ -1673,6 +2083,9 @@
     repeat (500) @(posedge clk);
     if (beats_taken != 0) fail("a strip started after CTRL.enable was cleared");
     check_reg(ADDR_STATUS, 2, "STATUS pending after the strip with enable cleared");
+    check_reg(ADDR_POSITION, position_word(d.height, d.height), "after the strip, before the copy");
+    write_reg(ADDR_POSITION, 32'd0);
+    check_reg(ADDR_POSITION, position_word(d.height, d.height), "after a write of 0");
     check_reg(ADDR_STRIP_COUNT, 2, "STRIP_COUNT after the second strip");
     write_reg(ADDR_IRQ_STATUS, 32'd2);
     repeat (8) @(posedge clk);
@@ -1734,13 +2147,15 @@
   task automatic test_commit();
     strip_config_t older, newer;
     strip_model current, first, second;
-    logic [31:0] data;
-    int target, release_delay[$];
-    bit took_older[$];
+    logic [31:0] data, position;
+    logic [1:0] resp;
+    int target, release_delay[$], on_copy;
+    bit took_older[$], position_old[$];
     bit seen_older, seen_newer;
 
     seen_older = 0;
     seen_newer = 0;
+    start_polling();
     start_strips();
     older = make_config(20, 0, 1, 3, 0, 1, 0, 40);
     current = new_strip(older, 110);
@@ -1764,15 +2179,29 @@
       commit_set(older);
       write_set(newer);
 
-      // hold the running strip's last word, then commit the newer set as it is released
+      // Hold the running strip's last word, then commit the newer set as it is released. A read
+      // of POSITION takes its address at the edge that takes the COMMIT write.
       stall_release = 1 << 30;
       stall_last = 1;
       while (!(pix_valid && expect_q.size() == 1 && out_index == current.words() - 1))
         @(negedge clk);
+      stop_polling();
       axi_slot();
       stall_release = cycle + FIRST_RELEASE + k;
       repeat (2) axi_slot();
-      write_reg(ADDR_COMMIT, 32'd1);
+      fork
+        write_reg(ADDR_COMMIT, 32'd1);
+        begin
+          axi_slot();
+          axi_read(ADDR_POSITION, position, resp);
+        end
+      join
+      if (read_accept_cycle != write_accept_cycle)
+        fail($sformatf("POSITION read taken at edge %0d, COMMIT write at %0d", read_accept_cycle,
+                       write_accept_cycle));
+      check_position(read_accept_cycle, position, resp, "commit");
+      position_old.push_back(position !== 0);
+      start_polling();
       while (strips_out < target) @(negedge clk);
       stall_last = 0;
       repeat (30) @(negedge clk);
@@ -1793,8 +2222,23 @@
     check_counters();
 
     foreach (took_older[i])
-      $display("commit: last word released %0d cycles into the point, %s set taken",
-               release_delay[i], took_older[i] ? "older" : "newer");
+      $display("commit: last word released %0d cycles into the point, %s set taken, POSITION %s",
+               release_delay[i], took_older[i] ? "older" : "newer",
+               position_old[i] ? "kept" : "zero");
+
+    // A commit at or after the copy edge leaves the older set, and a read at or before it shows
+    // the old counts, so exactly one point, the last that took the older set, has both.
+    on_copy = -1;
+    foreach (took_older[i]) begin
+      if (!took_older[i] && !position_old[i])
+        fail($sformatf("POSITION read 0 before the copy (release at %0d)", release_delay[i]));
+      if (took_older[i] && position_old[i]) begin
+        if (on_copy >= 0) fail("two commits on the copy edge");
+        on_copy = i;
+      end
+    end
+    if (on_copy < 0 || on_copy + 1 >= took_older.size() || took_older[on_copy + 1])
+      fail("no POSITION read on the copy edge at the change of outcome");
     for (int i = 0; i < took_older.size(); i++)
       for (int j = i + 1; j < took_older.size(); j++)
         if (!took_older[i] && took_older[j])
@@ -1829,6 +2273,7 @@
     endcase
     repeat (20) @(posedge clk);
     if (expect_q.size() != 0 || stream_q.size() != 0) fail("strips left unfinished");
+    if (position_reads > 0) report_position_reads();
     if (!failed) $display("BENCH PASS");
     $finish(0);
   end
diff -ruN a/tb/ramus_model_pkg.sv b/tb/ramus_model_pkg.sv
--- a/tb/ramus_model_pkg.sv	2026-12-26 01:49:42.418020673 +0000
+++ b/tb/ramus_model_pkg.sv	2026-12-26 02:23:45.370583816 +0000
@@ -43,6 +43,12 @@
     int          arg;
   } fault_t;
 
+  typedef struct {
+    int pass;
+    int col;
+    int cycles;
+  } idle_t;
+
   // what one tile of one pass should send
   typedef struct {
     int level_code;
@@ -299,6 +305,19 @@
     int model_errors;
     string model_message;
 
+    // input rows complete after each beat, and the beat that completes each row
+    int rows_after[];
+    int row_end[];
+    idle_t idles[$];                    // idle stretches before chosen tiles
+
+    // port events of the strip, recorded by the testbench
+    int taken_at[$];                    // edge at which each beat was taken
+    int sync_at[$];                     // edge of each pix_sync
+    int seen_first[];                   // earliest and latest edge from which POSITION
+    int seen_last[];                    // shows input row y, -1 until known
+    int last_word_at;                   // edge of the last word, -1 until then
+    bit cleared_seen;                   // POSITION read 0 after the strip ended
+
     function new(strip_config_t config_set, int unsigned seed);
       cfg = config_set;
       tiles_rows = cfg.tile_rows_m1 + 1;
@@ -323,6 +342,13 @@
       error_count = 0;
       passes_done = 0;
       model_errors = 0;
+      seen_first = new[height];
+      seen_last = new[height];
+      foreach (seen_first[y]) begin
+        seen_first[y] = -1;
+        seen_last[y] = -1;
+      end
+      last_word_at = -1;
     endfunction
 
     function int level(int c, int t);
@@ -483,6 +509,43 @@
       faults.push_back(f);
     endfunction
 
+    // The source sends nothing for the given cycles before the first beat of a tile.
+    function void add_idle(int pass, int col, int cycles);
+      idle_t d;
+      d.pass = pass;
+      d.col = col;
+      d.cycles = cycles;
+      idles.push_back(d);
+    endfunction
+
+    function bit faulted();
+      return faults.size() != 0;
+    endfunction
+
+    // tile row whose map gives the levels of a pass
+    function int pass_tile_row(int pass);
+      return pass_early[pass] ? pass_row[pass] : pass_row[pass] / 16;
+    endfunction
+
+    // first pass of input row y, which ends with pass pass_of_row[y]
+    function int first_pass_of_row(int y);
+      return y == 0 ? 0 : pass_of_row[y - 1] + 1;
+    endfunction
+
+    // Level of the tile before which input row y idles longest, -1 if it never idles.
+    function int idle_level(int y);
+      int longest, lv;
+      longest = 0;
+      lv = -1;
+      foreach (idles[i])
+        if (idles[i].pass >= first_pass_of_row(y) && idles[i].pass <= pass_of_row[y] &&
+            idles[i].cycles > longest) begin
+          longest = idles[i].cycles;
+          lv = level(idles[i].col, pass_tile_row(idles[i].pass));
+        end
+      return lv;
+    endfunction
+
     function bit has_fault(int pass, int col, fault_kind_t kind, output int arg);
       foreach (faults[i])
         if (faults[i].pass == pass && faults[i].col == col && faults[i].kind == kind) begin
@@ -531,6 +594,8 @@
             if (has_fault(p, c, FAULT_LEVEL_CODE, arg)) v[121:120] = 2'(arg);
             if (has_fault(p, c, FAULT_ROW_FIELD, arg) && arg == k) v[125:122] += 4'd1;
             gap = (gap_percent > 0 && rng.below(100) < gap_percent) ? rng.range(1, 3) : 0;
+            if (k == 0)
+              foreach (idles[i]) if (idles[i].pass == p && idles[i].col == c) gap = idles[i].cycles;
             push_beat(v, gap);
           end
           if (has_fault(p, c, FAULT_EXTRA, arg))
@@ -658,7 +723,18 @@
     endfunction
 
     function void ingest_all();
-      foreach (beats[i]) ingest_beat(beats[i]);
+      int rows;
+      rows = 0;
+      rows_after = new[beats.size()];
+      row_end = new[height];
+      foreach (beats[i]) begin
+        ingest_beat(beats[i]);
+        while (rows < height && pass_of_row[rows] < passes_done) begin
+          row_end[rows] = i;
+          rows++;
+        end
+        rows_after[i] = rows;
+      end
       if (!ingest_done()) begin
         model_errors++;
         model_message = "stream leaves the strip's last pass open";
