diff -ruN a/tb/adapazari_intc_tb.sv b/tb/adapazari_intc_tb.sv
--- a/tb/adapazari_intc_tb.sv
+++ b/tb/adapazari_intc_tb.sv
@@ -238,6 +238,8 @@
     cfg_reset_off = NEVER;
     checks_on = 0;
     reset_axi_driver = 0;
+    ports_driver = 0;
+    ports_pause = 0;
     bist_window = 0;
     bist_began = -1;
     bist_ended = -1000;
@@ -311,12 +313,14 @@
       "reset_core": begin
         test_reset_core();
         test_reset_axi();
+        test_reset_ports();
       end
       "reset_cfg": test_reset_cfg();
       "ecc": test_ecc();
       "bist": test_bist();
       "tap": test_tap();
       "reset_axi": test_reset_axi();
+      "reset_ports": test_reset_ports();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     cycles(20);
diff -ruN a/tb/intc_tb_ports.svh b/tb/intc_tb_ports.svh
--- a/tb/intc_tb_ports.svh
+++ b/tb/intc_tb_ports.svh
@@ -48,6 +48,8 @@
   longint cfg_reset_off;
   bit checks_on;
   bit reset_axi_driver;
+  bit ports_driver;
+  bit ports_pause;
 
   // irq history for the latency run
   bit [31:0] irq_seen;
@@ -162,6 +164,7 @@
     if (checks_on && axi_rvalid && $isunknown({axi_rresp, axi_rdata})) fail($sformatf("unknown read data %b", axi_rdata));
 
     // Event ports
+    if (ports_driver) ports_pause = ports_paused(cycle + 1);
     for (int port = 0; port < 2; port++) begin
       ready = (port == 0) ? ev0_ready : ev1_ready;
       if (!event_busy[port]) begin
@@ -174,11 +177,11 @@
         end
       end
       if (port == 0) begin
-        ev0_valid = event_busy[0];
+        ev0_valid = event_busy[0] && !ports_pause;
         ev0_source = 11'(event_item[0].source);
         ev0_assert = event_item[0].assert_bit;
       end else begin
-        ev1_valid = event_busy[1];
+        ev1_valid = event_busy[1] && !ports_pause;
         ev1_source = 11'(event_item[1].source);
         ev1_assert = event_item[1].assert_bit;
       end
@@ -186,7 +189,7 @@
         if (core_reset_must(cycle) && ready) fail($sformatf("event port %0d ready in reset", port));
         else if (!ready && !core_reset_may(cycle) && !bist_window) fail($sformatf("event port %0d not ready", port));
       end
-      if (event_busy[port] && ready) begin
+      if (event_busy[port] && !ports_pause && ready) begin
         if (event_generate) events_in_window++;
         event_busy[port] = 0;
         event_taken[port] = cycle;
@@ -247,7 +250,7 @@
         request_busy = 1;
       end
     end
-    link_req_valid = request_busy;
+    link_req_valid = request_busy && !ports_pause;
     link_req_core = 5'(request_item.core);
     link_req_reg = request_item.index;
     link_req_write = request_item.write;
@@ -256,7 +259,7 @@
       if (core_reset_must(cycle) && link_req_ready) fail("link ready in reset");
       else if (!link_req_ready && !core_reset_may(cycle) && rsp_ready_run >= 16) fail("link not ready while responses flow");
     end
-    if (request_busy && link_req_ready) begin
+    if (request_busy && !ports_pause && link_req_ready) begin
       request_busy = 0;
       request_item.taken = cycle;
       request_open.push_back(request_item);
@@ -271,7 +274,9 @@
 
     // Configuration port at the falling edge before each rising edge of cfg_clk
     if (reset_axi_driver) reset_axi_cycle();
-    if (!cfg_clk && reset_axi_driver) reset_axi_tick();
+    if (ports_driver) ports_watch();
+    if (!cfg_clk && ports_driver) ports_axi_tick();
+    else if (!cfg_clk && reset_axi_driver) reset_axi_tick();
     else if (!cfg_clk) axi_tick();
   endfunction
 
diff -ruN a/tb/intc_tb_tests.svh b/tb/intc_tb_tests.svh
--- a/tb/intc_tb_tests.svh
+++ b/tb/intc_tb_tests.svh
@@ -1239,11 +1239,11 @@
   // ------------------------------------------------------------------------------------------
   // AXI port closed ahead of a core reset
 
-  // Latencies in clk edges. Edge S is the first edge after the pin change, and rst_n takes
-  // effect four edges after S.
+  // Latencies in clk edges. Edge S is the first edge after the pin change, rst_n takes
+  // effect four edges after S, and cfg_rst_n three cfg_clk edges after its own edge S.
   localparam int CORE_RESET_EDGES = 5;
   localparam int SAMPLE_TO_EFFECT = 4;
-  localparam int CFG_RESET_EDGES = 4;
+  localparam int CFG_RESET_EDGES = 6;
   localparam int RELEASE_GAP_CFG_LATER = 75;
   localparam int RELEASE_GAP_CORE_LATER = 3;
   localparam int INIT_CYCLES = 64;
@@ -1330,7 +1330,7 @@
 
   function automatic bit port_closed_at(longint edge_at);
     if (closing_core && edge_at > closing_last && edge_at < closing_open) return 1;
-    if (closing_cfg && edge_at > closing_cfg_edge && edge_at <= closing_cfg_open) return 1;
+    if (closing_cfg && edge_at >= closing_cfg_edge && edge_at <= closing_cfg_open) return 1;
     return 0;
   endfunction
 
@@ -1513,7 +1513,7 @@
     if (read_taken) channels = {channels, " ar"};
     if (port_closed_at(edge_at)) fail($sformatf("AXI handshake on%s at edge %0d while the port is closed (%s)", channels, edge_at, closing_reset_text()));
     if (closing_core && edge_at == closing_last) closing_last_hits[closing_phase]++;
-    if (closing_cfg && edge_at == closing_cfg_edge) closing_lost++;
+    if (closing_cfg && edge_at == closing_cfg_edge - 2) closing_lost++;
     if (past_closure(edge_at) && edge_at >= closing_open && !closing_reopened) begin
       closing_reopened = 1;
       if (edge_at - closing_open < closing_reopen_min) closing_reopen_min = edge_at - closing_open;
@@ -1522,17 +1522,17 @@
     if (read_taken && past_closure(edge_at)) closing_reopen_read = 1;
   endfunction
 
-  // Event ports and link as an independent mark of edge E
+  // Event ports and link as an independent mark of edge E: their last handshake is on E - 1
   function automatic void reset_axi_cycle();
     if (!closing_core) return;
-    if (cycle == closing_edge - 1) begin
+    if (cycle == closing_edge - 2) begin
       if (!ev0_ready || !ev1_ready || !link_req_ready)
-        fail($sformatf("ready of event ports and link %b%b%b in the cycle before edge E, which must still take transfers (%s)",
+        fail($sformatf("ready of event ports and link %b%b%b for edge E - 1, which must still take transfers (%s)",
                        ev0_ready, ev1_ready, link_req_ready, closing_reset_text()));
       if (ev0_valid || ev1_valid || link_req_valid) closing_lost_transfers++;
     end
-    if (cycle == closing_edge && (ev0_ready || ev1_ready || link_req_ready))
-      fail($sformatf("ready of event ports and link %b%b%b after edge E (%s)", ev0_ready, ev1_ready, link_req_ready,
+    if (cycle == closing_edge - 1 && (ev0_ready || ev1_ready || link_req_ready))
+      fail($sformatf("ready of event ports and link %b%b%b for edge E (%s)", ev0_ready, ev1_ready, link_req_ready,
                      closing_reset_text()));
   endfunction
 
@@ -1978,9 +1978,10 @@
 
     $display("reset-axi: handshakes on the last edge %0d (cycle ending on cfg_clk) and %0d (cycle beginning on it)",
              closing_last_hits[0], closing_last_hits[1]);
-    $display("reset-axi: %0d SLVERR answers, %0d answers held across edge E, %0d split writes, %0d event or link transfers on E",
+    $display("reset-axi: %0d SLVERR answers, %0d answers held across edge E, %0d split writes, %0d event or link transfers on E - 1",
              closing_slverr, closing_held_across, closing_split, closing_lost_transfers);
-    $display("reset-axi: %0d accesses lost on the cfg_rst_n edge, %0d dropped in flight", closing_lost, closing_dropped);
+    $display("reset-axi: %0d handshakes on the last edge before cfg_rst_n, %0d accesses dropped in flight", closing_lost,
+             closing_dropped);
     $display("reset-axi: first handshake %0d to %0d cycles after the earliest allowed edge", closing_reopen_min, closing_reopen_max);
     $display("reset-axi: one-cycle pulses, edge S on a cfg_clk edge and between: %0d and %0d accesses open across E, %0d and %0d SLVERR",
              closing_pulse_open[0], closing_pulse_open[1], closing_pulse_slverr[0], closing_pulse_slverr[1]);
@@ -1997,7 +1998,7 @@
     // Cases the attempts must reach
     if (closing_last_hits[0] == 0 || closing_last_hits[1] == 0) fail("reset-axi: no AXI handshake on the last allowed edge in some phase");
     if (closing_slverr == 0) fail("reset-axi: no access answered SLVERR across a core reset");
-    if (closing_lost == 0) fail("reset-axi: no handshake on the edge where cfg_rst_n takes effect");
+    if (closing_lost == 0) fail("reset-axi: no handshake on the last edge before cfg_rst_n takes effect");
     if (closing_pulse_slverr[0] == 0 || closing_pulse_slverr[1] == 0)
       fail("reset-axi: no SLVERR answer across a one-cycle rst_n pulse in some phase");
     if (closing_orders[1] == 0 || closing_orders[2] == 0) fail("reset-axi: both resets never released in some order");
@@ -2005,6 +2006,554 @@
   endtask
 
   // ------------------------------------------------------------------------------------------
+  // Every port closed from the edge where its reset takes effect until it opens again.
+  // Edges carry the value that cycle takes on them, so the tick in cycle n drives the
+  // handshakes of edge n + 1.
+
+  localparam int PORTS = 6;
+  localparam int PORT_EV0 = 0;
+  localparam int PORT_EV1 = 1;
+  localparam int PORT_LINK = 2;
+  localparam int PORT_AW = 3;
+  localparam int PORT_W = 4;
+  localparam int PORT_AR = 5;
+  localparam int CFG_SAMPLE_TO_EFFECT = 6;
+  localparam int PORTS_HOLD = 6;
+  localparam int PORTS_REOPEN_LIMIT = 300;
+
+  // The text gives the AXI port's opening after rst_n only as the end of the table
+  // initialization with the core side idle. Release 1.1 takes its first access on the first
+  // cfg_clk edge at least this many clk edges after the release takes effect, and 1.2 must
+  // open as 1.1 does.
+  localparam int AXI_OPEN_AFTER_CORE_RELEASE = 66;
+
+  // Offers around the closure
+  localparam int OFFER_BUSY = 0;
+  localparam int OFFER_AT_LAST = 1;
+  localparam int OFFER_AFTER_LAST = 2;
+
+  // Attempt
+  int ports_which;
+  bit ports_phase;
+  real ports_offset;
+  int ports_width;
+  int ports_offer;
+  bit ports_axi_read;
+  int ports_order;
+  bit ports_core;
+  bit ports_cfg;
+  bit ports_watching;
+  longint ports_fall;
+  longint ports_core_sample;
+  longint ports_core_effect;
+  longint ports_core_release;
+  longint ports_cfg_sample;
+  longint ports_cfg_effect;
+  longint ports_cfg_release;
+  longint ports_last [PORTS];
+  longint ports_open [PORTS];
+  bit ports_axi_exact;
+  bit ports_axi_reopened;
+  bit ports_axi_last_taken;
+  longint ports_resume_core;
+  longint ports_resume_axi;
+
+  // AXI driver
+  axi_access ports_write;
+  axi_access ports_read;
+  axi_access ports_writes_open [$];
+  axi_access ports_reads_open [$];
+  bit ports_read_since_write;
+  int ports_first_kind;
+
+  // Counts for the summary
+  int ports_attempts [3];
+  int ports_last_hits [PORTS];
+  int ports_open_hits [PORTS];
+  int ports_slverr;
+  longint ports_axi_late;
+  int ports_failures [PORTS][3];
+  bit ports_failed [PORTS];
+
+  function automatic string ports_name(int port);
+    string names [PORTS];
+    names = '{"ev0", "ev1", "link request", "AXI aw", "AXI w", "AXI ar"};
+    return names[port];
+  endfunction
+
+  function automatic string ports_context();
+    string reset_name;
+    string width;
+    string offer;
+    string side;
+    string text;
+    reset_name = "both";
+    if (ports_which == 0) reset_name = "rst_n";
+    if (ports_which == 1) reset_name = "cfg_rst_n";
+    side = "ends";
+    if (ports_phase) side = "begins";
+    width = "held";
+    if (ports_width > 0) width = $sformatf("%0d-cycle pulse", ports_width);
+    offer = "busy";
+    if (ports_offer == OFFER_AT_LAST) offer = "idle, offered from the last edge";
+    if (ports_offer == OFFER_AFTER_LAST) offer = "idle, offered after the last edge";
+    if (ports_offer != OFFER_BUSY && ports_axi_read) offer = {offer, ", AXI read"};
+    if (ports_offer != OFFER_BUSY && !ports_axi_read) offer = {offer, ", AXI write"};
+    text = $sformatf("reset %s, %s, pin fell %0.3f ns into cycle %0d, which %s on a cfg_clk edge, %s", reset_name, width,
+                     ports_offset, ports_fall, side, offer);
+    if (ports_which == 2 && ports_width == 0) text = {text, $sformatf(", release order %0d", ports_order)};
+    if (ports_core)
+      text = {text, $sformatf("; rst_n edge S %0d, E %0d, release takes effect on %s", ports_core_sample, ports_core_effect,
+                              ports_edge_text(ports_core_release))};
+    if (ports_cfg)
+      text = {text, $sformatf("; cfg_rst_n edge S %0d, E %0d, release takes effect on %s", ports_cfg_sample, ports_cfg_effect,
+                              ports_edge_text(ports_cfg_release))};
+    return text;
+  endfunction
+
+  function automatic string ports_edge_text(longint edge_at);
+    if (edge_at == NEVER) return "none yet";
+    return $sformatf("%0d", edge_at);
+  endfunction
+
+  // One line for the first fault of a port in an attempt, a count for the others
+  function automatic void ports_fail(int port, string text);
+    ports_failures[port][ports_which]++;
+    if (ports_failed[port]) return;
+    ports_failed[port] = 1;
+    fail($sformatf("reset_ports: port %s: %s, last edge %s, open from edge %s (%s)", ports_name(port), text,
+                   ports_edge_text(ports_last[port]), ports_edge_text(ports_open[port]), ports_context()));
+  endfunction
+
+  function automatic bit ports_closed(int port, longint edge_at);
+    return edge_at > ports_last[port] && edge_at < ports_open[port];
+  endfunction
+
+  function automatic bit ports_paused(longint edge_at);
+    return ports_offer != OFFER_BUSY && edge_at < ports_resume_core;
+  endfunction
+
+  // Event ports and link, handshakes on the coming clk edge
+  function automatic void ports_watch();
+    longint edge_at;
+    bit valid [3];
+    bit ready [3];
+    edge_at = cycle + 1;
+    if (!ports_watching) return;
+    valid = '{ev0_valid, ev1_valid, link_req_valid};
+    ready = '{ev0_ready, ev1_ready, link_req_ready};
+    for (int port = 0; port < 3; port++) begin
+      if (!ports_pause && !valid[port]) ports_fail(port, $sformatf("testbench offers nothing on edge %0d", edge_at));
+      if (!valid[port]) continue;
+      if (ready[port] && ports_closed(port, edge_at))
+        ports_fail(port, $sformatf("handshake on edge %0d while closed", edge_at));
+      if (!ready[port] && !ports_closed(port, edge_at))
+        ports_fail(port, $sformatf("offered and not ready on edge %0d outside its closure", edge_at));
+      if (ready[port] && edge_at == ports_last[port]) ports_last_hits[port]++;
+      if (ready[port] && edge_at == ports_open[port]) ports_open_hits[port]++;
+    end
+  endfunction
+
+  function automatic bit ports_axi_paused(longint edge_at);
+    return ports_offer != OFFER_BUSY && edge_at < ports_resume_axi;
+  endfunction
+
+  function automatic axi_access ports_new_access(bit write);
+    axi_access access;
+    access = new();
+    access.write = write;
+    access.address = ADDR_INFO;
+    access.data = $urandom();
+    access.strobe = 4'hf;
+    access.tag = axi_tag++;
+    return access;
+  endfunction
+
+  function automatic void ports_axi_answer(axi_access access, bit [1:0] response, bit [31:0] data, longint edge_at);
+    string what;
+    what = "read";
+    if (access.write) what = "write";
+    what = $sformatf("%s taken on edge %0d and answered on edge %0d", what, access.taken, edge_at);
+    access.done = 1;
+    if (response == SLVERR && ports_core) begin
+      ports_slverr++;
+      return;
+    end
+    if (response != OKAY) ports_fail(access.write ? PORT_W : PORT_AR, $sformatf("%s with response %0d", what, response));
+    else if (!access.write && data != INFO_VALUE) ports_fail(PORT_AR, $sformatf("%s with data %08x", what, data));
+  endfunction
+
+  // AXI port, handshakes on the coming cfg_clk edge. Reads are offered in every cycle and a
+  // write after each read taken, because a waiting write is always served first.
+  function automatic void ports_axi_tick();
+    longint edge_at;
+    bit taken [3];
+    bit offered;
+    bit any_taken;
+    string kind;
+    edge_at = cycle + 1;
+    kind = "write";
+    if (ports_axi_read) kind = "read";
+
+    // Responses, taken at once
+    axi_bready = 1;
+    axi_rready = 1;
+    if (axi_bvalid) begin
+      if (ports_writes_open.size() == 0) ports_fail(PORT_W, $sformatf("write response on edge %0d without a write", edge_at));
+      else ports_axi_answer(ports_writes_open.pop_front(), axi_bresp, 0, edge_at);
+    end
+    if (axi_rvalid) begin
+      if (ports_reads_open.size() == 0) ports_fail(PORT_AR, $sformatf("read response on edge %0d without a read", edge_at));
+      else ports_axi_answer(ports_reads_open.pop_front(), axi_rresp, axi_rdata, edge_at);
+    end
+    if (ports_cfg && edge_at > ports_cfg_effect && edge_at <= ports_cfg_release && (axi_bvalid || axi_rvalid))
+      ports_fail(axi_bvalid ? PORT_W : PORT_AR, $sformatf("response valid before edge %0d in the configuration reset", edge_at));
+
+    // Requests
+    if (!ports_axi_paused(edge_at)) begin
+      if (ports_write == null && ports_first_kind != 2 && (ports_read_since_write || ports_first_kind == 1)) begin
+        ports_write = ports_new_access(1);
+        ports_read_since_write = 0;
+      end
+      if (ports_read == null && ports_first_kind != 1) ports_read = ports_new_access(0);
+    end
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    axi_arvalid = 0;
+    if (ports_write != null) begin
+      axi_awvalid = !ports_write.address_sent;
+      axi_wvalid = !ports_write.data_sent;
+      axi_awaddr = ports_write.address;
+      axi_wdata = ports_write.data;
+      axi_wstrb = ports_write.strobe;
+    end
+    if (ports_read != null) begin
+      axi_arvalid = 1;
+      axi_araddr = ports_read.address;
+    end
+    taken = '{axi_awvalid && axi_awready, axi_wvalid && axi_wready, axi_arvalid && axi_arready};
+    offered = axi_awvalid || axi_wvalid || axi_arvalid;
+    any_taken = taken[0] || taken[1] || taken[2];
+
+    // Closure, the last edge and the first edge open
+    if (ports_watching) begin
+      for (int k = 0; k < 3; k++) begin
+        if (taken[k] && ports_closed(PORT_AW + k, edge_at))
+          ports_fail(PORT_AW + k, $sformatf("handshake on edge %0d while closed", edge_at));
+        if (taken[k] && edge_at == ports_last[PORT_AW + k]) ports_last_hits[PORT_AW + k]++;
+      end
+      if (any_taken && edge_at <= ports_last[PORT_AW] && edge_at >= ports_resume_axi) ports_axi_last_taken = 1;
+      if (ports_offer == OFFER_AT_LAST && edge_at == ports_last[PORT_AW] && !ports_axi_last_taken)
+        ports_fail(ports_axi_read ? PORT_AR : PORT_W,
+                   $sformatf("idle port offered a %s from edge %0d took nothing by its last edge %0d", kind,
+                             ports_resume_axi, edge_at));
+      if (edge_at >= ports_open[PORT_AW] && !ports_axi_reopened) begin
+        if (any_taken) begin
+          ports_axi_reopened = 1;
+          for (int k = 0; k < 3; k++) if (taken[k]) ports_open_hits[PORT_AW + k]++;
+          if (!ports_axi_exact && edge_at - ports_open[PORT_AW] > ports_axi_late) ports_axi_late = edge_at - ports_open[PORT_AW];
+          if (ports_axi_exact && edge_at != ports_open[PORT_AW])
+            ports_fail(taken[0] ? PORT_AW : taken[1] ? PORT_W : PORT_AR,
+                       $sformatf("first handshake after the closure on edge %0d, not on the first edge open", edge_at));
+        end else if (!offered) begin
+          ports_fail(PORT_AW, $sformatf("testbench offers nothing on edge %0d, the port open", edge_at));
+        end else if (edge_at == ports_open[PORT_AW] + PORTS_REOPEN_LIMIT) begin
+          ports_fail(PORT_AW, $sformatf("no handshake by edge %0d", edge_at));
+        end
+      end
+    end
+
+    // Channels taken
+    if (taken[0]) ports_write.address_sent = 1;
+    if (taken[1]) ports_write.data_sent = 1;
+    if (ports_write != null && ports_write.address_sent && ports_write.data_sent) begin
+      ports_write.taken = edge_at;
+      ports_writes_open.push_back(ports_write);
+      ports_write = null;
+      if (ports_first_kind == 1) ports_first_kind = 0;
+    end
+    if (taken[2]) begin
+      ports_read.taken = edge_at;
+      ports_reads_open.push_back(ports_read);
+      ports_read = null;
+      ports_read_since_write = 1;
+      if (ports_first_kind == 2) ports_first_kind = 0;
+    end
+
+    // cfg_rst_n takes effect on this edge: open accesses and a write half taken are dropped
+    if (ports_cfg && edge_at == ports_cfg_effect) begin
+      while (ports_writes_open.size() != 0) void'(ports_writes_open.pop_front());
+      while (ports_reads_open.size() != 0) void'(ports_reads_open.pop_front());
+      if (ports_write != null) begin
+        ports_write.address_sent = 0;
+        ports_write.data_sent = 0;
+      end
+    end
+  endfunction
+
+  function automatic bit ports_axi_idle();
+    if (ports_write != null || ports_read != null) return 0;
+    if (ports_writes_open.size() != 0 || ports_reads_open.size() != 0) return 0;
+    if (axi_bvalid || axi_rvalid) return 0;
+    return 1;
+  endfunction
+
+  // First cfg_clk edge at or after a clk edge. cfg_clk is the value after the current edge.
+  function automatic longint ports_cfg_edge_from(longint edge_at);
+    bit on_cfg;
+    on_cfg = ((edge_at - cycle) % 2 == 0) == cfg_clk;
+    return on_cfg ? edge_at : edge_at + 1;
+  endfunction
+
+  // Which 0 is rst_n alone, 1 cfg_rst_n alone, 2 both. Width 0 holds the pins low for
+  // PORTS_HOLD clk cycles, 1 and 2 are pulses of that many cycles of the reset's own clock.
+  // Phase 1 drops the pins in a clk cycle that begins on a cfg_clk edge.
+  task automatic reset_ports_attempt(int which, bit phase, real offset_ns, int width, int offer, bit axi_read, int order);
+    longint core_open;
+    longint cfg_open;
+    longint end_at;
+    request_t head;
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
+    ports_fall = cycle;
+    ports_core = (which != 1);
+    ports_cfg = (which != 0);
+    ports_core_sample = cycle + 1;
+    ports_core_effect = ports_core_sample + SAMPLE_TO_EFFECT;
+    ports_core_release = NEVER;
+    ports_cfg_sample = ports_cfg_edge_from(cycle + 1);
+    ports_cfg_effect = ports_cfg_sample + CFG_SAMPLE_TO_EFFECT;
+    ports_cfg_release = NEVER;
+    if (ports_core) begin
+      for (int port = 0; port < 3; port++) ports_last[port] = ports_core_effect - 1;
+      for (int port = 3; port < PORTS; port++) ports_last[port] = ports_cfg_edge_from(ports_core_effect) - 2;
+    end
+    if (ports_cfg)
+      for (int port = 3; port < PORTS; port++)
+        if (ports_cfg_effect - 2 < ports_last[port]) ports_last[port] = ports_cfg_effect - 2;
+    // Idle ports get their first offer on the last edge, or on the edge after it. A read
+    // starts one cfg_clk edge earlier, because the port may raise its read ready a cycle
+    // after the read valid.
+    if (offer != OFFER_BUSY) begin
+      ports_first_kind = axi_read ? 2 : 1;
+      ports_resume_core = ports_core ? ports_last[PORT_EV0] : ports_fall + 2;
+      ports_resume_axi = ports_last[PORT_AW] - (axi_read ? 2 : 0);
+      if (offer == OFFER_AFTER_LAST) begin
+        ports_resume_core += 1;
+        ports_resume_axi = ports_last[PORT_AW] + (axi_read ? 0 : 2);
+      end
+    end
+    ports_watching = 1;
+    ports_attempts[which]++;
+
+    // Pins fall
+    #(offset_ns - 0.01);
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
+      // Pulses: edge S alone, or S and the next edge, sample the pin low
+      if (ports_core) begin
+        #(width * period_ns);
+        rst_n = 1;
+        core_reset_off = cycle;
+        ports_core_release = ports_core_sample + width + SAMPLE_TO_EFFECT;
+        for (int port = 0; port < 3; port++) ports_open[port] = ports_core_release + 1;
+      end
+      if (ports_cfg) begin
+        #((ports_core ? width : 2 * width) * period_ns);
+        cfg_rst_n = 1;
+        cfg_reset_off = cycle;
+        ports_cfg_release = ports_cfg_sample + 2 * width + CFG_SAMPLE_TO_EFFECT;
+      end
+
+      // The link drops its requests and the model its state after edge E, which the
+      // tick's reset window does not reach for a pulse
+      if (ports_core) begin
+        while (cycle < ports_core_effect) @(negedge clk);
+        while (request_open.size() != 0) begin
+          head = request_open.pop_front();
+          if (head.keep) link_answer[head.tag] = 32'hdead_0000;
+        end
+        rsp_on_time = 1;
+        model_reset(cycle);
+        for (int c = 0; c < CORES; c++) held_xirr[c].delete();
+      end
+    end else begin
+      cycles(PORTS_HOLD);
+      @(negedge clk);
+      if (which == 2 && order == 2) begin
+        cfg_rst_n = 1;
+        cfg_reset_off = cycle;
+        ports_cfg_release = ports_cfg_edge_from(cycle + 1) + CFG_SAMPLE_TO_EFFECT;
+        cycles(RELEASE_GAP_CORE_LATER);
+        @(negedge clk);
+      end
+      if (ports_core) begin
+        rst_n = 1;
+        core_reset_off = cycle;
+        model_reset(cycle);
+        for (int c = 0; c < CORES; c++) held_xirr[c].delete();
+        ports_core_release = cycle + CORE_RESET_EDGES;
+        for (int port = 0; port < 3; port++) ports_open[port] = ports_core_release + 1;
+      end
+      if (which == 2 && order == 1) begin
+        cycles(RELEASE_GAP_CFG_LATER);
+        @(negedge clk);
+      end
+      if (which == 1 || (which == 2 && order != 2)) begin
+        cfg_rst_n = 1;
+        cfg_reset_off = cycle;
+        ports_cfg_release = ports_cfg_edge_from(cycle + 1) + CFG_SAMPLE_TO_EFFECT;
+      end
+    end
+
+    // Opening edges. An access that cfg_rst_n cut off may keep the core side busy past the
+    // release, so the AXI edge is exact only where the core side is known to be idle.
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
+    ports_offer = OFFER_BUSY;
+    ports_first_kind = 0;
+    ports_core = 0;
+    ports_cfg = 0;
+  endtask
+
+  task automatic test_reset_ports();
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
+    ports_axi_late = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      ports_last_hits[port] = 0;
+      ports_open_hits[port] = 0;
+      ports_failures[port] = '{0, 0, 0};
+    end
+    rsp_hold = 0;
+    rsp_stall_percent = 0;
+    closing_traffic = 1;
+    fork
+      reset_axi_feed();
+    join_none
+    ports_driver = 1;
+
+    // Case reset-ports: rst_n, cfg_rst_n and both, at each phase and point in the cycle,
+    // held and as one- and two-cycle pulses, with the ports busy and idle
+    attempt = 0;
+    for (int which = 0; which < 3; which++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int width = 0; width < 3; width++) begin
+          for (int position = 0; position < 3; position++) begin
+            reset_ports_attempt(which, phase, offsets[position], width, OFFER_BUSY, 0, attempt % 3);
+            attempt++;
+          end
+          for (int offer = OFFER_AT_LAST; offer <= OFFER_AFTER_LAST; offer++) begin
+            for (int axi_read = 0; axi_read < 2; axi_read++) begin
+              reset_ports_attempt(which, phase, offsets[(offer + axi_read) % 3], width, offer, axi_read, attempt % 3);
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
+    watchdog_cycles = cycle + 2000;
+
+    $display("reset-ports: %0d attempts of rst_n, %0d of cfg_rst_n, %0d of both", ports_attempts[0], ports_attempts[1],
+             ports_attempts[2]);
+    for (int port = 0; port < PORTS; port++)
+      $display("reset-ports: %s, handshakes on the last edge %0d, on the first edge open %0d, faults under rst_n %0d, cfg_rst_n %0d, both %0d",
+               ports_name(port), ports_last_hits[port], ports_open_hits[port], ports_failures[port][0], ports_failures[port][1],
+               ports_failures[port][2]);
+    $display("reset-ports: %0d AXI accesses answered SLVERR across rst_n", ports_slverr);
+    $display("reset-ports: AXI port open up to %0d cycles late where cfg_rst_n may leave the core side busy", ports_axi_late);
+
+    // Cases the attempts must reach
+    for (int port = 0; port < 3; port++)
+      if (ports_last_hits[port] == 0 || ports_open_hits[port] == 0)
+        fail($sformatf("reset-ports: port %s never took a transfer on its last edge or its first edge open", ports_name(port)));
+    if (ports_last_hits[PORT_AW] + ports_last_hits[PORT_W] + ports_last_hits[PORT_AR] == 0)
+      fail("reset-ports: the AXI port never took a transfer on its last edge");
+    for (int port = 3; port < PORTS; port++)
+      if (ports_open_hits[port] == 0) fail($sformatf("reset-ports: %s never taken on the first edge open", ports_name(port)));
+  endtask
+
+  // ------------------------------------------------------------------------------------------
   // ECC: corrected single errors, uncorrectable double errors, writes against the scrub
   task automatic test_ecc();
     bit [31:0] data;
