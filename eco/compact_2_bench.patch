diff -ruN a/tb/ramus_fru_tb.sv b/tb/ramus_fru_tb.sv
--- a/tb/ramus_fru_tb.sv	2026-12-27 22:28:34.190826186 +0000
+++ b/tb/ramus_fru_tb.sv	2026-12-27 22:46:48.521917985 +0000
@@ -213,6 +213,11 @@
     do @(negedge clk); while (axi_aclk);
   endtask
 
+  // The clock process starts with both clocks low, so axi_aclk rises at the odd clk edges.
+  function automatic bit axi_edge(int edge_cycle);
+    return edge_cycle % 2 == 1;
+  endfunction
+
   // Handshake edges of the last transfers, for ordering checks
   int write_accept_cycle;
   int read_accept_cycle;
@@ -1834,9 +1839,77 @@
     check_reg(ADDR_IRQ_STATUS, 1, "after an AXI reset in an ERR_COUNT write");
   endtask
 
+  // ROW START CUT BY A CORE RESET
+  // rst_n falls in the cycle before the edge at which the next row's pix_sync is due, one row
+  // spacing after the last one, so the reset masks that pulse at the port. POSITION may show the
+  // pulses seen at the port, or 0 once the reset has cleared it, but never the masked row.
+  task automatic reset_at_row_start(strip_model m);
+    logic [31:0] data[3];
+    logic [1:0] resp;
+    int spacing, due, read_edge, edges[3], shown, in_high, out_rows, in_rows;
+    bit cleared;
+
+    // four rows with pix_ready high
+    start_polling();
+    start_strips();
+    queue_strip(m);
+    commit_set(m.cfg);
+    expect_progress = 1;
+    while (m.sync_at.size() < 4) @(negedge clk);
+    stop_polling();
+    spacing = m.sync_at[3] - m.sync_at[2];
+    if (m.sync_at[2] - m.sync_at[1] != spacing)
+      fail($sformatf("rows 2 and 3 started %0d and %0d cycles after the row before",
+                     m.sync_at[2] - m.sync_at[1], spacing));
+    due = m.sync_at[3] + spacing;
+    read_edge = axi_edge(due) ? due : due + 1;
+
+    // reset, and reads from the first AXI edge of the masked pulse on
+    while (cycle < due - 3) @(negedge clk);
+    fork
+      pulse_core_reset();
+      begin
+        while (cycle < read_edge - 2) @(negedge clk);
+        foreach (data[i]) begin
+          axi_read(ADDR_POSITION, data[i], resp);
+          edges[i] = read_accept_cycle;
+          if (resp !== OKAY) fail($sformatf("POSITION read returned %0d", resp));
+        end
+      end
+    join
+    expect_progress = 0;
+    if (core_reset_at != due - 1 || edges[0] != read_edge)
+      fail($sformatf("rst_n first low at edge %0d and POSITION read at edge %0d, intended %0d and %0d",
+                     core_reset_at, edges[0], due - 1, read_edge));
+
+    // against the pulses at the port
+    shown = 0;
+    foreach (m.sync_at[i]) if (m.sync_at[i] <= read_edge) shown++;
+    $display("resets: rows %0d cycles apart, rst_n low in the cycle before row %0d's pix_sync, POSITION %08h, %08h and %08h at clk edges %0d, %0d and %0d after it fell",
+             spacing, shown, data[0], data[1], data[2], edges[0] - core_reset_at + 1,
+             edges[1] - core_reset_at + 1, edges[2] - core_reset_at + 1);
+    cleared = 0;
+    foreach (data[i]) begin
+      out_rows = int'(data[i][12:0]);
+      in_rows = int'(data[i][28:16]);
+      in_high = 0;
+      for (int y = 0; y < m.height; y++)
+        if (m.row_end[y] < m.taken_at.size() && m.taken_at[m.row_end[y]] <= edges[i] - 2) in_high++;
+      if (data[i] === 0) begin
+        cleared = 1;
+      end else if (cleared || data[i] !== position_word(out_rows, in_rows) || out_rows != shown ||
+                   in_rows <= shown || in_rows > in_high) begin
+        fail($sformatf("POSITION reads %08h (out_rows %0d, in_rows %0d) at clk edge %0d after rst_n fell, with the pix_sync of row %0d masked at the port, expected out_rows %0d and in_rows %0d to %0d%s",
+                       data[i], out_rows, in_rows, edges[i] - core_reset_at + 1, shown, shown,
+                       shown + 1, in_high, cleared ? string'(", or 0 as read before") : string'(", or 0")));
+      end
+    end
+    check_reg(ADDR_POSITION, 0, "after a core reset that cut a row start");
+  endtask
+
   task automatic test_resets();
     strip_config_t ca, cb, cc, cd, ce;
-    strip_model a, b, mc, d, e;
+    strip_model a, b, mc, d, e, f;
     logic [31:0] data, earlier;
     ca = make_config(20, 0, 1, 3, 0, 2, 0, 40);
     cb = make_config(40, 0, 0, 2, 10, 1, 1, 40);
@@ -1943,6 +2016,11 @@
     pulse_core_reset();
     release_hold();
     check_reg(ADDR_ERR_COUNT, 0, "after the last core reset");
+
+    // a core reset that cuts a row start
+    f = new_strip(make_config(20, 0, 1, 3, 0, 1, 0, 40), 98);
+    f.prepare();
+    reset_at_row_start(f);
   endtask
 
   // REGISTERS
@@ -2311,6 +2389,267 @@
   endtask
 
 
+  // STATUS AND COMMIT AROUND A COPY
+  // Reads alternate between the two registers, and each address is raised as soon as the response
+  // before it has been taken, so one is taken at every other AXI edge.
+
+  localparam int COPY_READS = 8;        // reads of one trial
+  localparam int WATCH_AFTER_END = 24;  // cycles watched after a strip's last word
+
+  int          watch_edge[$];
+  logic [11:0] watch_addr[$];
+  logic [31:0] watch_data[$];
+
+  function automatic logic [11:0] other_register(logic [11:0] addr);
+    return addr == ADDR_STATUS ? ADDR_COMMIT : ADDR_STATUS;
+  endfunction
+
+  function automatic string register_name(logic [11:0] addr);
+    return addr == ADDR_STATUS ? "STATUS" : "COMMIT";
+  endfunction
+
+  function automatic string edge_name(int offset);
+    return $sformatf("%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  task automatic watch_read(logic [11:0] addr);
+    axi_slot();
+    axi_arvalid = 1;
+    axi_araddr = addr;
+    do @(posedge axi_aclk); while (!axi_arready);
+    watch_edge.push_back(cycle);
+    axi_slot();
+    axi_arvalid = 0;
+    while (!(axi_rvalid && axi_rready)) @(posedge axi_aclk);
+    watch_addr.push_back(addr);
+    watch_data.push_back(axi_rdata);
+    if (axi_rresp !== OKAY) fail($sformatf("read of %03h returned %0d", addr, axi_rresp));
+  endtask
+
+  // The first address is taken at first_edge, an AXI edge at least two edges ahead.
+  task automatic watch_reads(logic [11:0] first, int first_edge, int reads);
+    while (cycle < first_edge - 3) @(negedge clk);
+    for (int i = 0; i < reads; i++) watch_read(i % 2 == 0 ? first : other_register(first));
+  endtask
+
+  // reads by kind of copy, with their edge from the trigger
+  string       copy_kinds[$];
+  string       copy_kind[$];
+  int          copy_offset[$];
+  logic [11:0] copy_addr[$];
+  bit          copy_judged[$];
+  bit          copy_taken[$];
+  string       copy_faults[$];
+  int          kept_reads;
+
+  // newer sets committed around the copy after a core reset, by edge from the trigger
+  int          newer_edge[$];
+  bit          newer_kept[$];
+  bit          newer_status_after[$];   // STATUS read at the next AXI edge
+  bit          newer_commit_after[$];   // COMMIT read there
+
+  function automatic void add_copy_kind(string kind);
+    foreach (copy_kinds[i]) if (copy_kinds[i] == kind) return;
+    copy_kinds.push_back(kind);
+  endfunction
+
+  // Sorts the reads from index first on. Before edge judged_from only pending is checked, against
+  // pending_before, and after edge kept_after a newer set waits, so pending must read 1. In
+  // between exactly one set is committed, so STATUS shows it pending or taken and never both. A
+  // STATUS read with ingest_done set still shows the strip before the copy.
+  function automatic void sort_copy_reads(string kind, int first, int trigger_edge,
+                                          int judged_from, bit pending_before,
+                                          int kept_after = 1 << 30);
+    logic [31:0] data;
+    logic [11:0] addr;
+    int offset;
+    bit pending, judged;
+    for (int i = first; i < watch_edge.size(); i++) begin
+      data = watch_data[i];
+      addr = watch_addr[i];
+      offset = watch_edge[i] - trigger_edge;
+      pending = addr == ADDR_STATUS ? data[1] : data[0];
+      if (addr == ADDR_STATUS ? data[31:3] != 0 : data[31:1] != 0) begin
+        copy_faults.push_back($sformatf("%s: %s reads %08h at edge %s, unused bits set", kind,
+                                        register_name(addr), data, edge_name(offset)));
+        continue;
+      end
+      if (watch_edge[i] > kept_after) begin
+        kept_reads++;
+        if (!pending)
+          copy_faults.push_back($sformatf("%s: %s reads %08h at edge %s, after a newer set was committed at edge %s",
+                                          kind, register_name(addr), data, edge_name(offset),
+                                          edge_name(kept_after - trigger_edge)));
+        continue;
+      end
+      judged = watch_edge[i] >= judged_from && !(addr == ADDR_STATUS && data[2]);
+      if (!judged && pending != pending_before)
+        copy_faults.push_back($sformatf("%s: %s reads %08h at edge %s, before the copy with %s set committed",
+                                        kind, register_name(addr), data, edge_name(offset),
+                                        pending_before ? string'("one") : string'("no")));
+      if (judged && addr == ADDR_STATUS && data[0] == data[1])
+        copy_faults.push_back($sformatf("%s: STATUS reads %08h at edge %s with one set committed, %s",
+                                        kind, data, edge_name(offset),
+                                        data[0] ? string'("active and pending both set") :
+                                                  string'("neither active nor pending")));
+      add_copy_kind(kind);
+      copy_kind.push_back(kind);
+      copy_offset.push_back(offset);
+      copy_addr.push_back(addr);
+      copy_judged.push_back(judged);
+      copy_taken.push_back(judged && (addr == ADDR_STATUS ? data[0] : !data[0]));
+    end
+  endfunction
+
+  // The copy lies at the same edge from its trigger in every trial of a kind. So once a read of
+  // either register has shown the set taken, no read at that edge or later may show it pending.
+  // Both registers must be read at the first edge that showed it taken, and a read at most two
+  // edges before it must have shown it pending.
+  task automatic check_copy_kinds();
+    int first_taken, last_pending, reads;
+    bit status_there, commit_there;
+    foreach (copy_kinds[k]) begin
+      first_taken = 1 << 30;
+      last_pending = -(1 << 30);
+      reads = 0;
+      status_there = 0;
+      commit_there = 0;
+      foreach (copy_kind[i])
+        if (copy_kind[i] == copy_kinds[k]) begin
+          reads++;
+          if (copy_taken[i] && copy_offset[i] < first_taken) first_taken = copy_offset[i];
+        end
+      foreach (copy_kind[i])
+        if (copy_kind[i] == copy_kinds[k]) begin
+          if (copy_judged[i] && !copy_taken[i] && copy_offset[i] >= first_taken)
+            copy_faults.push_back($sformatf("%s: %s shows the set pending at edge %s, although reads showed it taken from edge %s",
+                                            copy_kinds[k], register_name(copy_addr[i]),
+                                            edge_name(copy_offset[i]), edge_name(first_taken)));
+          if (copy_offset[i] == first_taken) begin
+            if (copy_addr[i] == ADDR_STATUS) status_there = 1;
+            else commit_there = 1;
+          end
+          if (!copy_taken[i] && copy_offset[i] < first_taken && copy_offset[i] > last_pending)
+            last_pending = copy_offset[i];
+        end
+      if (first_taken == 1 << 30 || !status_there || !commit_there ||
+          first_taken - last_pending > 2) begin
+        copy_faults.push_back($sformatf("%s: STATUS and COMMIT not both read at the first edges after the copy",
+                                        copy_kinds[k]));
+      end else begin
+        $display("commit: %s: %0d reads, the set pending at edge %s and taken from edge %s",
+                 copy_kinds[k], reads, edge_name(last_pending), edge_name(first_taken));
+      end
+    end
+    check_newer_sets();
+    $display("commit: %0d reads after a newer set was committed in the cycle of the copy or after it",
+             kept_reads);
+    foreach (copy_faults[i]) $display("commit: %s", copy_faults[i]);
+    if (copy_faults.size() > 0) fail(copy_faults[0]);
+  endtask
+
+  // A commit before the copy replaces the pending set, and one in the copy's cycle or later waits
+  // for the next strip. The outcome must change once over the commit edges, between two
+  // neighbouring AXI edges, and at the first edge that leaves the newer set waiting both registers
+  // must show it pending at the next AXI edge, where the copy has only just been made.
+  task automatic check_newer_sets();
+    int last_replaced, first_kept;
+    bit status_after, commit_after;
+    last_replaced = -(1 << 30);
+    first_kept = 1 << 30;
+    foreach (newer_edge[i])
+      if (newer_kept[i] && newer_edge[i] < first_kept) first_kept = newer_edge[i];
+      else if (!newer_kept[i] && newer_edge[i] > last_replaced) last_replaced = newer_edge[i];
+    status_after = 0;
+    commit_after = 0;
+    foreach (newer_edge[i])
+      if (newer_kept[i] && newer_edge[i] == first_kept) begin
+        status_after |= newer_status_after[i];
+        commit_after |= newer_commit_after[i];
+      end
+    $display("commit: a set committed at edge %s after rst_n rises replaces the pending one, at edge %s it waits",
+             edge_name(last_replaced), edge_name(first_kept));
+    if (first_kept - last_replaced != 2 || !status_after || !commit_after)
+      copy_faults.push_back($sformatf("commits after rst_n rises: replaced up to edge %s, kept from edge %s, and the first kept not read in both registers at the next AXI edge",
+                                      edge_name(last_replaced), edge_name(first_kept)));
+  endtask
+
+  // One set committed, the copy started by a write to CTRL (enable low until then) or to COMMIT
+  // (enable high, nothing committed until then), from an idle core.
+  task automatic copy_after_write(logic [11:0] trigger, int delay_slots);
+    int first, trigger_edge;
+    if (trigger == ADDR_CTRL) begin
+      write_reg(ADDR_CTRL, 0);
+      write_reg(ADDR_COMMIT, 32'd1);
+    end
+    pulse_core_reset();
+    repeat (8) @(negedge clk);
+    first = watch_edge.size();
+    read_lock = 1;
+    axi_slot();
+    fork
+      watch_reads(ADDR_STATUS, cycle + 3 + 2 * delay_slots, COPY_READS);
+      begin
+        repeat (2) axi_slot();
+        write_reg(trigger, 32'd1);
+        trigger_edge = write_accept_cycle;
+      end
+    join
+    read_lock = 0;
+    if (trigger == ADDR_CTRL)
+      sort_copy_reads("copy after a CTRL write", first, trigger_edge, -(1 << 30), 1);
+    else
+      sort_copy_reads("copy after a COMMIT write", first, trigger_edge, trigger_edge + 1, 0);
+  endtask
+
+  // One set committed and enable high, the copy made as the core leaves reset. The trigger is the
+  // first edge with rst_n high, an AXI edge or, when late, the edge after one. Reads start
+  // first_read edges after it. With commit_after above 0 a newer set is committed at that edge
+  // after the trigger.
+  task automatic copy_after_reset(logic [11:0] first_register, int first_read, bit late = 0,
+                                  int commit_after = 0);
+    logic [31:0] data;
+    int first, rise_edge, commit_edge, kept_after;
+    write_reg(ADDR_COMMIT, 32'd1);
+    first = watch_edge.size();
+    read_lock = 1;
+    axi_slot();
+
+    // rst_n falls before the next AXI edge, or the clk edge after it when late, for four edges
+    rise_edge = cycle + (late ? 6 : 7);
+    commit_edge = rise_edge + commit_after;
+    fork
+      watch_reads(first_register, rise_edge + first_read, COPY_READS);
+      begin
+        if (!late) @(negedge clk);
+        pulse_core_reset();
+      end
+      if (commit_after > 0) begin
+        while (cycle < commit_edge - 5) @(negedge clk);
+        write_reg(ADDR_COMMIT, 32'd1);
+      end
+    join
+    read_lock = 0;
+    if (core_reset_at + 4 != rise_edge || (commit_after > 0 && write_accept_cycle != commit_edge))
+      fail($sformatf("rst_n high from edge %0d and COMMIT at edge %0d, intended %0d and %0d",
+                     core_reset_at + 4, write_accept_cycle, rise_edge, commit_edge));
+    kept_after = 1 << 30;
+    if (commit_after > 0) begin
+      read_reg(ADDR_STATUS, data);
+      newer_edge.push_back(commit_after);
+      newer_kept.push_back(data[1]);
+      newer_status_after.push_back(0);
+      newer_commit_after.push_back(0);
+      for (int i = first; i < watch_edge.size(); i++)
+        if (watch_edge[i] == commit_edge + 2) begin
+          if (watch_addr[i] == ADDR_STATUS) newer_status_after[$] = 1;
+          else newer_commit_after[$] = 1;
+        end
+      if (data[1]) kept_after = commit_edge;
+    end
+    sort_copy_reads("copy after rst_n rises", first, rise_edge, rise_edge, 1, kept_after);
+  endtask
+
   // COMMIT AT THE COPY EDGE
 
   localparam int COMMIT_POINTS = 12;
@@ -2321,9 +2660,10 @@
     strip_model current, first, second;
     logic [31:0] data, position;
     logic [1:0] resp;
-    int target, release_delay[$], on_copy;
+    int target, release_delay[$], on_copy, commit_edge, first_read;
     bit took_older[$], position_old[$];
     bit seen_older, seen_newer;
+    logic [11:0] addr;
 
     seen_older = 0;
     seen_newer = 0;
@@ -2373,12 +2713,31 @@
                        write_accept_cycle));
       check_position(read_accept_cycle, position, resp, "commit");
       position_old.push_back(position !== 0);
+      commit_edge = write_accept_cycle;
+
+      // STATUS and COMMIT through the strip end. The end moves one cycle a point, so pairs of
+      // points alternate the register read first and every fourth point starts one AXI cycle
+      // later, which puts reads of both registers on the first edges after the copy.
+      first_read = watch_edge.size();
+      addr = (k / 2) % 2 == 0 ? ADDR_STATUS : ADDR_COMMIT;
+      read_lock = 1;
+      if (k % 4 == 2) axi_slot();
+      while (!(strips_out >= target && cycle > current.last_word_at + WATCH_AFTER_END)) begin
+        watch_read(addr);
+        addr = other_register(addr);
+      end
+      read_lock = 0;
       start_polling();
-      while (strips_out < target) @(negedge clk);
       stall_last = 0;
       repeat (30) @(negedge clk);
       read_reg(ADDR_STATUS, data);
       if (data[0] !== 1'b1) fail($sformatf("STATUS %08h after a strip end with a set pending", data));
+      if (data[1])
+        sort_copy_reads("copy after a strip's last word, newer set kept", first_read,
+                        current.last_word_at, current.last_word_at + 1, 1, commit_edge);
+      else
+        sort_copy_reads("copy after a strip's last word", first_read, current.last_word_at,
+                        current.last_word_at + 1, 1);
       release_delay.push_back(FIRST_RELEASE + k);
       took_older.push_back(data[1]);
       if (data[1]) begin
@@ -2418,6 +2777,18 @@
                          release_delay[i], release_delay[j]));
     foreach (took_older[i]) if (took_older[i]) seen_older = 1; else seen_newer = 1;
     if (!seen_older || !seen_newer) fail("commit sweep did not cross the copy edge");
+
+    // copies after a write and as the core leaves reset
+    stop_polling();
+    for (int delay = 0; delay < 4; delay++) copy_after_write(ADDR_COMMIT, delay);
+    for (int delay = 0; delay < 4; delay++) copy_after_write(ADDR_CTRL, delay);
+    for (int read = -4; read <= 2; read += 2) copy_after_reset(ADDR_STATUS, read);
+    for (int after = 1; after <= 5; after += 2) begin
+      copy_after_reset(ADDR_STATUS, after - 2, 1, after);
+      copy_after_reset(ADDR_COMMIT, after - 2, 1, after);
+    end
+    pulse_core_reset();
+    check_copy_kinds();
   endtask
 
   // MAIN
