diff -ruN a/rtl/async_fifo.sv b/rtl/async_fifo.sv
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -7,7 +7,8 @@
 // it is alive and sees the other side alive.
 module async_fifo #(
   parameter int WIDTH = 18,
-  parameter int ADDR_BITS = 6
+  parameter int ADDR_BITS = 6,
+  parameter bit READ_POINTER_STAGE = 1'b0
 ) (
   input  logic                 wr_clk,
   input  logic                 wr_rst_n,
@@ -117,9 +118,24 @@
   );
 
   // write side pointers and free count
-  always_comb begin
-    for (int index = ADDR_BITS; index >= 0; index--) begin
-      rd_bin_at_wr[index] = ^(rd_gray_at_wr >> index);
+  // With READ_POINTER_STAGE the read pointer is decoded into a register of
+  // its own, which takes the Gray decode off the write path of a deep FIFO
+  // for one more cycle of lag in the free count.
+  if (READ_POINTER_STAGE) begin : g_read_pointer_stage
+    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
+      if (!wr_rst_n) begin
+        rd_bin_at_wr <= '0;
+      end else begin
+        for (int index = ADDR_BITS; index >= 0; index--) begin
+          rd_bin_at_wr[index] <= ^(rd_gray_at_wr >> index);
+        end
+      end
+    end
+  end else begin : g_read_pointer_decode
+    always_comb begin
+      for (int index = ADDR_BITS; index >= 0; index--) begin
+        rd_bin_at_wr[index] = ^(rd_gray_at_wr >> index);
+      end
     end
   end
 
diff -ruN a/rtl/bus_reset_sync.sv b/rtl/bus_reset_sync.sv
--- a/rtl/bus_reset_sync.sv
+++ b/rtl/bus_reset_sync.sv
@@ -0,0 +1,44 @@
+// Reset of a bus clock domain: rst_n asserts it at once, and a soft reset
+// from the core clock asserts it on this domain's clock. The soft level is
+// synchronized first and raises idle one edge before the reset, so the bus
+// outputs go idle at a clock edge, with the reset reaching them only after.
+module bus_reset_sync (
+  input  logic clk,
+  input  logic arst_n,
+  input  logic soft_level,
+  input  logic test_mode,
+  input  logic test_rst_n,
+  output logic idle,
+  output logic rst_n_out
+);
+
+  logic soft_meta;
+  logic soft_seen;
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
+      soft_meta <= 1'b0;
+      soft_seen <= 1'b0;
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+    end else begin
+      soft_meta <= soft_level;
+      soft_seen <= soft_meta;
+      stage1 <= ~soft_seen;
+      stage2 <= stage1;
+    end
+  end
+
+  assign idle = soft_seen;
+
+  // Scan controls the reset straight from the pin, as in reset_sync
+  sg13g2_mux2_1 u_bypass (
+    .A0 (stage2),
+    .A1 (test_rst_n),
+    .S  (test_mode),
+    .X  (rst_n_out)
+  );
+
+endmodule
diff -ruN a/rtl/cell_ingress.sv b/rtl/cell_ingress.sv
--- a/rtl/cell_ingress.sv
+++ b/rtl/cell_ingress.sv
@@ -5,6 +5,7 @@
 module cell_ingress (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        idle,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic        scan_en,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -16,7 +17,7 @@
   output logic        fifo_write,
   output logic [17:0] fifo_wdata,
   input  logic        fifo_open,
-  input  logic [6:0]  fifo_free,
+  input  logic [7:0]  fifo_free,
   input  logic        fifo_flush,
   input  logic        core_ready
 );
@@ -33,8 +34,8 @@
   logic [4:0]  cell_count;
   logic [4:0]  cell_count_next;
   logic [4:0]  words_owed;
-  logic [6:0]  words_reserved;
-  logic [6:0]  room;
+  logic [7:0]  words_reserved;
+  logic [7:0]  room;
   logic        core_ready_sync;
 
   // bus capture
@@ -59,7 +60,7 @@
   // After a reset, a flush or a word dropped for want of room we drop words up to the
   // next start of cell, so that the tail of a cut cell never reaches the core.
   assign word_taken = valid_q & (soc_q | ~hunting);
-  assign fifo_write = word_taken & (fifo_free != 7'd0);
+  assign fifo_write = word_taken & (fifo_free != 8'd0);
   assign fifo_wdata = {soc_q, parity_error, data_q};
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -98,8 +99,8 @@
   // those edges, and the promise then covers that cell and one more, so near the end
   // of a cell we reserve two whole cells.
   assign words_owed = CELL_WORDS - cell_count_next;
-  assign words_reserved = (words_owed <= 5'd1) ? 7'd54 + 7'(words_owed) : 7'd27 + 7'(words_owed);
-  assign room = fifo_free - 7'(word_taken);
+  assign words_reserved = (words_owed <= 5'd1) ? 8'd54 + 8'(words_owed) : 8'd27 + 8'(words_owed);
+  assign room = fifo_free - 8'(word_taken);
 
   sync_2ff u_core_ready_sync (
     .clk(clk),
@@ -109,11 +110,13 @@
   );
 
   // cell available
+  // A soft reset of this side lowers cb_clav through idle at a cb_clk edge,
+  // one edge before the reset itself clears the register.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cb_clav <= 1'b0;
     end else begin
-      cb_clav <= fifo_open & core_ready_sync & (fifo_free >= 7'(word_taken)) & (room >= words_reserved);
+      cb_clav <= ~idle & fifo_open & core_ready_sync & (fifo_free >= 8'(word_taken)) & (room >= words_reserved);
     end
   end
 
diff -ruN a/rtl/kwango_core.sv b/rtl/kwango_core.sv
--- a/rtl/kwango_core.sv
+++ b/rtl/kwango_core.sv
@@ -36,8 +36,10 @@
   logic        soft_pb;
   logic        soft_dp;
   logic        dp_arst_n;
-  logic        cb_arst_n;
-  logic        pb_arst_n;
+  logic        cb_soft;
+  logic        pb_soft;
+  logic        cb_idle;
+  logic        pb_idle;
   logic        core_rst_n;
   logic        dp_rst_n;
   logic        cb_rst_n;
@@ -45,9 +47,11 @@
 
   // The soft resets act only in function. In scan shift their registers
   // hold shifted data, which must not reset the synchronizers in the chains.
+  // The bus sides take their soft resets on their own clocks, so that the
+  // bus outputs change only at an edge of the bus clock.
   assign dp_arst_n = rst_n & ~(soft_dp & ~test_mode);
-  assign cb_arst_n = rst_n & ~(soft_cb & ~test_mode);
-  assign pb_arst_n = rst_n & ~(soft_pb & ~test_mode);
+  assign cb_soft = soft_cb & ~test_mode;
+  assign pb_soft = soft_pb & ~test_mode;
 
   reset_sync u_core_reset (
     .clk        (core_clk),
@@ -65,19 +69,23 @@
     .rst_n_out  (dp_rst_n)
   );
 
-  reset_sync u_cb_reset (
+  bus_reset_sync u_cb_reset (
     .clk        (cb_clk),
-    .arst_n     (cb_arst_n),
+    .arst_n     (rst_n),
+    .soft_level (cb_soft),
     .test_mode  (test_mode),
     .test_rst_n (rst_n),
+    .idle       (cb_idle),
     .rst_n_out  (cb_rst_n)
   );
 
-  reset_sync u_pb_reset (
+  bus_reset_sync u_pb_reset (
     .clk        (pb_clk),
-    .arst_n     (pb_arst_n),
+    .arst_n     (rst_n),
+    .soft_level (pb_soft),
     .test_mode  (test_mode),
     .test_rst_n (rst_n),
+    .idle       (pb_idle),
     .rst_n_out  (pb_rst_n)
   );
 
@@ -86,7 +94,7 @@
   logic        cell_write;
   logic [17:0] cell_wdata;
   logic        cell_wr_open;
-  logic [6:0]  cell_wr_free;
+  logic [7:0]  cell_wr_free;
   logic        cell_wr_flush;
   logic [17:0] cf_rdata;
   logic        cf_valid;
@@ -97,6 +105,7 @@
   cell_ingress u_ingress (
     .clk        (cb_clk),
     .rst_n      (cb_rst_n),
+    .idle       (cb_idle),
     .scan_en    (scan_en),
     .cb_data    (cb_data),
     .cb_soc     (cb_soc),
@@ -112,8 +121,9 @@
   );
 
   async_fifo #(
-    .WIDTH     (18),
-    .ADDR_BITS (6)
+    .WIDTH              (18),
+    .ADDR_BITS          (7),
+    .READ_POINTER_STAGE (1'b1)
   ) u_cell_fifo (
     .wr_clk   (cb_clk),
     .wr_rst_n (cb_rst_n),
@@ -413,6 +423,7 @@
     .clk        (pb_clk),
     .clk_fb     (pb_clk_fb),
     .rst_n      (pb_rst_n),
+    .idle       (pb_idle),
     .scan_en    (scan_en),
     .fifo_rdata (packet_rdata),
     .fifo_valid (packet_valid),
diff -ruN a/rtl/packet_egress.sv b/rtl/packet_egress.sv
--- a/rtl/packet_egress.sv
+++ b/rtl/packet_egress.sv
@@ -8,6 +8,7 @@
   input  logic        clk,
   input  logic        clk_fb,
   input  logic        rst_n,
+  input  logic        idle,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic        scan_en,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -50,11 +51,13 @@
   end
 
   // FIFO head
+  // A soft reset of this side stops the bus through idle at a pb_clk edge,
+  // one edge before the reset itself clears the output registers.
   assign head_sop = fifo_rdata[18];
   assign head_eop = fifo_rdata[17];
   assign head_mod = fifo_rdata[16];
-  assign send = fifo_valid & pa_q & (in_packet | head_sop);
-  assign discard = fifo_valid & ~in_packet & ~head_sop;
+  assign send = ~idle & fifo_valid & pa_q & (in_packet | head_sop);
+  assign discard = ~idle & fifo_valid & ~in_packet & ~head_sop;
   assign fifo_read = send | discard;
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -68,7 +68,7 @@
   localparam logic [2:0] ADDRESS_COUNTER_PAGE = 3'b001;
   localparam logic [2:0] ADDRESS_READ_CLEAR_PAGE = 3'b010;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B53_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4B53_0003;
   localparam logic [6:0] QUEUE_DEPTH = 7'(CQ_DEPTH);
 
   localparam logic [1:0] TABLE_MAPPING = 2'd0;
