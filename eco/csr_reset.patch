--- a/rtl/orbitar_wrs.sv
+++ b/rtl/orbitar_wrs.sv
@@ -88,6 +88,7 @@
         .csr_addr  (csr_addr),
         .csr_wdata (csr_wdata),
         .clk_smp   (clk_smp),
+        .rst_pin_n (rst_smp_n),
         .rst_smp_n (rst_n),
         .acc_rdata (acc_rdata),
         .csr_ack   (csr_ack),
--- a/rtl/wrs_csr_sync.sv
+++ b/rtl/wrs_csr_sync.sv
@@ -4,6 +4,12 @@
 // through two-flop synchronizers, and the acknowledge, the read data and the
 // synchronizers have no reset so that each side keeps seeing the other's true
 // level while one domain is in reset.
+//
+// The clk_smp reset reaches the unreset flops only through run_q, which the
+// reset pin clears directly. The register file's reset comes out of the
+// reset synchronizer, which the same pin clears, so the acknowledge sees the
+// reset before the read data can. The layout must keep that order
+// (make check-reset-order).
 module wrs_csr_sync (
     input  logic        reg_clk,
     input  logic        rst_reg_n,
@@ -15,6 +21,7 @@
     output logic [31:0] csr_rdata,
 
     input  logic        clk_smp,
+    input  logic        rst_pin_n,
     input  logic        rst_smp_n,
     input  logic [31:0] acc_rdata,
     output logic        acc_valid,
@@ -32,6 +39,7 @@
     logic [31:0] hold_wdata_q;
     logic        ack_seen;
     logic        req_sync;
+    logic        run_q;
     logic        ack_q;
     logic [31:0] rdata_smp_q;
 
@@ -91,7 +99,16 @@
         .q   (req_sync)
     );
 
-    assign acc_valid = req_sync && !ack_q && rst_smp_n;
+    // Open one edge after the synchronized reset ends. Its D is still low
+    // when the pin releases it, so the release needs no synchronizer.
+    always_ff @(posedge clk_smp or negedge rst_pin_n) begin
+        if (!rst_pin_n)
+            run_q <= 1'b0;
+        else
+            run_q <= rst_smp_n;
+    end
+
+    assign acc_valid = req_sync && !ack_q && run_q;
     assign acc_write = hold_write_q;
     assign acc_addr = hold_addr_q;
     assign acc_wdata = hold_wdata_q;
@@ -99,7 +116,7 @@
     // The acknowledge rises only for a performed access and follows the
     // request down even in reset, so it needs no reset of its own.
     always_ff @(posedge clk_smp) begin
-        ack_q <= req_sync && (ack_q || rst_smp_n);
+        ack_q <= req_sync && (ack_q || run_q);
     end
 
     // Read data, held until the next access
