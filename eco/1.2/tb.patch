diff -ruN a/tb/adapazari_intc_tb.sv b/tb/adapazari_intc_tb.sv
--- a/tb/adapazari_intc_tb.sv
+++ b/tb/adapazari_intc_tb.sv
@@ -238,6 +238,7 @@
     cfg_reset_off = NEVER;
     checks_on = 0;
     reset_axi_driver = 0;
+    ports_monitor = 0;
     bist_window = 0;
     bist_began = -1;
     bist_ended = -1000;
@@ -311,12 +312,18 @@
       "reset_core": begin
         test_reset_core();
         test_reset_axi();
+        ports_monitor = 1;
+        test_reset_axi();
       end
       "reset_cfg": test_reset_cfg();
       "ecc": test_ecc();
       "bist": test_bist();
       "tap": test_tap();
       "reset_axi": test_reset_axi();
+      "reset_ports": begin
+        ports_monitor = 1;
+        test_reset_axi();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     cycles(20);
diff -ruN a/tb/intc_tb_ports.svh b/tb/intc_tb_ports.svh
--- a/tb/intc_tb_ports.svh
+++ b/tb/intc_tb_ports.svh
@@ -48,6 +48,7 @@
   longint cfg_reset_off;
   bit checks_on;
   bit reset_axi_driver;
+  bit ports_monitor;
 
   // irq history for the latency run
   bit [31:0] irq_seen;
@@ -271,6 +272,7 @@
 
     // Configuration port at the falling edge before each rising edge of cfg_clk
     if (reset_axi_driver) reset_axi_cycle();
+    if (reset_axi_driver && ports_monitor) reset_ports_cycle();
     if (!cfg_clk && reset_axi_driver) reset_axi_tick();
     else if (!cfg_clk) axi_tick();
   endfunction
diff -ruN a/tb/intc_tb_tests.svh b/tb/intc_tb_tests.svh
--- a/tb/intc_tb_tests.svh
+++ b/tb/intc_tb_tests.svh
@@ -1536,6 +1536,62 @@
                      closing_reset_text()));
   endfunction
 
+  // Per-port closure monitor of the reset_ports case
+
+  function automatic string ports_reset_name();
+    if (closing_core && closing_cfg && cfg_reset_off == NEVER) return "rst_n and cfg_rst_n";
+    if (closing_core && core_reset_on > cfg_reset_on) return "rst_n";
+    if (closing_cfg) return "cfg_rst_n";
+    return "rst_n";
+  endfunction
+
+  function automatic void ports_fail(string port, string text);
+    fail($sformatf("port %s, reset %s, phase %0d, width %0d, idle %0d: %s", port, ports_reset_name(), closing_phase,
+                   closing_pulse ? closing_width : 0, closing_idle, text));
+  endfunction
+
+  function automatic void reset_ports_cycle();
+    longint core_release;
+    longint edge_at;
+    string names [3];
+    bit taken [3];
+    bit offered [3];
+    bit ready [3];
+
+    // Event ports and link request, handshake in this cycle
+    names = '{"ev0", "ev1", "link request"};
+    taken = '{ev0_valid && ev0_ready, ev1_valid && ev1_ready, link_req_valid && link_req_ready};
+    offered = '{ev0_valid, ev1_valid, link_req_valid};
+    ready = '{ev0_ready, ev1_ready, link_req_ready};
+    core_release = (core_reset_off == NEVER) ? NEVER : core_reset_off + CORE_RESET_EDGES;
+    if (closing_core)
+      for (int k = 0; k < 3; k++) begin
+        if (taken[k] && cycle >= closing_edge && cycle <= core_release + 1)
+          ports_fail(names[k], $sformatf("handshake on edge %0d, edge E %0d, release %0d", cycle, closing_edge,
+                                         core_release));
+        if (k < 2 && core_release != NEVER && cycle == core_release + 2 && offered[k] && !ready[k])
+          ports_fail(names[k], $sformatf("not ready on edge %0d, first edge after opening", cycle));
+      end
+
+    // AXI channels, handshake on the coming cfg_clk edge
+    if (cfg_clk) return;
+    edge_at = cycle + 1;
+    names = '{"AXI aw", "AXI w", "AXI ar"};
+    taken = '{axi_awvalid && axi_awready, axi_wvalid && axi_wready, axi_arvalid && axi_arready};
+    offered = '{axi_awvalid, axi_wvalid, axi_arvalid};
+    ready = '{axi_awready, axi_wready, axi_arready};
+    for (int k = 0; k < 3; k++) begin
+      if (taken[k] && closing_core && edge_at > closing_last && edge_at < closing_open)
+        ports_fail(names[k], $sformatf("handshake on edge %0d, last allowed %0d, open from %0d", edge_at, closing_last,
+                                       closing_open));
+      if (taken[k] && closing_cfg && edge_at > closing_cfg_edge - 2 && edge_at < closing_open)
+        ports_fail(names[k], $sformatf("handshake on edge %0d, cfg_rst_n edge E %0d, open from %0d", edge_at,
+                                       closing_cfg_edge, closing_open));
+      if (closing_open != NEVER && edge_at == closing_open && offered[k] && !ready[k])
+        ports_fail(names[k], $sformatf("not ready on edge %0d, first edge after opening", edge_at));
+    end
+  endfunction
+
   // One cfg_clk cycle of the driver: inputs for the coming cfg_clk edge, handshakes on it
   function automatic void reset_axi_tick();
     longint edge_at;
