diff -ruN a/rtl/adapazari_intc.sv b/rtl/adapazari_intc.sv
--- a/rtl/adapazari_intc.sv
+++ b/rtl/adapazari_intc.sv
@@ -72,20 +72,26 @@
 
   // Resets
   logic core_rst_n;
+  logic core_rst_n_ahead;
   logic config_rst_n;
 
-  intc_reset_sync u_core_reset (
-    .clk       (clk),
-    .rst_n_in  (rst_n),
-    .test_mode (test_mode),
-    .rst_n_out (core_rst_n)
+  // The core reset takes effect two cycles after the AXI port has seen it
+  intc_reset_sync #(
+    .HOLD_CYCLES (2)
+  ) u_core_reset (
+    .clk         (clk),
+    .rst_n_in    (rst_n),
+    .test_mode   (test_mode),
+    .rst_n_out   (core_rst_n),
+    .rst_n_ahead (core_rst_n_ahead)
   );
 
   intc_reset_sync u_config_reset (
-    .clk       (cfg_clk),
-    .rst_n_in  (cfg_rst_n),
-    .test_mode (test_mode),
-    .rst_n_out (config_rst_n)
+    .clk         (cfg_clk),
+    .rst_n_in    (cfg_rst_n),
+    .test_mode   (test_mode),
+    .rst_n_out   (config_rst_n),
+    .rst_n_ahead ()
   );
 
   // Event ports
@@ -500,6 +506,7 @@
     .cfg_rst_n        (config_rst_n),
     .clk              (clk),
     .rst_n            (core_rst_n),
+    .rst_n_ahead      (core_rst_n_ahead),
     .access_valid     (access_valid),
     .access_write     (access_write),
     .access_addr      (access_addr),
diff -ruN a/rtl/intc_cfg_bridge.sv b/rtl/intc_cfg_bridge.sv
--- a/rtl/intc_cfg_bridge.sv
+++ b/rtl/intc_cfg_bridge.sv
@@ -17,6 +17,7 @@
   output logic        core_available,
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_n_ahead,
   input  logic        bist_active,
   input  logic        init_busy,
   output logic        request_valid,
@@ -84,8 +85,11 @@
     end
   end
 
-  // init_busy is set by a core reset, so it also covers the core side being in reset
-  assign core_available = !init_busy && !bist_active && !core_busy;
+  // The AXI ready flops decide on one cfg_clk edge what the next one takes. rst_n_ahead
+  // falls two clk cycles before the core reset takes effect, so they close in time at either
+  // phase, even for a reset sampled on one edge alone; rst_n and then init_busy keep them
+  // closed without a gap to the end of the table initialization.
+  assign core_available = rst_n_ahead && rst_n && !init_busy && !bist_active && !core_busy;
 
   // Core side. The request toggle returns to 0 one cfg_clk edge into a configuration reset,
   // so the last-seen toggle is cleared while that reset is seen, or a reset of one cfg_clk
diff -ruN a/rtl/intc_reset_sync.sv b/rtl/intc_reset_sync.sv
--- a/rtl/intc_reset_sync.sv
+++ b/rtl/intc_reset_sync.sv
@@ -1,19 +1,49 @@
 // Reset synchronizer: both edges of the port reset pass two plain flops, bypassed in test mode.
+// HOLD_CYCLES more flops delay the domain's reset, and rst_n_ahead shows the synchronized reset
+// that many cycles ahead of it, so that a port on a divided clock can close in time.
 
-module intc_reset_sync (
+module intc_reset_sync #(
+  parameter int HOLD_CYCLES = 0
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
-  output logic rst_n_out
+  output logic rst_n_out,
+  output logic rst_n_ahead
 );
 
   logic first_stage;
+  logic synchronized_n;
   logic second_stage;
 
   // No asynchronous clear: assertion is synchronous too, so the clock must run
   always_ff @(posedge clk) begin
     first_stage <= rst_n_in;
-    second_stage <= first_stage;
+  end
+
+  // second_stage stays the flop that drives the domain's reset, so the hold
+  // flops go between the two synchronizer stages
+  if (HOLD_CYCLES == 0) begin : g_direct
+    assign synchronized_n = first_stage;
+    assign rst_n_ahead = second_stage;
+  end else begin : g_hold
+    logic [HOLD_CYCLES-1:0] hold_stage;
+
+    always_ff @(posedge clk) begin
+      hold_stage[0] <= first_stage;
+      for (int stage = 1; stage < HOLD_CYCLES; stage++) begin
+        hold_stage[stage] <= hold_stage[stage-1];
+      end
+    end
+
+    // Low while any hold flop is, so that a reset that the first stage sampled on one
+    // edge alone still spans a cfg_clk edge before the domain's reset takes over
+    assign synchronized_n = hold_stage[HOLD_CYCLES-1];
+    assign rst_n_ahead = &hold_stage;
+  end
+
+  always_ff @(posedge clk) begin
+    second_stage <= synchronized_n;
   end
 
   // Bypass built from kit cells. A behavioural mux lets synthesis add a
