--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -1,6 +1,7 @@
 module async_fifo #(
   parameter int WIDTH = 20,
-  parameter int DEPTH = 48
+  parameter int DEPTH = 48,
+  parameter bit PEER_CLEARS_WRITE_CODE = 1'b0
 ) (
   input  logic                         test_mode,
   input  logic                         scan_en,
@@ -76,6 +77,7 @@
   logic [INDEX_WIDTH-1:0]   wr_next_index;
   logic                     wr_next_lap;
   logic [POINTER_WIDTH-1:0] wr_code;
+  logic                     wr_code_rst_n;
 
   logic                     rd_peer_released;
   logic                     rd_peer_in_reset;
@@ -148,14 +150,27 @@
     if (!wr_rst_n) begin
       wr_index <= '0;
       wr_lap <= 1'b0;
-      wr_code <= '0;
     end else if (wr_flushing) begin
       wr_index <= '0;
       wr_lap <= 1'b0;
-      wr_code <= '0;
     end else if (wr_push) begin
       wr_index <= wr_next_index;
       wr_lap <= wr_next_lap;
+    end
+  end
+
+  // With PEER_CLEARS_WRITE_CODE the peer reset also clears the code at once, so a read side
+  // that leaves its reset while wr_clk is held still sees no words. The code reaches only the
+  // read side's synchronizer, which that reset clears as well. Index and lap keep the
+  // registered flush, so wr_free and the entry enables still change only at a wr_clk edge.
+  assign wr_code_rst_n = PEER_CLEARS_WRITE_CODE ? (wr_rst_n && wr_peer_released) : wr_rst_n;
+
+  always_ff @(posedge wr_clk or negedge wr_code_rst_n) begin
+    if (!wr_code_rst_n) begin
+      wr_code <= '0;
+    end else if (wr_flushing) begin
+      wr_code <= '0;
+    end else if (wr_push) begin
       wr_code <= encode(pointer_of(wr_next_lap, wr_next_index));
     end
   end
--- a/rtl/aal5_sar.sv
+++ b/rtl/aal5_sar.sv
@@ -180,7 +180,8 @@
 
   async_fifo #(
     .WIDTH(20),
-    .DEPTH(FIFO_DEPTH)
+    .DEPTH(FIFO_DEPTH),
+    .PEER_CLEARS_WRITE_CODE(1'b1)
   ) u_rx_fifo (
     .test_mode(test_mode),
     .scan_en(scan_en),
@@ -288,7 +289,8 @@
 
   async_fifo #(
     .WIDTH(52),
-    .DEPTH(FIFO_DEPTH)
+    .DEPTH(FIFO_DEPTH),
+    .PEER_CLEARS_WRITE_CODE(1'b1)
   ) u_pkt_in_fifo (
     .test_mode(test_mode),
     .scan_en(scan_en),
