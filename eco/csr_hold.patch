--- a/rtl/wrs_csr_sync.sv
+++ b/rtl/wrs_csr_sync.sv
@@ -10,6 +10,12 @@
 // reset synchronizer, which the same pin clears, so the acknowledge sees the
 // reset before the read data can. The layout must keep that order
 // (make check-reset-order).
+//
+// The reg_clk reset reaches the holding registers' load enable only through
+// flops without reset, at an edge. The holding registers load only at the
+// edge where the request rises, and only once the request, the acknowledge
+// and the clk_smp side's copy of the request, sent back through a third
+// synchronizer, are all low.
 module wrs_csr_sync (
     input  logic        reg_clk,
     input  logic        rst_reg_n,
@@ -32,7 +38,11 @@
 
     logic        req_pin_q;
     logic        req_q;
+    logic        req_d;
+    logic        pin_q;
+    logic        busy_q;
     logic        ack_sync;
+    logic        seen_sync;
     logic        idle;
     logic        hold_write_q;
     logic [7:0]  hold_addr_q;
@@ -45,7 +55,7 @@
 
     // reg_clk side
 
-    assign idle = !req_q && !ack_sync;
+    assign idle = !busy_q && !ack_sync && !seen_sync;
 
     always_ff @(posedge reg_clk or negedge rst_reg_n) begin
         if (!rst_reg_n)
@@ -54,9 +64,17 @@
             req_pin_q <= csr_req;
     end
 
-    // Access pins, frozen until the handshake is idle again
+    // Copies of the request pin and of req_q that the reset changes only at
+    // an edge
     always_ff @(posedge reg_clk) begin
-        if (idle) begin
+        pin_q <= csr_req && rst_reg_n;
+        busy_q <= req_d;
+    end
+
+    // Access pins, taken at the edge where the request rises and frozen until
+    // the handshake has returned to idle on both sides
+    always_ff @(posedge reg_clk) begin
+        if (pin_q && idle) begin
             hold_write_q <= csr_write;
             hold_addr_q <= csr_addr;
             hold_wdata_q <= csr_wdata;
@@ -64,13 +82,16 @@
     end
 
     // The request rises only from idle and falls with the host's request.
-    // After a reg_clk reset this makes a new access wait for a stale
-    // acknowledge to fall.
+    // After a reg_clk reset this makes a new access wait until a stale
+    // acknowledge and the clk_smp side's copy of the dropped request have
+    // fallen.
+    assign req_d = req_pin_q && (req_q || idle);
+
     always_ff @(posedge reg_clk or negedge rst_reg_n) begin
         if (!rst_reg_n)
             req_q <= 1'b0;
         else
-            req_q <= req_pin_q && (req_q || !ack_sync);
+            req_q <= req_d;
     end
 
     // Host acknowledge and read data
@@ -92,6 +113,12 @@
         .q   (ack_sync)
     );
 
+    wrs_sync u_seen_sync (
+        .clk (reg_clk),
+        .d   (req_sync),
+        .q   (seen_sync)
+    );
+
     // clk_smp side
     wrs_sync u_req_sync (
         .clk (clk_smp),
