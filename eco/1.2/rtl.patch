diff -ruN a/rtl/adapazari_intc.sv b/rtl/adapazari_intc.sv
--- a/rtl/adapazari_intc.sv
+++ b/rtl/adapazari_intc.sv
@@ -73,7 +73,9 @@
   // Resets
   logic core_rst_n;
   logic core_rst_n_ahead;
+  logic core_rst_n_early;
   logic config_rst_n;
+  logic config_rst_n_early;
 
   // The core reset takes effect two cycles after the AXI port has seen it
   intc_reset_sync #(
@@ -83,15 +85,20 @@
     .rst_n_in    (rst_n),
     .test_mode   (test_mode),
     .rst_n_out   (core_rst_n),
-    .rst_n_ahead (core_rst_n_ahead)
+    .rst_n_ahead (core_rst_n_ahead),
+    .rst_n_early (core_rst_n_early)
   );
 
-  intc_reset_sync u_config_reset (
+  // One flop more, so that the AXI port closes a cycle before the configuration reset
+  intc_reset_sync #(
+    .HOLD_CYCLES (1)
+  ) u_config_reset (
     .clk         (cfg_clk),
     .rst_n_in    (cfg_rst_n),
     .test_mode   (test_mode),
     .rst_n_out   (config_rst_n),
-    .rst_n_ahead ()
+    .rst_n_ahead (),
+    .rst_n_early (config_rst_n_early)
   );
 
   // Event ports
@@ -110,6 +117,7 @@
   intc_event_port u_event_port0 (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .rst_n_early   (core_rst_n_early),
     .hold          (bist_active),
     .ev_valid      (ev0_valid),
     .ev_ready      (ev0_ready),
@@ -125,6 +133,7 @@
   intc_event_port u_event_port1 (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .rst_n_early   (core_rst_n_early),
     .hold          (bist_active),
     .ev_valid      (ev1_valid),
     .ev_ready      (ev1_ready),
@@ -366,6 +375,7 @@
   intc_link u_link (
     .clk                 (clk),
     .rst_n               (core_rst_n),
+    .rst_n_early         (core_rst_n_early),
     .link_req_valid      (link_req_valid),
     .link_req_ready      (link_req_ready),
     .link_req_core       (link_req_core),
@@ -473,6 +483,7 @@
   intc_axi_slave u_axi_slave (
     .clk            (cfg_clk),
     .rst_n          (config_rst_n),
+    .rst_n_early    (config_rst_n_early),
     .axi_awvalid    (axi_awvalid),
     .axi_awready    (axi_awready),
     .axi_awaddr     (axi_awaddr),
diff -ruN a/rtl/intc_axi_slave.sv b/rtl/intc_axi_slave.sv
--- a/rtl/intc_axi_slave.sv
+++ b/rtl/intc_axi_slave.sv
@@ -6,6 +6,7 @@
 module intc_axi_slave (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_n_early,
   input  logic        axi_awvalid,
   output logic        axi_awready,
   input  logic [15:0] axi_awaddr,
@@ -43,6 +44,7 @@
   logic bvalid_next;
   logic rvalid_next;
   logic idle_next;
+  logic port_open;
 
   assign aw_fire = axi_awvalid && axi_awready;
   assign w_fire = axi_wvalid && axi_wready;
@@ -55,6 +57,10 @@
   assign rvalid_next = (axi_rvalid && !axi_rready) || (access_done && !access_write);
   assign idle_next = !access_next && !bvalid_next && !rvalid_next;
 
+  // Closed a cycle ahead of the configuration reset, so that no handshake completes on its
+  // first edge
+  assign port_open = core_available && rst_n_early;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       data_held <= 1'b0;
@@ -69,9 +75,9 @@
       access_valid <= access_next;
       axi_bvalid <= bvalid_next;
       axi_rvalid <= rvalid_next;
-      axi_wready <= idle_next && !data_held_next && core_available;
-      axi_awready <= idle_next && data_held_next && core_available;
-      axi_arready <= idle_next && !data_held_next && core_available && axi_arvalid && !axi_wvalid;
+      axi_wready <= idle_next && !data_held_next && port_open;
+      axi_awready <= idle_next && data_held_next && port_open;
+      axi_arready <= idle_next && !data_held_next && port_open && axi_arvalid && !axi_wvalid;
     end
   end
 
diff -ruN a/rtl/intc_event_port.sv b/rtl/intc_event_port.sv
--- a/rtl/intc_event_port.sv
+++ b/rtl/intc_event_port.sv
@@ -5,6 +5,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_n_early,
   input  logic        hold,
   input  logic        ev_valid,
   input  logic [10:0] ev_source,
@@ -24,13 +25,14 @@
   logic [7:0]  source_octet;
   logic [1:0]  octet_in_row;
 
-  // Ready and input register
+  // Ready and input register. Ready falls a cycle ahead of the reset, so that no event
+  // is taken on the edge where the input register is cleared.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ev_ready <= 1'b0;
       capture_valid <= 1'b0;
     end else begin
-      ev_ready <= !hold;
+      ev_ready <= !hold && rst_n_early;
       capture_valid <= ev_valid && ev_ready;
     end
   end
diff -ruN a/rtl/intc_link.sv b/rtl/intc_link.sv
--- a/rtl/intc_link.sv
+++ b/rtl/intc_link.sv
@@ -11,6 +11,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_n_early,
   input  logic        link_req_valid,
   output logic        link_req_ready,
   input  logic [4:0]  link_req_core,
@@ -164,7 +165,7 @@
 
   // Request ready
   // Ready for the next cycle only while the queue has room for what it holds after this cycle,
-  // the request in the input register and one more request.
+  // the request in the input register and one more request, and never on the reset's first edge.
   logic queue_room;
 
   assign queue_room = ~entry_valid_next[RESPONSE_DEPTH-1]
@@ -174,7 +175,7 @@
     if (!rst_n) begin
       link_req_ready <= 1'b0;
     end else begin
-      link_req_ready <= queue_room;
+      link_req_ready <= queue_room && rst_n_early;
     end
   end
 
diff -ruN a/rtl/intc_reset_sync.sv b/rtl/intc_reset_sync.sv
--- a/rtl/intc_reset_sync.sv
+++ b/rtl/intc_reset_sync.sv
@@ -1,6 +1,7 @@
 // Reset synchronizer: both edges of the port reset pass two plain flops, bypassed in test mode.
 // HOLD_CYCLES more flops delay the domain's reset, and rst_n_ahead shows the synchronized reset
-// that many cycles ahead of it, so that a port on a divided clock can close in time.
+// that many cycles ahead of it, so that a port on a divided clock can close in time. rst_n_early
+// is the domain's reset one cycle ahead, for ready flops that must be low on its first edge.
 
 module intc_reset_sync #(
   parameter int HOLD_CYCLES = 0
@@ -9,7 +10,8 @@
   input  logic rst_n_in,
   input  logic test_mode,
   output logic rst_n_out,
-  output logic rst_n_ahead
+  output logic rst_n_ahead,
+  output logic rst_n_early
 );
 
   logic first_stage;
@@ -26,6 +28,7 @@
   if (HOLD_CYCLES == 0) begin : g_direct
     assign synchronized_n = first_stage;
     assign rst_n_ahead = second_stage;
+    assign rst_n_early = second_stage;
   end else begin : g_hold
     logic [HOLD_CYCLES-1:0] hold_stage;
 
@@ -40,6 +43,7 @@
     // edge alone still spans a cfg_clk edge before the domain's reset takes over
     assign synchronized_n = hold_stage[HOLD_CYCLES-1];
     assign rst_n_ahead = &hold_stage;
+    assign rst_n_early = synchronized_n;
   end
 
   always_ff @(posedge clk) begin
