diff -ruN a/rtl/ramus_axi_regs.sv b/rtl/ramus_axi_regs.sv
--- a/rtl/ramus_axi_regs.sv	2026-12-27 00:31:34.814962521 +0000
+++ b/rtl/ramus_axi_regs.sv	2026-12-27 00:31:39.668374019 +0000
@@ -38,6 +38,7 @@
   input  logic        set_taken,
   input  logic        taken_generation,   // generation of the set the core took
   output logic [1:0]  irq_clear,
+  output logic        err_clear,          // high for one cycle after a write to ERR_COUNT
 
   input  logic        status_active,
   input  logic        status_ingest_done,
@@ -212,6 +213,16 @@
     end
   end
 
+  // ERROR COUNT CLEAR
+  // Any write to ERR_COUNT, whatever its data and strobes, clears the count. Like every register
+  // of the port, the clear's reset is synchronous.
+  always_ff @(posedge axi_aclk) begin
+    if (axi_rst)
+      err_clear <= 1'b0;
+    else
+      err_clear <= write_accept & (write_word == ADDR_ERR_COUNT);
+  end
+
   // READ CHANNEL
   logic        read_ready;
   logic        read_accept;
diff -ruN a/rtl/ramus_fru.sv b/rtl/ramus_fru.sv
--- a/rtl/ramus_fru.sv	2026-12-27 00:31:34.813212685 +0000
+++ b/rtl/ramus_fru.sv	2026-12-27 00:31:39.668806308 +0000
@@ -75,6 +75,7 @@
   logic        cfg_generation;
   logic        taken_generation;
   logic [1:0]  irq_clear;
+  logic        err_clear;
   logic        status_active;
   logic        status_ingest_done;
   logic [1:0]  irq_status;
@@ -120,6 +121,7 @@
     .set_taken          (set_taken),
     .taken_generation   (taken_generation),
     .irq_clear          (irq_clear),
+    .err_clear          (err_clear),
     .status_active      (status_active),
     .status_ingest_done (status_ingest_done),
     .irq_status         (irq_status),
@@ -180,6 +182,7 @@
     .set_taken          (set_taken),
     .taken_generation   (taken_generation),
     .irq_clear          (irq_clear),
+    .err_clear          (err_clear),
     .status_active      (status_active),
     .status_ingest_done (status_ingest_done),
     .irq_status         (irq_status),
diff -ruN a/rtl/ramus_sequencer.sv b/rtl/ramus_sequencer.sv
--- a/rtl/ramus_sequencer.sv	2026-12-27 00:31:34.815023254 +0000
+++ b/rtl/ramus_sequencer.sv	2026-12-27 00:31:39.669209132 +0000
@@ -20,6 +20,7 @@
   output logic               set_taken,
   output logic               taken_generation,
   input  logic [1:0]         irq_clear,
+  input  logic               err_clear,
   output logic               status_active,
   output logic               status_ingest_done,
   output logic [1:0]         irq_status,
@@ -199,6 +200,8 @@
   logic [12:0]       next_rows_needed;
   logic [1:0]        clear_previous;
   logic [1:0]        clear_pulse;
+  logic              err_clear_previous;
+  logic              err_clear_pulse;
   logic              strip_done;
   logic              tile_row_end;
   logic              last_row;
@@ -562,6 +565,12 @@
 
   assign clear_pulse = irq_clear & ~clear_previous;
 
+  // The ERR_COUNT clear is sampled in the same way, with no reset.
+  always_ff @(posedge clk)
+    err_clear_previous <= err_clear;
+
+  assign err_clear_pulse = err_clear & ~err_clear_previous;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       irq_status         <= '0;
@@ -572,7 +581,11 @@
       irq_status[0]      <= tile_error | (irq_status[0] & ~clear_pulse[0]);
       irq_status[1]      <= strip_done | (irq_status[1] & ~clear_pulse[1]);
       status_ingest_done <= ingest_done & strip_active & ~strip_start;
-      if (tile_error)
+      // ERR_COUNT holds at 0xFFFF. A clear sets it to 0, and a tile error in the clear's cycle
+      // is counted after it.
+      if (err_clear_pulse)
+        err_count <= {15'd0, tile_error};
+      else if (tile_error && err_count != 16'hFFFF)
         err_count <= err_count + 16'd1;
       if (strip_done)
         strip_count <= strip_count + 16'd1;
