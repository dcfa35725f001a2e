diff -ruN a/tb/ramus_fru_tb.sv b/tb/ramus_fru_tb.sv
--- a/tb/ramus_fru_tb.sv	2026-12-27 00:50:07.380258387 +0000
+++ b/tb/ramus_fru_tb.sv	2026-12-27 00:50:07.380407850 +0000
@@ -744,7 +744,7 @@
 
   task automatic check_counters(string what = "");
     repeat (40) @(posedge clk);
-    check_reg(ADDR_ERR_COUNT, 32'(err_total & 16'hFFFF), {"ERR_COUNT ", what});
+    check_reg(ADDR_ERR_COUNT, 32'(err_count_after(0, err_total)), {"ERR_COUNT ", what});
     check_reg(ADDR_STRIP_COUNT, 32'(strips_total & 16'hFFFF), {"STRIP_COUNT ", what});
   endtask
 
@@ -1756,6 +1756,84 @@
     if (data === 0) fail($sformatf("%s: POSITION still 0", what));
   endtask
 
+  // ERR_COUNT AGAINST RESETS
+
+  // A strip with four bad tiles in its early pass, held at the first beat of its main passes.
+  task automatic hold_with_errors(int salt);
+    strip_config_t c;
+    strip_model m;
+    c = make_config(20, 0, 1, 3, 0, 1, 0, 40);
+    m = new_strip(c, salt);
+    for (int col = 8; col < TILES; col += 16) m.add_fault(0, col, FAULT_LEVEL_CODE, HALF);
+    m.prepare();
+    hold_beat = m.first_beat_of[TILES];
+    hold_next = 0;
+    release_edge = 0;
+    commit_set(c);
+    queue_strip(m);
+    while (!holding) @(negedge clk);
+    repeat (40) @(negedge clk);
+    err_total = m.errors_after[hold_beat - 1];
+    if (err_total == 0) fail("model: no errors before the held beat");
+    check_reg(ADDR_ERR_COUNT, 32'(err_total), "with the strip held");
+  endtask
+
+  // hold state after a core reset
+  function automatic void release_hold();
+    hold_beat = -1;
+    hold_next = 0;
+    holding = 0;
+    release_edge = 0;
+  endfunction
+
+  // rst_n is first low at the edge `after` cycles past the accept edge of an ERR_COUNT write,
+  // which is in the first (1) or the second (2) clk cycle of the clear.
+  task automatic core_reset_in_err_clear(int after, int salt);
+    hold_with_errors(salt);
+    fork
+      write_reg(ADDR_ERR_COUNT, 32'h0000_FFFF);
+      begin
+        axi_slot();
+        repeat (after + 1) @(negedge clk);
+        pulse_core_reset();
+      end
+    join
+    release_hold();
+    if (core_reset_at - write_accept_cycle != after)
+      fail($sformatf("core reset %0d cycles after the ERR_COUNT write, %0d intended",
+                     core_reset_at - write_accept_cycle, after));
+    err_total = 0;
+    check_reg(ADDR_ERR_COUNT, 0, $sformatf("after a core reset in clear cycle %0d", after));
+    check_reg(ADDR_IRQ_STATUS, 0, $sformatf("after a core reset in clear cycle %0d", after));
+  endtask
+
+  // axi_aresetn is first low at the accept edge of an ERR_COUNT write, with both valids still
+  // high (after 0), or at the AXI edge after it (after 1). Only a write accepted out of reset
+  // clears the count, and the reset itself leaves it.
+  task automatic axi_reset_in_err_clear(int after);
+    axi_slot();
+    axi_awvalid = 1;
+    axi_wvalid = 1;
+    axi_awaddr = ADDR_ERR_COUNT;
+    axi_wdata = 32'hFFFF_FFFF;
+    axi_wstrb = 4'hF;
+    axi_bready = 0;
+    axi_slot();
+    if (!(axi_awready && axi_wready)) fail("ERR_COUNT write not ready at its accept edge");
+    if (after == 0) axi_aresetn = 0;
+    axi_slot();
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    if (after == 1) axi_aresetn = 0;
+    repeat (after + 1) axi_slot();
+    axi_aresetn = 1;
+    axi_bready = 1;
+    if (after == 1) err_total = 0;
+    check_reg(ADDR_ERR_COUNT, 32'(err_total),
+              $sformatf("after an AXI reset %0d edges after the ERR_COUNT write's accept edge", after));
+    check_reg(ADDR_IRQ_STATUS, 1, "after an AXI reset in an ERR_COUNT write");
+  endtask
+
   task automatic test_resets();
     strip_config_t ca, cb, cc, cd, ce;
     strip_model a, b, mc, d, e;
@@ -1854,6 +1932,17 @@
     check_reg(ADDR_ERR_COUNT, 0, "after core resets");
     check_reg(ADDR_STRIP_COUNT, 0, "after core resets");
     check_reg(ADDR_POSITION, 0, "after core resets");
+
+    // ERR_COUNT clears against both resets
+    start_strips();
+    core_reset_in_err_clear(1, 95);
+    core_reset_in_err_clear(2, 96);
+    hold_with_errors(97);
+    axi_reset_in_err_clear(0);
+    axi_reset_in_err_clear(1);
+    pulse_core_reset();
+    release_hold();
+    check_reg(ADDR_ERR_COUNT, 0, "after the last core reset");
   endtask
 
   // REGISTERS
@@ -1950,6 +2039,66 @@
     while (hold_beat >= 0) @(negedge clk);
   endtask
 
+  // At each point ERR_COUNT is cleared by a write with another offset, data and strobes, then
+  // written again while a held bad tile reaches the core k cycles later. The ports do not show
+  // when an error reaches the count, so the outcome is compared with the IRQ_STATUS sweep. Both
+  // clears take the same path, and an error in the clear's cycle survives both, so ERR_COUNT
+  // must read 1 from exactly the offset at which tile_error starts to stay set.
+  logic [11:0] clear_offset[4] = '{12'h014, 12'h015, 12'h016, 12'h017};
+  logic [3:0]  clear_strobes[14] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111, 4'b0011,
+                                     4'b1100, 4'b0101, 4'b1010, 4'b0110, 4'b1001, 4'b1110, 4'b0111};
+  int count_k[$];
+  int count_after[$];
+  int strip_errors_counted;             // errors of the strip already in err_total
+
+  task automatic err_clear_sweep(strip_model m, int index, int k, int point);
+    logic [31:0] data, written;
+    logic [1:0] resp;
+    int start;
+    if (m.errors_after[index] - m.errors_after[index - 1] != 1)
+      fail("model: the held tile is not one error");
+    hold_beat = index;
+    hold_next = 1;
+    release_edge = 0;
+    while (!holding) @(negedge clk);
+    repeat (40) @(negedge clk);
+    err_total = err_count_after(err_total, m.errors_after[index - 1] - strip_errors_counted);
+    strip_errors_counted = m.errors_after[index - 1];
+    check_reg(ADDR_ERR_COUNT, 32'(err_total), "before a clear");
+    if (point == 0) begin
+      axi_write(12'h414, 32'hFFFF_FFFF, 4'hF, resp);
+      if (resp !== SLVERR) fail($sformatf("write to unmapped 414 returned %0d", resp));
+      check_reg(ADDR_ERR_COUNT, 32'(err_total), "after a write to 414");
+    end
+    case (point % 3)
+      0: written = 32'h0000_0000;
+      1: written = 32'hFFFF_FFFF;
+      default: written = bench_rng.next();
+    endcase
+    write_reg(clear_offset[point % 4], written, clear_strobes[point]);
+    err_total = 0;
+    check_reg(ADDR_ERR_COUNT, 0, $sformatf("after a write of %08h at %03h with strobes %04b",
+                                           written, clear_offset[point % 4], clear_strobes[point]));
+    write_reg(ADDR_IRQ_STATUS, 32'd3);
+    check_reg(ADDR_IRQ_STATUS, 0, "before an ERR_COUNT sweep point");
+    start = cycle;
+    release_edge = start + 24 + k;
+    while (cycle < start + 21) @(negedge clk);
+    write_reg(ADDR_ERR_COUNT, 32'd0);
+    while (hold_beat == index) @(negedge clk);
+    repeat (40) @(negedge clk);
+    read_reg(ADDR_ERR_COUNT, data);
+    if (data !== 0 && data !== 1)
+      fail($sformatf("ERR_COUNT reads %08h after one error around its clear", data));
+    count_k.push_back(hold_accept_cycle - write_accept_cycle);
+    count_after.push_back(int'(data));
+    err_total = int'(data);
+    strip_errors_counted = m.errors_after[index];
+    check_reg(ADDR_IRQ_STATUS, 1, "after an error around an ERR_COUNT clear");
+    release_edge = cycle + 1;
+    while (hold_beat >= 0) @(negedge clk);
+  endtask
+
   // After the last beat, ingest_done must show while the strip is still active.
   task automatic wait_ingest_done();
     logic [31:0] data;
@@ -1968,7 +2117,8 @@
     strip_config_t ca, cb, cd, ce;
     strip_model a, b, d, e;
     logic [31:0] data;
-    int target, points, sweep_pass[$], last_k;
+    int target, points, sweep_pass[$], last_k, irq_first, boundary_points;
+    int clear_pass[$] = '{3, 5, 7, 11, 13, 15, 18, 20, 22, 24, 26, 28, 30, 32};  // 9 is cut, 16 early
     bit seen_clear, seen_set;
     logic [11:0] unmapped[7] = '{12'h034, 12'h038, 12'h03C, 12'h100, 12'h41C, 12'h7FC, 12'hFFC};
 
@@ -1988,7 +2138,7 @@
     check_access(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, "STATUS is read-only");
     check_access(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, "IRQ_STATUS");
     check_access(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0003, "IRQ_ENABLE");
-    check_access(ADDR_ERR_COUNT, 32'hFFFF_FFFF, 32'h0000_0000, "ERR_COUNT is read-only");
+    check_access(ADDR_ERR_COUNT, 32'hFFFF_FFFF, 32'h0000_0000, "ERR_COUNT after a write");
     check_access(ADDR_STRIP_COUNT, 32'hFFFF_FFFF, 32'h0000_0000, "STRIP_COUNT is read-only");
     check_access(ADDR_POSITION, 32'hFFFF_FFFF, 32'h0000_0000, "POSITION is read-only");
     check_access(ADDR_GAZE, 32'hFFFF_FFFF, 32'h0000_FFFF, "GAZE");
@@ -2111,18 +2261,26 @@
       sweep_pass.push_back(y < 15 ? y + 1 : (y == 15 ? 17 : y + 2));
       e.add_fault(sweep_pass[$], 60, FAULT_LEVEL_CODE, HALF);
     end
+    foreach (clear_pass[i]) e.add_fault(clear_pass[i], 60, FAULT_LEVEL_CODE, HALF);
     e.prepare();
     write_reg(ADDR_IRQ_ENABLE, 0);
     commit_set(ce);
     target = strips_out + 1;
     queue_strip(e);
     expect_progress = 1;
-    foreach (sweep_pass[i]) clear_event_sweep(e.first_beat_of[sweep_pass[i] * TILES + 60], i - 8);
+    strip_errors_counted = 0;
+    for (int p = 0; p < e.pass_count(); p++) begin
+      foreach (sweep_pass[i])
+        if (sweep_pass[i] == p) clear_event_sweep(e.first_beat_of[p * TILES + 60], i - 8);
+      foreach (clear_pass[i])
+        if (clear_pass[i] == p) err_clear_sweep(e, e.first_beat_of[p * TILES + 60], i - 7, i);
+    end
     wait_strips_out(target);
     strips_total++;
-    err_total += e.error_count;
+    err_total = err_count_after(err_total, e.error_count - strip_errors_counted);
     check_counters();
-    $display("registers: %0d errors injected and counted", e.error_count);
+    $display("registers: %0d errors injected and counted, ERR_COUNT cleared %0d times", e.error_count,
+             2 * clear_pass.size());
 
     // the bit must be clear for early events and set for late ones
     seen_clear = 0;
@@ -2136,6 +2294,20 @@
                          sweep_k[i], sweep_k[j]));
     foreach (sweep_set[i]) if (sweep_set[i]) seen_set = 1; else seen_clear = 1;
     if (!seen_set || !seen_clear) fail("clear sweep did not cross the error event");
+
+    // ERR_COUNT from the offset at which tile_error stays set, both sides of it swept
+    irq_first = 1 << 30;
+    foreach (sweep_k[i]) if (sweep_set[i] && sweep_k[i] < irq_first) irq_first = sweep_k[i];
+    boundary_points = 0;
+    foreach (count_k[i]) begin
+      $display("registers: error %0d cycles after the ERR_COUNT write leaves ERR_COUNT %0d",
+               count_k[i], count_after[i]);
+      if (count_k[i] == irq_first - 1 || count_k[i] == irq_first) boundary_points++;
+      if (count_after[i] != (count_k[i] >= irq_first))
+        fail($sformatf("ERR_COUNT %0d for an error %0d cycles after its clear, tile_error stays set from %0d",
+                       count_after[i], count_k[i], irq_first));
+    end
+    if (boundary_points < 2) fail($sformatf("ERR_COUNT sweep missed offsets %0d and %0d", irq_first - 1, irq_first));
   endtask
 
 
diff -ruN a/tb/ramus_model_pkg.sv b/tb/ramus_model_pkg.sv
--- a/tb/ramus_model_pkg.sv	2026-12-27 00:50:07.387245184 +0000
+++ b/tb/ramus_model_pkg.sv	2026-12-27 00:50:07.390241022 +0000
@@ -68,6 +68,14 @@
     logic [4:0] wd1;
   } taps_t;
 
+  // ERROR COUNT
+  // ERR_COUNT holds at its limit, and a write to it clears it.
+  localparam int ERR_COUNT_LIMIT = 16'hFFFF;
+
+  function automatic int err_count_after(int count, int errors);
+    return count + errors > ERR_COUNT_LIMIT ? ERR_COUNT_LIMIT : count + errors;
+  endfunction
+
   // RANDOM NUMBERS
 
   class rng_t;
@@ -308,6 +316,7 @@
     // input rows complete after each beat, and the beat that completes each row
     int rows_after[];
     int row_end[];
+    int errors_after[];                 // errors counted up to and including each beat
     idle_t idles[$];                    // idle stretches before chosen tiles
 
     // port events of the strip, recorded by the testbench
@@ -726,9 +735,11 @@
       int rows;
       rows = 0;
       rows_after = new[beats.size()];
+      errors_after = new[beats.size()];
       row_end = new[height];
       foreach (beats[i]) begin
         ingest_beat(beats[i]);
+        errors_after[i] = error_count;
         while (rows < height && pass_of_row[rows] < passes_done) begin
           row_end[rows] = i;
           rows++;
