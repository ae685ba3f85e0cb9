diff -ruN a/tb/adapazari_intc_tb.sv b/tb/adapazari_intc_tb.sv
--- a/tb/adapazari_intc_tb.sv
+++ b/tb/adapazari_intc_tb.sv
@@ -314,6 +314,7 @@
         test_reset_core();
         test_reset_axi();
         test_reset_ports();
+        test_reset_test_mode();
       end
       "reset_cfg": test_reset_cfg();
       "ecc": test_ecc();
@@ -321,6 +322,7 @@
       "tap": test_tap();
       "reset_axi": test_reset_axi();
       "reset_ports": test_reset_ports();
+      "reset_test_mode": test_reset_test_mode();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     cycles(20);
diff -ruN a/tb/intc_tb_ports.svh b/tb/intc_tb_ports.svh
--- a/tb/intc_tb_ports.svh
+++ b/tb/intc_tb_ports.svh
@@ -58,7 +58,9 @@
     return at >= core_reset_on && at <= core_reset_off + 8;
   endfunction
 
+  // In test mode the reset acts on its first edge, and the test-mode case checks the ports itself
   function automatic bit core_reset_must(longint at);
+    if (test_mode) return 0;
     return at >= core_reset_on + 6 && at <= core_reset_off + 3;
   endfunction
 
diff -ruN a/tb/intc_tb_tests.svh b/tb/intc_tb_tests.svh
--- a/tb/intc_tb_tests.svh
+++ b/tb/intc_tb_tests.svh
@@ -2055,6 +2055,8 @@
   bit ports_axi_exact;
   bit ports_axi_reopened;
   bit ports_axi_last_taken;
+  bit ports_axi_need_address;
+  bit ports_axi_address_taken;
   longint ports_resume_core;
   longint ports_resume_axi;
 
@@ -2071,9 +2073,11 @@
   int ports_last_hits [PORTS];
   int ports_open_hits [PORTS];
   int ports_slverr;
+  int ports_last_slverr;
   longint ports_axi_late;
   int ports_failures [PORTS][3];
   bit ports_failed [PORTS];
+  string ports_case;
 
   function automatic string ports_name(int port);
     string names [PORTS];
@@ -2101,11 +2105,16 @@
     if (ports_offer != OFFER_BUSY && !ports_axi_read) offer = {offer, ", AXI write"};
     text = $sformatf("reset %s, %s, pin fell %0.3f ns into cycle %0d, which %s on a cfg_clk edge, %s", reset_name, width,
                      ports_offset, ports_fall, side, offer);
+    if (test_mode) text = {"test mode, ", text};
     if (ports_which == 2 && ports_width == 0) text = {text, $sformatf(", release order %0d", ports_order)};
-    if (ports_core)
+    if (ports_core && test_mode)
+      text = {text, $sformatf("; rst_n edge E %0d, R %s", ports_core_effect, ports_edge_text(ports_core_release))};
+    else if (ports_core)
       text = {text, $sformatf("; rst_n edge S %0d, E %0d, release takes effect on %s", ports_core_sample, ports_core_effect,
                               ports_edge_text(ports_core_release))};
-    if (ports_cfg)
+    if (ports_cfg && test_mode)
+      text = {text, $sformatf("; cfg_rst_n edge E %0d, R %s", ports_cfg_effect, ports_edge_text(ports_cfg_release))};
+    else if (ports_cfg)
       text = {text, $sformatf("; cfg_rst_n edge S %0d, E %0d, release takes effect on %s", ports_cfg_sample, ports_cfg_effect,
                               ports_edge_text(ports_cfg_release))};
     return text;
@@ -2121,7 +2130,7 @@
     ports_failures[port][ports_which]++;
     if (ports_failed[port]) return;
     ports_failed[port] = 1;
-    fail($sformatf("reset_ports: port %s: %s, last edge %s, open from edge %s (%s)", ports_name(port), text,
+    fail($sformatf("%s: port %s: %s, last edge %s, open from edge %s (%s)", ports_case, ports_name(port), text,
                    ports_edge_text(ports_last[port]), ports_edge_text(ports_open[port]), ports_context()));
   endfunction
 
@@ -2152,6 +2161,8 @@
       if (ready[port] && edge_at == ports_last[port]) ports_last_hits[port]++;
       if (ready[port] && edge_at == ports_open[port]) ports_open_hits[port]++;
     end
+    if (test_mode && ports_core && cycle >= ports_core_effect && cycle < ports_core_release && link_rsp_valid)
+      ports_fail(PORT_LINK, $sformatf("response valid after edge %0d, inside the core reset", cycle));
   endfunction
 
   function automatic bit ports_axi_paused(longint edge_at);
@@ -2175,6 +2186,10 @@
     if (access.write) what = "write";
     what = $sformatf("%s taken on edge %0d and answered on edge %0d", what, access.taken, edge_at);
     access.done = 1;
+    if (test_mode && ports_core && !ports_cfg && access.taken == ports_last[PORT_AW]) begin
+      if (response == SLVERR) ports_last_slverr++;
+      else ports_fail(access.write ? PORT_W : PORT_AR, $sformatf("%s with response %0d, not SLVERR", what, response));
+    end
     if (response == SLVERR && ports_core) begin
       ports_slverr++;
       return;
@@ -2243,6 +2258,10 @@
         if (taken[k] && edge_at == ports_last[PORT_AW + k]) ports_last_hits[PORT_AW + k]++;
       end
       if (any_taken && edge_at <= ports_last[PORT_AW] && edge_at >= ports_resume_axi) ports_axi_last_taken = 1;
+      if (taken[0] && edge_at <= ports_last[PORT_AW] && edge_at >= ports_resume_axi) ports_axi_address_taken = 1;
+      if (ports_offer == OFFER_AT_LAST && edge_at == ports_last[PORT_AW] && ports_axi_need_address && !ports_axi_address_taken)
+        ports_fail(PORT_AW, $sformatf("idle port offered a write from edge %0d took no write address by its last edge %0d",
+                                      ports_resume_axi, edge_at));
       if (ports_offer == OFFER_AT_LAST && edge_at == ports_last[PORT_AW] && !ports_axi_last_taken)
         ports_fail(ports_axi_read ? PORT_AR : PORT_W,
                    $sformatf("idle port offered a %s from edge %0d took nothing by its last edge %0d", kind,
@@ -2498,6 +2517,7 @@
       reset_axi_feed();
     join_none
     ports_driver = 1;
+    ports_case = "reset_ports";
 
     // Case reset-ports: rst_n, cfg_rst_n and both, at each phase and point in the cycle,
     // held and as one- and two-cycle pulses, with the ports busy and idle
@@ -2554,6 +2574,282 @@
   endtask
 
   // ------------------------------------------------------------------------------------------
+  // Test mode: both resets bypass their synchronizers, and every port closes and opens with
+  // the bypassed reset. Edge E is the first edge of the reset's own clock that samples the pin
+  // low, and edge R the first that samples it high again. The ports' closures reuse the
+  // reset-ports monitors with the edges of the test-mode table.
+
+  // Held resets last long enough for the core side to finish an access that it was serving
+  // when cfg_rst_n fell, so that the AXI port's first handshake after release is exact.
+  localparam int TEST_MODE_HOLD = 16;
+
+  // The edges are set this many cycles before the pins fall, so that an idle port's first
+  // offer, one cfg_clk edge ahead of its last edge, can come before the fall
+  localparam int TEST_MODE_LEAD = 4;
+
+  // The link drops its requests and the model its state on edge E. The tick's reset window
+  // is off in test mode, so the case does this itself.
+  task automatic test_mode_core_cleared();
+    request_t head;
+    while (cycle < ports_core_effect) @(negedge clk);
+    while (request_open.size() != 0) begin
+      head = request_open.pop_front();
+      if (head.keep) link_answer[head.tag] = 32'hdead_0000;
+    end
+    rsp_on_time = 1;
+    model_reset(cycle);
+    for (int c = 0; c < CORES; c++) held_xirr[c].delete();
+  endtask
+
+  // Arguments as reset_ports_attempt. Pulses are counted in cycles of the reset's own clock.
+  task automatic reset_test_mode_attempt(int which, bit phase, real offset_ns, int width, int offer, bit axi_read, int order);
+    longint core_open;
+    longint cfg_open;
+    longint end_at;
+    watchdog_cycles = cycle + 6000;
+    ports_which = which;
+    ports_phase = phase;
+    ports_offset = offset_ns;
+    ports_width = width;
+    ports_offer = OFFER_BUSY;
+    ports_axi_read = axi_read;
+    ports_order = order;
+    ports_core = 0;
+    ports_cfg = 0;
+    ports_axi_reopened = 0;
+    ports_axi_last_taken = 0;
+    ports_axi_exact = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      ports_last[port] = NEVER;
+      ports_open[port] = NEVER;
+      ports_failed[port] = 0;
+    end
+    cycles(12);
+
+    // Idle ports: no new offers until nothing is open
+    if (offer != OFFER_BUSY) begin
+      ports_resume_core = NEVER;
+      ports_resume_axi = NEVER;
+      ports_offer = offer;
+      while (!(ports_axi_idle() && request_open.size() == 0)) @(negedge clk);
+      cycles(3);
+    end
+
+    // Edges of the cycle in which the pins fall
+    @(posedge clk);
+    #0.01;
+    if (cfg_clk != phase) begin
+      @(posedge clk);
+      #0.01;
+    end
+    ports_fall = cycle + TEST_MODE_LEAD;
+    ports_core = (which != 1);
+    ports_cfg = (which != 0);
+    ports_core_sample = ports_fall + 1;
+    ports_core_effect = ports_fall + 1;
+    ports_core_release = NEVER;
+    ports_cfg_sample = ports_cfg_edge_from(ports_fall + 1);
+    ports_cfg_effect = ports_cfg_sample;
+    ports_cfg_release = NEVER;
+
+    // Last edges: E, and for the AXI port under rst_n the first cfg_clk edge at or after E,
+    // also for a one-cycle pulse that no cfg_clk edge samples low
+    if (ports_core) begin
+      for (int port = 0; port < 3; port++) ports_last[port] = ports_core_effect;
+      for (int port = 3; port < PORTS; port++) ports_last[port] = ports_cfg_edge_from(ports_core_effect);
+    end
+    if (ports_cfg)
+      for (int port = 3; port < PORTS; port++)
+        if (ports_cfg_effect < ports_last[port]) ports_last[port] = ports_cfg_effect;
+    // A write offered one cfg_clk edge early must have its address taken on the last edge,
+    // because the port takes write data first
+    ports_axi_need_address = offer == OFFER_AT_LAST && !axi_read && phase;
+    ports_axi_address_taken = 0;
+    if (offer != OFFER_BUSY) begin
+      ports_first_kind = axi_read ? 2 : 1;
+      ports_resume_core = ports_core ? ports_last[PORT_EV0] : ports_fall + 2;
+      ports_resume_axi = ports_last[PORT_AW] - ((axi_read || ports_axi_need_address) ? 2 : 0);
+      if (offer == OFFER_AFTER_LAST) begin
+        ports_resume_core += 1;
+        ports_resume_axi = ports_last[PORT_AW] + (axi_read ? 0 : 2);
+      end
+    end
+    ports_watching = 1;
+    ports_attempts[which]++;
+
+    // Pins fall
+    repeat (TEST_MODE_LEAD) @(posedge clk);
+    #(offset_ns);
+    if (ports_core) begin
+      rst_n = 0;
+      core_reset_on = cycle;
+      core_reset_off = NEVER;
+    end
+    if (ports_cfg) begin
+      cfg_rst_n = 0;
+      cfg_reset_on = cycle;
+      cfg_reset_off = NEVER;
+    end
+
+    if (width > 0) begin
+      if (ports_core) begin
+        #(width * period_ns);
+        rst_n = 1;
+        core_reset_off = cycle;
+        ports_core_release = ports_core_effect + width;
+        for (int port = 0; port < 3; port++) ports_open[port] = ports_core_release + 1;
+        test_mode_core_cleared();
+      end
+      if (ports_cfg) begin
+        #((ports_core ? width : 2 * width) * period_ns);
+        cfg_rst_n = 1;
+        cfg_reset_off = cycle;
+        ports_cfg_release = ports_cfg_effect + 2 * width;
+      end
+    end else begin
+      if (ports_core) test_mode_core_cleared();
+      cycles(TEST_MODE_HOLD);
+      @(negedge clk);
+      if (which == 2 && order == 2) begin
+        cfg_rst_n = 1;
+        cfg_reset_off = cycle;
+        ports_cfg_release = ports_cfg_edge_from(cycle + 1);
+        cycles(RELEASE_GAP_CORE_LATER);
+        @(negedge clk);
+      end
+      if (ports_core) begin
+        rst_n = 1;
+        core_reset_off = cycle;
+        model_reset(cycle);
+        for (int c = 0; c < CORES; c++) held_xirr[c].delete();
+        ports_core_release = cycle + 1;
+        for (int port = 0; port < 3; port++) ports_open[port] = ports_core_release + 1;
+      end
+      if (which == 2 && order == 1) begin
+        cycles(RELEASE_GAP_CFG_LATER);
+        @(negedge clk);
+      end
+      if (which == 1 || (which == 2 && order != 2)) begin
+        cfg_rst_n = 1;
+        cfg_reset_off = cycle;
+        ports_cfg_release = ports_cfg_edge_from(cycle + 1);
+      end
+    end
+
+    // Opening edges, exact where the core side is known to be idle
+    core_open = -1;
+    cfg_open = -1;
+    if (ports_core) core_open = ports_cfg_edge_from(ports_core_release + AXI_OPEN_AFTER_CORE_RELEASE);
+    if (ports_cfg) cfg_open = ports_cfg_release + 2;
+    for (int port = 3; port < PORTS; port++) ports_open[port] = (core_open > cfg_open) ? core_open : cfg_open;
+    ports_axi_exact = core_open > cfg_open || width == 0 || offer == OFFER_AFTER_LAST;
+
+    // Until every port has opened and taken its first transfer
+    end_at = ports_open[PORT_EV0];
+    if (!ports_core || ports_open[PORT_AW] > end_at) end_at = ports_open[PORT_AW];
+    while (cycle < end_at + 4 || !ports_axi_reopened) begin
+      if (cycle > ports_open[PORT_AW] + PORTS_REOPEN_LIMIT + 4) break;
+      @(negedge clk);
+    end
+    ports_watching = 0;
+    ports_axi_need_address = 0;
+    ports_offer = OFFER_BUSY;
+    ports_first_kind = 0;
+    ports_core = 0;
+    ports_cfg = 0;
+  endtask
+
+  task automatic test_reset_test_mode();
+    real offsets [3];
+    int attempt;
+    offsets = '{0.05, period_ns * 0.6, period_ns - 0.001};
+    ports_write = null;
+    ports_read = null;
+    ports_read_since_write = 1;
+    ports_first_kind = 0;
+    ports_offer = OFFER_BUSY;
+    ports_watching = 0;
+    ports_attempts = '{0, 0, 0};
+    ports_slverr = 0;
+    ports_last_slverr = 0;
+    ports_axi_late = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      ports_last_hits[port] = 0;
+      ports_open_hits[port] = 0;
+      ports_failures[port] = '{0, 0, 0};
+    end
+    rsp_hold = 0;
+    rsp_stall_percent = 0;
+    @(negedge clk);
+    test_mode = 1;
+    scan_en = 0;
+    cycles(4);
+    closing_traffic = 1;
+    fork
+      reset_axi_feed();
+    join_none
+    ports_driver = 1;
+    ports_case = "reset_test_mode";
+
+    // Case reset-test-mode: rst_n, cfg_rst_n and both in test mode, at each phase, held and
+    // as one- and two-cycle pulses, with the ports busy and idle
+    attempt = 0;
+    for (int which = 0; which < 3; which++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int width = 0; width < 3; width++) begin
+          for (int position = 0; position < 3; position++) begin
+            reset_test_mode_attempt(which, phase, offsets[position], width, OFFER_BUSY, 0, attempt % 3);
+            attempt++;
+          end
+          for (int offer = OFFER_AT_LAST; offer <= OFFER_AFTER_LAST; offer++) begin
+            for (int axi_read = 0; axi_read < 2; axi_read++) begin
+              reset_test_mode_attempt(which, phase, offsets[(offer + axi_read) % 3], width, offer, axi_read, attempt % 3);
+              attempt++;
+            end
+          end
+        end
+      end
+    end
+
+    // Drain
+    closing_traffic = 0;
+    @(posedge clk);
+    drop_queued();
+    ports_offer = OFFER_AT_LAST;
+    ports_resume_axi = NEVER;
+    while (!ports_axi_idle() && cycle < watchdog_cycles - 100) @(negedge clk);
+    ports_driver = 0;
+    ports_pause = 0;
+    ports_offer = OFFER_BUSY;
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    axi_arvalid = 0;
+    @(negedge clk);
+    test_mode = 0;
+    watchdog_cycles = cycle + 2000;
+
+    $display("reset-test-mode: %0d attempts of rst_n, %0d of cfg_rst_n, %0d of both", ports_attempts[0], ports_attempts[1],
+             ports_attempts[2]);
+    for (int port = 0; port < PORTS; port++)
+      $display("reset-test-mode: %s, handshakes on the last edge %0d, on the first edge open %0d, faults under rst_n %0d, cfg_rst_n %0d, both %0d",
+               ports_name(port), ports_last_hits[port], ports_open_hits[port], ports_failures[port][0], ports_failures[port][1],
+               ports_failures[port][2]);
+    $display("reset-test-mode: %0d AXI accesses answered SLVERR across rst_n, %0d of them taken on the last edge", ports_slverr,
+             ports_last_slverr);
+    $display("reset-test-mode: AXI port open up to %0d cycles late where cfg_rst_n may leave the core side busy", ports_axi_late);
+
+    // Cases the attempts must reach
+    for (int port = 0; port < 3; port++)
+      if (ports_last_hits[port] == 0 || ports_open_hits[port] == 0)
+        fail($sformatf("reset-test-mode: port %s never took a transfer on its last edge or its first edge open", ports_name(port)));
+    if (ports_last_hits[PORT_AW] + ports_last_hits[PORT_W] + ports_last_hits[PORT_AR] == 0)
+      fail("reset-test-mode: the AXI port never took a transfer on its last edge");
+    if (ports_last_slverr == 0) fail("reset-test-mode: no access taken on the AXI port's last edge under rst_n");
+    for (int port = 3; port < PORTS; port++)
+      if (ports_open_hits[port] == 0) fail($sformatf("reset-test-mode: %s never taken on the first edge open", ports_name(port)));
+  endtask
+
+  // ------------------------------------------------------------------------------------------
   // ECC: corrected single errors, uncorrectable double errors, writes against the scrub
   task automatic test_ecc();
     bit [31:0] data;
