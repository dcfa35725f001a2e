diff -ruN a/rtl/ramus_axi_regs.sv b/rtl/ramus_axi_regs.sv
--- a/rtl/ramus_axi_regs.sv	2026-12-26 01:49:42.416112001 +0000
+++ b/rtl/ramus_axi_regs.sv	2026-12-26 01:49:48.724664812 +0000
@@ -43,7 +43,9 @@
   input  logic        status_ingest_done,
   input  logic [1:0]  irq_status,
   input  logic [15:0] err_count,
-  input  logic [15:0] strip_count
+  input  logic [15:0] strip_count,
+  input  logic [12:0] position_out_rows,
+  input  logic [12:0] position_in_rows
 );
 
   localparam logic [1:0] RESP_OKAY   = 2'd0;
@@ -57,6 +59,7 @@
   localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h004;
   localparam logic [9:0] ADDR_ERR_COUNT   = 10'h005;
   localparam logic [9:0] ADDR_STRIP_COUNT = 10'h006;
+  localparam logic [9:0] ADDR_POSITION    = 10'h007;
   localparam logic [9:0] ADDR_GAZE        = 10'h008;
   localparam logic [9:0] ADDR_RADII       = 10'h009;
   localparam logic [9:0] ADDR_STRIP       = 10'h00A;
@@ -81,7 +84,7 @@
   always_comb begin
     case (write_word)
       ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_ERR_COUNT,
-      ADDR_STRIP_COUNT, ADDR_GAZE, ADDR_RADII, ADDR_STRIP, ADDR_FLAT, ADDR_COMMIT:
+      ADDR_STRIP_COUNT, ADDR_POSITION, ADDR_GAZE, ADDR_RADII, ADDR_STRIP, ADDR_FLAT, ADDR_COMMIT:
         write_mapped = 1'b1;
       default:
         write_mapped = 1'b0;
@@ -229,6 +232,7 @@
       ADDR_IRQ_ENABLE:  read_value = {30'd0, irq_enable};
       ADDR_ERR_COUNT:   read_value = {16'd0, err_count};
       ADDR_STRIP_COUNT: read_value = {16'd0, strip_count};
+      ADDR_POSITION:    read_value = {3'd0, position_in_rows, 3'd0, position_out_rows};
       ADDR_GAZE:        read_value = {16'd0, gaze_y, gaze_x};
       ADDR_RADII:       read_value = {16'd0, r_half, r_full};
       ADDR_STRIP:       read_value = {15'd0, eye, tile_rows_m1, offset};
diff -ruN a/rtl/ramus_fru.sv b/rtl/ramus_fru.sv
--- a/rtl/ramus_fru.sv	2026-12-26 01:49:42.416250440 +0000
+++ b/rtl/ramus_fru.sv	2026-12-26 01:50:08.104766396 +0000
@@ -80,6 +80,8 @@
   logic [1:0]  irq_status;
   logic [15:0] err_count;
   logic [15:0] strip_count;
+  logic [12:0] position_out_rows;
+  logic [12:0] position_in_rows;
 
   ramus_axi_regs #(
     .LANES (LANES)
@@ -122,7 +124,9 @@
     .status_ingest_done (status_ingest_done),
     .irq_status         (irq_status),
     .err_count          (err_count),
-    .strip_count        (strip_count)
+    .strip_count        (strip_count),
+    .position_out_rows  (position_out_rows),
+    .position_in_rows   (position_in_rows)
   );
 
   // SEQUENCER
@@ -136,6 +140,8 @@
   logic              strip_active;
   logic [12:0]       out_rows_done;
   logic [12:0]       in_rows_done;
+  logic              rows_retired;
+  logic [1:0]        rows_marked;
   logic              ingest_done;
   logic              tile_error;
   logic [5:0]        rd_en;
@@ -179,6 +185,8 @@
     .irq_status         (irq_status),
     .err_count          (err_count),
     .strip_count        (strip_count),
+    .position_out_rows  (position_out_rows),
+    .position_in_rows   (position_in_rows),
     .tile_rows_m1       (tile_rows_m1),
     .eye                (eye),
     .flat_threshold     (flat_threshold),
@@ -189,6 +197,8 @@
     .strip_active       (strip_active),
     .out_rows_done      (out_rows_done),
     .in_rows_done       (in_rows_done),
+    .rows_retired       (rows_retired),
+    .rows_marked        (rows_marked),
     .ingest_done        (ingest_done),
     .tile_error         (tile_error),
     .rd_en              (rd_en),
@@ -230,6 +240,8 @@
     .out_tile_row  (out_tile_row),
     .out_rows_done (out_rows_done),
     .in_rows_done  (in_rows_done),
+    .rows_retired  (rows_retired),
+    .rows_marked   (rows_marked),
     .ingest_done   (ingest_done),
     .tile_error    (tile_error),
     .in_en         (in_en),
diff -ruN a/rtl/ramus_ingest.sv b/rtl/ramus_ingest.sv
--- a/rtl/ramus_ingest.sv	2026-12-26 01:49:42.416325961 +0000
+++ b/rtl/ramus_ingest.sv	2026-12-26 01:49:48.723378815 +0000
@@ -15,6 +15,8 @@
   input  logic [7:0]   out_tile_row,
   input  logic [12:0]  out_rows_done,
   output logic [12:0]  in_rows_done,
+  output logic         rows_retired,
+  output logic [1:0]   rows_marked,
   output logic         ingest_done,
   output logic         tile_error,
 
@@ -517,6 +519,8 @@
   logic [12:0] rows_total;
 
   assign mark_push   = close_pass & close_counts;
+  assign rows_retired = retired;
+  assign rows_marked  = mark_count;
   logic [10:0] full_short;
   logic [10:0] low_short;
 
diff -ruN a/rtl/ramus_position.sv b/rtl/ramus_position.sv
--- a/rtl/ramus_position.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ramus_position.sv	2026-12-26 01:49:48.522089985 +0000
@@ -0,0 +1,29 @@
+// Strip position counts of the POSITION register, taken from sequencer and ingest state.
+module ramus_position (
+  input  logic [12:0] out_rows_done,
+  input  logic [9:0]  step,
+  input  logic        issue_reference,
+  input  logic        opening,          // from the copy of a set to strip_start
+  input  logic [12:0] in_rows_done,
+  input  logic        retired,
+  input  logic [1:0]  mark_count,
+  output logic [12:0] out_rows,
+  output logic [12:0] in_rows
+);
+
+  localparam logic [9:0] REFERENCE_STEP = 10'd5;
+
+  // ROWS STARTED
+  // pix_sync follows the issue of the reference step by two cycles. The row counts from its
+  // pix_sync cycle until its last step moves it into out_rows_done.
+  logic started;
+
+  assign started  = step > REFERENCE_STEP && !issue_reference;
+  assign out_rows = out_rows_done + 13'(started);
+
+  // INPUT ROWS CLOSED
+  // Rows whose last pass ingest has closed are retired, retiring or still marked. Ingest keeps
+  // the last strip's counts until strip_start, so the field reads 0 from the copy of the set.
+  assign in_rows = opening ? 13'd0 : in_rows_done + 13'(retired) + 13'(mark_count);
+
+endmodule
diff -ruN a/rtl/ramus_sequencer.sv b/rtl/ramus_sequencer.sv
--- a/rtl/ramus_sequencer.sv	2026-12-26 01:49:42.416705612 +0000
+++ b/rtl/ramus_sequencer.sv	2026-12-26 01:49:48.722719731 +0000
@@ -25,6 +25,8 @@
   output logic [1:0]         irq_status,
   output logic [15:0]        err_count,
   output logic [15:0]        strip_count,
+  output logic [12:0]        position_out_rows,
+  output logic [12:0]        position_in_rows,
 
   // COPIED SET AND MAPS
   output logic [7:0]         tile_rows_m1,
@@ -39,6 +41,8 @@
   output logic               strip_active,
   output logic [12:0]        out_rows_done,
   input  logic [12:0]        in_rows_done,
+  input  logic               rows_retired,
+  input  logic [1:0]         rows_marked,
   input  logic               ingest_done,
   input  logic               tile_error,
 
@@ -537,6 +541,19 @@
     step_last_tile_row  <= issue_last_tile_row;
   end
 
+  // STRIP POSITION
+  ramus_position u_position (
+    .out_rows_done   (out_rows_done),
+    .step            (step),
+    .issue_reference (issue_reference),
+    .opening         (state == MAPS || strip_start),
+    .in_rows_done    (in_rows_done),
+    .retired         (rows_retired),
+    .mark_count      (rows_marked),
+    .out_rows        (position_out_rows),
+    .in_rows         (position_in_rows)
+  );
+
   // EVENTS, COUNTERS AND STICKY STATUS
   // The AXI clear lasts two clk cycles, and only its first cycle acts. The sample has no reset,
   // so a clear still high when the core leaves reset is not taken for a new one.
--- a/design.json	2026-12-26 01:49:42.418294856 +0000
+++ b/design.json	2026-12-26 01:50:08.104965279 +0000
@@ -7,6 +7,7 @@
     "rtl/ramus_clock_gate.sv",
     "rtl/ramus_reset_sync.sv",
     "rtl/ramus_axi_regs.sv",
+    "rtl/ramus_position.sv",
     "rtl/ramus_ingest.sv",
     "rtl/ramus_sequencer.sv",
     "rtl/ramus_window.sv",
