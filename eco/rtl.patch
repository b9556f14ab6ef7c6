--- a/rtl/cluster_apb_registers.sv
+++ b/rtl/cluster_apb_registers.sv
@@ -56,7 +56,10 @@
 
   localparam logic [15:0] SCALE_RESET    = 16'h2E2B;
   localparam logic [6:0]  DILATION_RESET = 7'(LANES);
-  localparam logic [31:0] IDENTIFICATION = 32'hA7C1_0040 + 32'(LANES);
+  // Revision field, ID bits 11:8: 0 in release 1.1, 1 from the functional
+  // ECO that keeps the MBIST fail flags through an APB reset.
+  localparam logic [3:0]  REVISION       = 4'd1;
+  localparam logic [31:0] IDENTIFICATION = 32'hA7C1_0040 + 32'(LANES) + {20'd0, REVISION, 8'd0};
 
   // handshake states
   localparam logic [1:0] HANDSHAKE_IDLE    = 2'd0;
@@ -430,15 +433,17 @@
   // MBIST fail capture
   // --------------------------------------------------------------------------
   // The fail bits are static while done is high, so they are taken when the
-  // synchronized done rises.
+  // synchronized done rises. They are cleared while the synchronized done is
+  // low, and the APB reset leaves them, so whenever STATUS bit 3 reads 1 they
+  // hold the result of the last finished MBIST, also after presetn alone.
   always_ff @(posedge pclk) begin
     bist_done_previous <= bist_done_seen;
   end
 
   always_ff @(posedge pclk) begin
-    if (!apb_reset_n) begin
+    if (!bist_done_seen) begin
       fail_q <= '0;
-    end else if (bist_done_seen && !bist_done_previous) begin
+    end else if (!bist_done_previous) begin
       fail_q <= bist_fail;
     end
   end
