diff -ruN a/rtl/ramus_axi_regs.sv b/rtl/ramus_axi_regs.sv
--- a/rtl/ramus_axi_regs.sv	2026-12-27 21:58:01.173776775 +0000
+++ b/rtl/ramus_axi_regs.sv	2026-12-27 21:58:01.341892538 +0000
@@ -202,6 +202,14 @@
     end
   end
 
+  // PENDING AS READ
+  // cfg_pending falls at the AXI edge after the core's copy, while STATUS.active rises at the copy
+  // itself. Reads mask it with the copy of the same generation, so a set shows as taken from the
+  // edge at which its strip shows as active.
+  logic pending_read;
+
+  assign pending_read = cfg_pending & ~(set_taken && taken_generation == cfg_generation);
+
   // STATUS CLEAR AND INTERRUPT
   always_ff @(posedge axi_aclk) begin
     if (axi_rst) begin
@@ -238,7 +246,7 @@
     case (axi_araddr[11:2])
       ADDR_ID:          read_value = {24'h524655, 8'(LANES)};
       ADDR_CTRL:        read_value = {31'd0, cfg_enable};
-      ADDR_STATUS:      read_value = {29'd0, status_ingest_done, cfg_pending, status_active};
+      ADDR_STATUS:      read_value = {29'd0, status_ingest_done, pending_read, status_active};
       ADDR_IRQ_STATUS:  read_value = {30'd0, irq_status};
       ADDR_IRQ_ENABLE:  read_value = {30'd0, irq_enable};
       ADDR_ERR_COUNT:   read_value = {16'd0, err_count};
@@ -248,7 +256,7 @@
       ADDR_RADII:       read_value = {16'd0, r_half, r_full};
       ADDR_STRIP:       read_value = {15'd0, eye, tile_rows_m1, offset};
       ADDR_FLAT:        read_value = {20'd0, flat_threshold};
-      ADDR_COMMIT:      read_value = {31'd0, cfg_pending};
+      ADDR_COMMIT:      read_value = {31'd0, pending_read};
       default:          read_mapped = 1'b0;
     endcase
   end
diff -ruN a/rtl/ramus_position.sv b/rtl/ramus_position.sv
--- a/rtl/ramus_position.sv	2026-12-27 21:58:01.173066455 +0000
+++ b/rtl/ramus_position.sv	2026-12-27 21:58:01.342202459 +0000
@@ -1,5 +1,6 @@
 // Strip position counts of the POSITION register, taken from sequencer and ingest state.
 module ramus_position (
+  input  logic        rst,
   input  logic [12:0] out_rows_done,
   input  logic [9:0]  step,
   input  logic        issue_reference,
@@ -19,11 +20,14 @@
   logic started;
 
   assign started  = step > REFERENCE_STEP && !issue_reference;
-  assign out_rows = out_rows_done + 13'(started);
+
+  // The sequencer sees rst one edge after the ports do, and its counts move on for that edge. Both
+  // fields read 0 from the edge at which rst rises, as the ports show nothing from then on.
+  assign out_rows = rst ? 13'd0 : out_rows_done + 13'(started);
 
   // INPUT ROWS CLOSED
   // Rows whose last pass ingest has closed are retired, retiring or still marked. Ingest keeps
   // the last strip's counts until strip_start, so the field reads 0 from the copy of the set.
-  assign in_rows = opening ? 13'd0 : in_rows_done + 13'(retired) + 13'(mark_count);
+  assign in_rows = (opening || rst) ? 13'd0 : in_rows_done + 13'(retired) + 13'(mark_count);
 
 endmodule
diff -ruN a/rtl/ramus_sequencer.sv b/rtl/ramus_sequencer.sv
--- a/rtl/ramus_sequencer.sv	2026-12-27 21:58:01.172849168 +0000
+++ b/rtl/ramus_sequencer.sv	2026-12-27 21:58:01.342530393 +0000
@@ -546,6 +546,7 @@
 
   // STRIP POSITION
   ramus_position u_position (
+    .rst             (rst),
     .out_rows_done   (out_rows_done),
     .step            (step),
     .issue_reference (issue_reference),
