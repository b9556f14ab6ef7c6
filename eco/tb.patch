--- a/tb/attn_cluster_tb.sv
+++ b/tb/attn_cluster_tb.sv
@@ -52,6 +52,10 @@
 
   localparam logic [31:0] SCALE_RESET  = 32'h0000_2E2B;
 
+  // register block revision, ID bits 11:8
+  localparam logic [3:0]  REVISION     = 4'd1;
+  localparam logic [31:0] ID_BASE      = 32'hA7C1_0040 | {20'h0, REVISION, 8'h0};
+
   // ==========================================================================
   // Ports and design
   // ==========================================================================
@@ -966,6 +970,10 @@
           end
         end
         OP_APB_READ: begin
+          // The model's programs expect ID at revision 0.
+          if (a[7:0] == REG_ID) begin
+            b = b + {20'h0, REVISION, 8'h0};
+          end
           apb_read(a[7:0], data);
           if (data !== b) begin
             fail($sformatf("%s operation %0d: read 0x%02h gave 0x%08h, expected 0x%08h", name, pc, a[7:0], data, b));
@@ -1047,9 +1055,12 @@
 
     apb_read(REG_ID, id);
     lanes = int'(id[3:0]);
-    if (id[31:16] !== 16'hA7C1 || id[7:4] !== 4'd4 || lanes < 2 || lanes > 4 || id[15:8] !== 8'h0) begin
+    if (id[31:16] !== 16'hA7C1 || id[7:4] !== 4'd4 || lanes < 2 || lanes > 4 || id[15:12] !== 4'h0) begin
       fail($sformatf("ID register 0x%08h", id));
     end
+    if (id[11:8] !== REVISION) begin
+      fail($sformatf("ID register 0x%08h: revision %0d, expected %0d", id, id[11:8], REVISION));
+    end
   endtask
 
   task automatic restore_defaults();
@@ -1278,7 +1289,7 @@
     start_ns = $rtoi($realtime / 1ns) + 1;
     window_start = $realtime;
     while ($realtime - window_start < 2500ns) begin
-      check_register(REG_ID, 32'hA7C1_0040 + lanes);
+      check_register(REG_ID, ID_BASE + lanes);
       check_register(REG_STATUS, 32'h0000_00F1, 32'h0000_00F7);
       check_register(REG_CONTROL, 32'hF);
       check_register(REG_SCALE, SCALE_RESET);
@@ -1716,7 +1727,7 @@
 
     // APB alive during the core reset
     phase = "APB access during rst_n";
-    check_register(REG_ID, 32'hA7C1_0040 + lanes);
+    check_register(REG_ID, ID_BASE + lanes);
     write_register(REG_SCALE, SCALE_RESET);
     check_register(REG_SCALE, SCALE_RESET);
     write_register(REG_MBIST_START, 32'h1, 1'b1);
@@ -1829,7 +1840,7 @@
     #(4.7ns);
     presetn = 1'b1;
     apb_cycle(1'b0, REG_ID, 32'h0, data, slverr, 1'b1);
-    if (data !== 32'hA7C1_0040 + lanes || slverr !== 1'b0) begin
+    if (data !== ID_BASE + lanes || slverr !== 1'b0) begin
       fail($sformatf("first APB read after presetn: ID 0x%08h pslverr %b", data, slverr));
     end
     apb_unlock();
@@ -1872,10 +1883,46 @@
         fail($sformatf("MBIST not done, STATUS 0x%08h", status));
       end
     end
+    check_fail_flags(failing);
+  endtask
+
+  task automatic check_fail_flags(input logic [MACROS-1:0] failing);
     check_register(REG_MBIST_FAIL0, failing[31:0]);
     check_register(REG_MBIST_FAIL1, {28'h0, failing[35:32]});
   endtask
 
+  // presetn alone, then STATUS, MBIST_FAIL0 and MBIST_FAIL1 back to back from
+  // the first transfer that the port takes after the release
+  task automatic apb_reset_then_read(input logic [31:0] status, input logic [MACROS-1:0] failing);
+    logic [7:0]  address [3];
+    logic [31:0] expected [3];
+    logic [31:0] mask [3];
+    logic [31:0] data [3];
+    logic        slverr [3];
+    address  = '{REG_STATUS, REG_MBIST_FAIL0, REG_MBIST_FAIL1};
+    expected = '{status, failing[31:0], {28'h0, failing[35:32]}};
+    mask     = '{32'h0000_000F, '1, '1};
+
+    apb_lock();
+    @(posedge pclk);
+    #(3.3ns);
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #(4.7ns);
+    presetn = 1'b1;
+    foreach (address[n]) begin
+      apb_cycle(1'b0, address[n], 32'h0, data[n], slverr[n], 1'b1);
+    end
+    apb_unlock();
+
+    foreach (address[n]) begin
+      if ((data[n] & mask[n]) !== (expected[n] & mask[n]) || slverr[n] !== 1'b0) begin
+        fail($sformatf("register 0x%02h read 0x%08h pslverr %b expected 0x%08h (mask 0x%08h) after presetn during %s",
+                       address[n], data[n], slverr[n], expected[n], mask[n], phase));
+      end
+    end
+  endtask
+
   // A core reset clears the done and idle flags at its first clk edge, and a
   // STATUS read samples them at the pclk edge that begins its setup phase.
   // rst_n falls 0.3 clk periods after a clk edge, so a read whose first
@@ -1903,20 +1950,26 @@
     #(clk_high_ps * 0.6 * 1ps);
     rst_n = 1'b0;
     check_register(REG_STATUS, read_before_edge ? 32'h0000_0009 : 32'h0, 32'h0000_00FD);
+
+    // done read low, so the fail flags read 0 from the next cycle on
+    if (!read_before_edge) begin
+      check_fail_flags('0);
+    end
     repeat (8) @(posedge clk);
     release_core_reset();
     repeat (40) @(posedge clk);
     settle();
     check_register(REG_STATUS, 32'h0000_0001, 32'h0000_00FF);
     check_errors(32'h0);
+    check_fail_flags('0);
   endtask
 
   // --------------------------------------------------------------------------
   // MBIST with a stuck bit from the memory model
   // --------------------------------------------------------------------------
-  // Exactly the faulty macros' fail flags are set. The flags are APB
-  // registers, so a core reset leaves them. presetn clears them and the
-  // error flags, while STATUS still shows the core's done flag.
+  // Exactly the faulty macros' fail flags are set. They read the last
+  // finished MBIST's result whenever STATUS shows done, also after presetn
+  // alone, and 0 after a core reset and while a run goes.
   task automatic run_mbist_fault();
     string             name;
     name_list_t        names;
@@ -1950,6 +2003,10 @@
       end
     end
 
+    phase = "fail flags after power-up";
+    check_register(REG_STATUS, 32'h0, 32'h0000_000C);
+    check_fail_flags('0);
+
     // every macro run through March C- once, the faulty ones flagged
     phase = "MBIST with a stuck bit";
     mark_enabled_edges();
@@ -1960,28 +2017,37 @@
 
     phase = "rst_n after a failing MBIST";
     reset_after_mbist(1'b0);
-    check_register(REG_MBIST_FAIL0, expected[31:0]);
-    check_register(REG_MBIST_FAIL1, {28'h0, expected[35:32]});
 
-    // The fail flags are taken when the synchronized done rises, which it
-    // does not do again after presetn, so they read 0 until the next MBIST.
     phase = "second MBIST with a stuck bit";
     write_register(REG_MBIST_START, 32'h1);
     wait_mbist_done(expected);
+
+    // the start clears the previous result
+    phase = "MBIST start after a failing MBIST";
+    write_register(REG_MBIST_START, 32'h1);
+    settle();
+    check_register(REG_STATUS, 32'h0000_0004, 32'h0000_000C);
+    check_fail_flags('0);
+    check_register(REG_STATUS, 32'h0000_0004, 32'h0000_000C);
+    wait_mbist_done(expected);
     write_register(REG_SEG0, seg_value(0, 0, lanes, 128), 1'b1);
     check_errors(ERROR_CONFIG);
 
     phase = "presetn after a failing MBIST";
-    @(posedge pclk);
-    #(3.3ns);
-    presetn = 1'b0;
-    repeat (3) @(posedge pclk);
-    #(4.7ns);
-    presetn = 1'b1;
-    check_register(REG_MBIST_FAIL0, 32'h0);
-    check_register(REG_MBIST_FAIL1, 32'h0);
+    apb_reset_then_read(32'h0000_0009, expected);
     check_errors(32'h0);
     check_register(REG_STATUS, 32'h0000_0009, 32'h0000_000F);
+    check_fail_flags(expected);
+
+    phase = "presetn during MBIST with a stuck bit";
+    // The reset comes about 1 us into the 2.4 us run.
+    write_register(REG_MBIST_START, 32'h1);
+    repeat (100) @(posedge pclk);
+    check_register(REG_STATUS, 32'h0000_0004, 32'h0000_000C);
+    apb_reset_then_read(32'h0000_0004, '0);
+    check_register(REG_STATUS, 32'h0000_0004, 32'h0000_000C);
+    wait_mbist_done(expected);
+    check_register(REG_STATUS, 32'h0000_0009, 32'h0000_000F);
   endtask
 
   task automatic run_mbist();
--- a/tb/attn_mbist_tb.sv
+++ b/tb/attn_mbist_tb.sv
@@ -14,6 +14,9 @@
   localparam logic [7:0] REG_MBIST_FAIL0 = 8'h18;
   localparam logic [7:0] REG_MBIST_FAIL1 = 8'h1C;
 
+  // register block revision, ID bits 11:8
+  localparam logic [3:0] REVISION        = 4'd1;
+
   localparam int  APB_WAIT_LIMIT = 2_000;
   localparam int  MACROS         = 36;
   localparam time DONE_LIMIT     = 100us;
@@ -227,6 +230,9 @@
     if (data[31:16] !== 16'hA7C1 || data[7:4] !== 4'd4) begin
       fail($sformatf("ID register 0x%08h", data));
     end
+    if (data[15:8] !== {4'h0, REVISION}) begin
+      fail($sformatf("ID register 0x%08h: revision %0d, expected %0d", data, data[11:8], REVISION));
+    end
     apb_read(REG_STATUS, "STATUS", status);
     if (status[3:0] !== 4'b0001) begin
       fail($sformatf("STATUS 0x%08h before the start, expected idle", status));
@@ -278,6 +284,26 @@
       fail($sformatf("fail flags 0x%09h, expected 0x%09h", flags, expected));
     end
 
+    // presetn alone keeps the result
+    @(posedge pclk);
+    #(3.3ns);
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #(4.7ns);
+    presetn = 1'b1;
+    $display("MBIST presetn alone after done");
+    apb_read(REG_STATUS, "STATUS", status);
+    if (status[3:0] !== 4'b1001) begin
+      fail($sformatf("STATUS 0x%08h after presetn, expected done and idle", status));
+    end
+    apb_read(REG_MBIST_FAIL0, "MBIST_FAIL0", data);
+    flags[31:0] = data;
+    apb_read(REG_MBIST_FAIL1, "MBIST_FAIL1", data);
+    flags[35:32] = data[3:0];
+    if (flags !== expected || data[31:4] !== '0) begin
+      fail($sformatf("fail flags 0x%09h after presetn, expected 0x%09h", flags, expected));
+    end
+
     $display("MBIST cycles %0d, simulated time %.1f ns", cycle, $realtime / 1ns);
     if (failed) begin
       $error("MBIST run failed");
