diff -ruN a/tb/adapazari_intc_tb.sv b/tb/adapazari_intc_tb.sv
--- a/tb/adapazari_intc_tb.sv	2026-12-22 01:53:58.505215256 +0000
+++ b/tb/adapazari_intc_tb.sv	2026-12-22 01:53:58.507366623 +0000
@@ -237,6 +237,7 @@
     cfg_reset_on = 0;
     cfg_reset_off = NEVER;
     checks_on = 0;
+    reset_axi_driver = 0;
     bist_window = 0;
     bist_began = -1;
     bist_ended = -1000;
@@ -307,11 +308,15 @@
       "random": test_random(seed);
       "workload": test_workload();
       "latency": test_latency();
-      "reset_core": test_reset_core();
+      "reset_core": begin
+        test_reset_core();
+        test_reset_axi();
+      end
       "reset_cfg": test_reset_cfg();
       "ecc": test_ecc();
       "bist": test_bist();
       "tap": test_tap();
+      "reset_axi": test_reset_axi();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     cycles(20);
diff -ruN a/tb/intc_tb_ports.svh b/tb/intc_tb_ports.svh
--- a/tb/intc_tb_ports.svh	2026-12-22 01:53:58.505525406 +0000
+++ b/tb/intc_tb_ports.svh	2026-12-22 01:53:58.507419441 +0000
@@ -47,6 +47,7 @@
   longint cfg_reset_on;
   longint cfg_reset_off;
   bit checks_on;
+  bit reset_axi_driver;
 
   // irq history for the latency run
   bit [31:0] irq_seen;
@@ -56,7 +57,7 @@
   endfunction
 
   function automatic bit core_reset_must(longint at);
-    return at >= core_reset_on + 4 && at <= core_reset_off + 1;
+    return at >= core_reset_on + 6 && at <= core_reset_off + 3;
   endfunction
 
   function automatic bit cfg_reset_may(longint at);
@@ -269,7 +270,9 @@
     irq_seen |= irq;
 
     // Configuration port at the falling edge before each rising edge of cfg_clk
-    if (!cfg_clk) axi_tick();
+    if (reset_axi_driver) reset_axi_cycle();
+    if (!cfg_clk && reset_axi_driver) reset_axi_tick();
+    else if (!cfg_clk) axi_tick();
   endfunction
 
   function automatic void check_irq(int core);
diff -ruN a/tb/intc_tb_tests.svh b/tb/intc_tb_tests.svh
--- a/tb/intc_tb_tests.svh	2026-12-22 01:53:58.505602861 +0000
+++ b/tb/intc_tb_tests.svh	2026-12-22 01:53:58.507508388 +0000
@@ -1237,6 +1237,774 @@
   endtask
 
   // ------------------------------------------------------------------------------------------
+  // AXI port closed ahead of a core reset
+
+  // Latencies in clk edges. Edge S is the first edge after the pin change, and rst_n takes
+  // effect four edges after S.
+  localparam int CORE_RESET_EDGES = 5;
+  localparam int SAMPLE_TO_EFFECT = 4;
+  localparam int CFG_RESET_EDGES = 4;
+  localparam int RELEASE_GAP_CFG_LATER = 75;
+  localparam int RELEASE_GAP_CORE_LATER = 3;
+  localparam int INIT_CYCLES = 64;
+  localparam int REOPEN_LIMIT = 200;
+  localparam int RESPONSE_STALL_PERCENT = 25;
+  localparam int WRITTEN_FIRST = 600;
+  localparam int READ_FIRST = 700;
+  localparam int ENTRY_SET = 4;
+
+  class reset_axi_access extends axi_access;
+    longint address_edge;
+    longint data_edge;
+    longint presented;
+  endclass
+
+  // Driver state
+  reset_axi_access closing_write;
+  reset_axi_access closing_read;
+  reset_axi_access closing_write_queue [$];
+  reset_axi_access closing_read_queue [$];
+  reset_axi_access closing_writes_open [$];
+  reset_axi_access closing_reads_open [$];
+  bit closing_offer;
+  longint closing_offer_from;
+  bit closing_read_since_write;
+  bit closing_traffic;
+  int closing_serial;
+  bit closing_b_seen;
+  bit closing_b_stalled;
+  longint closing_b_presented;
+  bit [1:0] closing_b_last;
+  bit closing_r_seen;
+  bit closing_r_stalled;
+  longint closing_r_presented;
+  bit [1:0] closing_r_last;
+  bit [31:0] closing_r_last_data;
+
+  // Reset of the current attempt, as clk edge numbers
+  bit closing_core;
+  bit closing_core_done;
+  bit closing_phase;
+  bit closing_pulse;
+  int closing_width;
+  bit closing_idle;
+  longint closing_fall;
+  longint closing_sample;
+  longint closing_edge;
+  longint closing_last;
+  longint closing_kept_last;
+  longint closing_open;
+  bit closing_cfg;
+  longint closing_cfg_edge;
+  longint closing_cfg_open;
+  bit closing_reopened;
+  bit closing_reopen_read;
+  bit closing_reopen_write;
+
+  // Values each written entry may hold
+  bit [21:0] closing_allowed [ENTRY_SET][$];
+
+  // Counts for the summary
+  int closing_last_hits [2];
+  int closing_lost;
+  int closing_dropped;
+  int closing_slverr;
+  int closing_held_across;
+  int closing_split;
+  int closing_lost_transfers;
+  int closing_pulse_open [2];
+  int closing_pulse_slverr [2];
+  int closing_attempt_open;
+  int closing_orders [3];
+  int closing_kept_across;
+  longint closing_kept_latest [2];
+  longint closing_slverr_earliest [2];
+  longint closing_reopen_min;
+  longint closing_reopen_max;
+  int closing_idle_cases [2][2];
+  int closing_idle_ready [2];
+
+  function automatic longint next_cfg_edge();
+    return cfg_clk ? cycle + 2 : cycle + 1;
+  endfunction
+
+  function automatic bit port_closed_at(longint edge_at);
+    if (closing_core && edge_at > closing_last && edge_at < closing_open) return 1;
+    if (closing_cfg && edge_at > closing_cfg_edge && edge_at <= closing_cfg_open) return 1;
+    return 0;
+  endfunction
+
+  function automatic bit closing_core_closed(longint edge_at);
+    return closing_core && edge_at > closing_last && edge_at < closing_open;
+  endfunction
+
+  function automatic bit past_closure(longint edge_at);
+    return (closing_core && edge_at > closing_last) || (closing_cfg && edge_at > closing_cfg_edge);
+  endfunction
+
+  function automatic string closing_reset_text();
+    string text;
+    string how;
+    string width;
+    text = "";
+    how = "a cfg_clk edge";
+    if (closing_phase) how = "between cfg_clk edges";
+    width = "";
+    if (closing_pulse) width = $sformatf(" for %0d cycle%s", closing_width, closing_width == 1 ? "" : "s");
+    if (closing_idle) width = {width, " with the port idle"};
+    if (closing_core)
+      text = {$sformatf("rst_n fell in cycle %0d%s, edge S %0d is %s, so edge E is %0d, ", closing_fall, width,
+                        closing_sample, how, closing_edge),
+              $sformatf("the last handshake %0d and the last kept answer presented on %0d", closing_last, closing_kept_last)};
+    if (closing_core && closing_cfg) text = {text, "; "};
+    if (closing_cfg) text = {text, $sformatf("cfg_rst_n takes effect on edge %0d", closing_cfg_edge)};
+    return text;
+  endfunction
+
+  function automatic reset_axi_access closing_new_write();
+    reset_axi_access access;
+    int k;
+    access = new();
+    access.write = 1;
+    access.strobe = 4'hf;
+    access.tag = closing_serial++;
+    k = access.tag % ENTRY_SET;
+    if (access.tag % 2 == 0) begin
+      access.address = ADDR_INFO;
+      access.data = $urandom();
+    end else begin
+      access.address = ADDR_TABLE + 16'(4 * (WRITTEN_FIRST + k));
+      access.data = {10'h0, entry(8'h40 + access.tag % 64, access.tag % CORES, 1, 0, access.tag % 64)};
+    end
+    return access;
+  endfunction
+
+  function automatic reset_axi_access closing_new_read(bit [15:0] address);
+    reset_axi_access access;
+    access = new();
+    access.tag = closing_serial++;
+    access.address = address;
+    return access;
+  endfunction
+
+  function automatic bit [15:0] closing_traffic_address();
+    if (closing_serial % 3 == 0) return ADDR_INFO;
+    return ADDR_TABLE + 16'(4 * (READ_FIRST + closing_serial % ENTRY_SET));
+  endfunction
+
+  function automatic int closing_written_entry(bit [15:0] address);
+    int n;
+    if (address < ADDR_TABLE) return -1;
+    n = (address - ADDR_TABLE) >> 2;
+    if (n < WRITTEN_FIRST || n >= WRITTEN_FIRST + ENTRY_SET) return -1;
+    return n - WRITTEN_FIRST;
+  endfunction
+
+  // Taken on or before the last handshake, and its answer taken by the configuration side after
+  // edge E. That side presents an answer on the cfg_clk edge after the one that takes it, so an
+  // answer presented after the first cfg_clk edge after E was not taken by E.
+  function automatic bit closing_cut(reset_axi_access access);
+    return closing_core && access.taken <= closing_last && access.presented > closing_kept_last;
+  endfunction
+
+  function automatic void closing_note_open(reset_axi_access access);
+    if (!closing_core || access.taken > closing_last || access.presented < closing_edge) return;
+    closing_attempt_open++;
+    if (closing_pulse) closing_pulse_open[closing_phase]++;
+    if (!closing_cut(access) && access.response == OKAY) begin
+      closing_kept_across++;
+      if (access.presented - closing_edge > closing_kept_latest[closing_phase])
+        closing_kept_latest[closing_phase] = access.presented - closing_edge;
+    end
+    if (closing_cut(access) && access.response == SLVERR && access.presented - closing_edge < closing_slverr_earliest[closing_phase])
+      closing_slverr_earliest[closing_phase] = access.presented - closing_edge;
+    if (closing_pulse && closing_cut(access) && access.response == SLVERR) closing_pulse_slverr[closing_phase]++;
+  endfunction
+
+  // Address and data taken on either side of the closure, a case the text leaves open. The
+  // channel still owed stays offered through the closure.
+  function automatic bit closing_split_write(reset_axi_access access);
+    return closing_core && access.write && ((access.address_edge <= closing_last) != (access.data_edge <= closing_last));
+  endfunction
+
+  function automatic void closing_write_answered(reset_axi_access access);
+    int k;
+    string what;
+    what = $sformatf("write %04x taken on edge %0d, presented on edge %0d", access.address, access.taken, access.presented);
+    if (closing_core && access.presented < closing_edge && access.answered >= closing_edge) closing_held_across++;
+    closing_note_open(access);
+    if (closing_cut(access)) begin
+      if (access.response != SLVERR)
+        fail($sformatf("%s, after the first cfg_clk edge after E, answered %0d, expected SLVERR (%s)", what, access.response,
+                       closing_reset_text()));
+      else closing_slverr++;
+      return;
+    end
+    if (closing_split_write(access)) begin
+      closing_split++;
+      if (access.response == SLVERR) return;
+    end
+    if (access.response != OKAY) begin
+      fail($sformatf("%s answered %0d, expected OKAY (%s)", what, access.response, closing_reset_text()));
+      return;
+    end
+    k = closing_written_entry(access.address);
+    if (k < 0) return;
+
+    // Acted before the core reset, which the table initialization undoes
+    if (closing_core && closing_core_done && access.taken < closing_edge) return;
+    closing_allowed[k].delete();
+    closing_allowed[k].push_back(access.data[21:0]);
+  endfunction
+
+  function automatic void closing_read_answered(reset_axi_access access);
+    int k;
+    bit found;
+    bit [31:0] expected;
+    string what;
+    what = $sformatf("read %04x taken on edge %0d, presented on edge %0d", access.address, access.taken, access.presented);
+    if (closing_core && access.presented < closing_edge && access.answered >= closing_edge) closing_held_across++;
+    closing_note_open(access);
+    if (closing_cut(access)) begin
+      if (access.response != SLVERR)
+        fail($sformatf("%s, after the first cfg_clk edge after E, answered %0d, expected SLVERR (%s)", what, access.response,
+                       closing_reset_text()));
+      else closing_slverr++;
+      return;
+    end
+    if (access.response != OKAY) begin
+      fail($sformatf("%s answered %0d, expected OKAY (%s)", what, access.response, closing_reset_text()));
+      return;
+    end
+    k = closing_written_entry(access.address);
+    if (access.address == ADDR_INFO) begin
+      expected = INFO_VALUE;
+    end else if (k < 0) begin
+      expected = {4'h0, ecc_encode(RESET_DATA)};
+    end else begin
+      found = 0;
+      for (int i = 0; i < closing_allowed[k].size(); i++) begin
+        if (access.rdata == {4'h0, ecc_encode(closing_allowed[k][i])}) found = 1;
+      end
+      if (!found) fail($sformatf("%s returned %08x, which no write left there (%s)", what, access.rdata, closing_reset_text()));
+      closing_allowed[k].delete();
+      closing_allowed[k].push_back(access.rdata[21:0]);
+      return;
+    end
+    if (access.rdata != expected)
+      fail($sformatf("%s returned %08x, expected %08x (%s)", what, access.rdata, expected, closing_reset_text()));
+  endfunction
+
+  // A table write dropped by cfg_rst_n may still be finished on the core side
+  function automatic void closing_drop(reset_axi_access access);
+    int k;
+    access.aborted = 1;
+    access.done = 1;
+    closing_dropped++;
+    k = closing_written_entry(access.address);
+    if (access.write && k >= 0 && !closing_core) closing_allowed[k].push_back(access.data[21:0]);
+  endfunction
+
+  function automatic void closing_handshake(longint edge_at, bit address_taken, bit data_taken, bit read_taken);
+    string channels;
+    channels = "";
+    if (address_taken) channels = {channels, " aw"};
+    if (data_taken) channels = {channels, " w"};
+    if (read_taken) channels = {channels, " ar"};
+    if (port_closed_at(edge_at)) fail($sformatf("AXI handshake on%s at edge %0d while the port is closed (%s)", channels, edge_at, closing_reset_text()));
+    if (closing_core && edge_at == closing_last) closing_last_hits[closing_phase]++;
+    if (closing_cfg && edge_at == closing_cfg_edge) closing_lost++;
+    if (past_closure(edge_at) && edge_at >= closing_open && !closing_reopened) begin
+      closing_reopened = 1;
+      if (edge_at - closing_open < closing_reopen_min) closing_reopen_min = edge_at - closing_open;
+      if (edge_at - closing_open > closing_reopen_max) closing_reopen_max = edge_at - closing_open;
+    end
+    if (read_taken && past_closure(edge_at)) closing_reopen_read = 1;
+  endfunction
+
+  // Event ports and link as an independent mark of edge E
+  function automatic void reset_axi_cycle();
+    if (!closing_core) return;
+    if (cycle == closing_edge - 1) begin
+      if (!ev0_ready || !ev1_ready || !link_req_ready)
+        fail($sformatf("ready of event ports and link %b%b%b in the cycle before edge E, which must still take transfers (%s)",
+                       ev0_ready, ev1_ready, link_req_ready, closing_reset_text()));
+      if (ev0_valid || ev1_valid || link_req_valid) closing_lost_transfers++;
+    end
+    if (cycle == closing_edge && (ev0_ready || ev1_ready || link_req_ready))
+      fail($sformatf("ready of event ports and link %b%b%b after edge E (%s)", ev0_ready, ev1_ready, link_req_ready,
+                     closing_reset_text()));
+  endfunction
+
+  // One cfg_clk cycle of the driver: inputs for the coming cfg_clk edge, handshakes on it
+  function automatic void reset_axi_tick();
+    longint edge_at;
+    reset_axi_access access;
+    bit address_taken;
+    bit data_taken;
+    bit read_taken;
+    bit write_taken;
+    bit offered;
+    edge_at = cycle + 1;
+
+    // The table returns to its reset values from edge E on
+    if (closing_core && !closing_core_done && edge_at >= closing_edge) begin
+      closing_core_done = 1;
+      for (int k = 0; k < ENTRY_SET; k++) begin
+        closing_allowed[k].delete();
+        closing_allowed[k].push_back(RESET_DATA);
+      end
+    end
+
+    // Closed port
+    if (port_closed_at(edge_at) && (axi_awready || axi_wready || axi_arready))
+      fail($sformatf("AXI ready %b%b%b before edge %0d while the port is closed (%s)", axi_awready, axi_wready, axi_arready,
+                     edge_at, closing_reset_text()));
+    if (closing_cfg && edge_at > closing_cfg_edge && edge_at <= closing_cfg_open && (axi_bvalid || axi_rvalid))
+      fail($sformatf("AXI response valid before edge %0d in the configuration reset (%s)", edge_at, closing_reset_text()));
+
+    // Idle port on the last allowed edge
+    if (closing_idle && edge_at == closing_last) begin
+      if (closing_write != null || closing_read != null || closing_writes_open.size() != 0 || closing_reads_open.size() != 0 ||
+          axi_bvalid || axi_rvalid)
+        fail($sformatf("AXI port not idle on the last allowed edge %0d: write %0d, read %0d, %0d writes and %0d reads open, bvalid %b, rvalid %b (%s)",
+                       edge_at, closing_write != null, closing_read != null, closing_writes_open.size(), closing_reads_open.size(),
+                       axi_bvalid, axi_rvalid, closing_reset_text()));
+      if (axi_awready && axi_wready && axi_arready) closing_idle_ready[closing_phase]++;
+    end
+
+    // Requests. Reads are offered in every cycle, and a write after each read, because a
+    // waiting write is always served first and would hold the reads off. While the core reset
+    // holds the port closed, a write is offered in every cycle too.
+    if (closing_write == null) begin
+      if (closing_write_queue.size() != 0) begin
+        closing_write = closing_write_queue.pop_front();
+      end else if (closing_offering(edge_at) && (closing_read_since_write || closing_core_closed(edge_at))) begin
+        closing_write = closing_new_write();
+        closing_read_since_write = 0;
+      end
+    end
+    if (closing_read == null) begin
+      if (closing_read_queue.size() != 0) closing_read = closing_read_queue.pop_front();
+      else if (closing_offering(edge_at)) closing_read = closing_new_read(closing_traffic_address());
+    end
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    axi_arvalid = 0;
+    if (closing_write != null) begin
+      axi_awvalid = !closing_write.address_sent;
+      axi_wvalid = !closing_write.data_sent;
+      axi_awaddr = closing_write.address;
+      axi_wdata = closing_write.data;
+      axi_wstrb = closing_write.strobe;
+    end
+    if (closing_read != null) begin
+      axi_arvalid = 1;
+      axi_araddr = closing_read.address;
+    end
+
+    address_taken = axi_awvalid && axi_awready;
+    data_taken = axi_wvalid && axi_wready;
+    read_taken = axi_arvalid && axi_arready;
+    if (address_taken || data_taken || read_taken) closing_handshake(edge_at, address_taken, data_taken, read_taken);
+    if (closing_offering(edge_at) && closing_core_closed(edge_at) && edge_at >= closing_edge) begin
+      offered = 0;
+      if (closing_write != null)
+        offered = axi_arvalid && (axi_awvalid || closing_write.address_sent) && (axi_wvalid || closing_write.data_sent);
+      if (!offered)
+        fail($sformatf("testbench offers no access on some channel at edge %0d in the closure (%s)", edge_at,
+                       closing_reset_text()));
+    end
+    if (address_taken) begin
+      closing_write.address_sent = 1;
+      closing_write.address_edge = edge_at;
+    end
+    if (data_taken) begin
+      closing_write.data_sent = 1;
+      closing_write.data_edge = edge_at;
+    end
+    write_taken = 0;
+    if (closing_write != null) write_taken = closing_write.address_sent && closing_write.data_sent;
+    if (write_taken) begin
+      closing_write.taken = edge_at;
+      if (past_closure(edge_at)) closing_reopen_write = 1;
+      if (closing_cfg && edge_at == closing_cfg_edge) begin
+        closing_write.aborted = 1;
+        closing_write.done = 1;
+      end else begin
+        closing_writes_open.push_back(closing_write);
+      end
+      closing_write = null;
+    end
+    if (read_taken) begin
+      closing_read_since_write = 1;
+      closing_read.taken = edge_at;
+      closing_read.address_sent = 1;
+      if (closing_cfg && edge_at == closing_cfg_edge) begin
+        closing_read.aborted = 1;
+        closing_read.done = 1;
+      end else begin
+        closing_reads_open.push_back(closing_read);
+      end
+      closing_read = null;
+    end
+
+    // Write response
+    axi_bready = ($urandom_range(99) >= RESPONSE_STALL_PERCENT);
+    if (closing_b_stalled && (!axi_bvalid || axi_bresp != closing_b_last))
+      fail($sformatf("write response changed before it was taken (%s)", closing_reset_text()));
+    if (axi_bvalid && !closing_b_seen) begin
+      closing_b_seen = 1;
+      closing_b_presented = cycle - 1;
+    end
+    closing_b_stalled = axi_bvalid && !axi_bready;
+    closing_b_last = axi_bresp;
+    if (axi_bvalid && axi_bready) begin
+      closing_b_seen = 0;
+      if (closing_writes_open.size() == 0) begin
+        fail($sformatf("write response on edge %0d without a write (%s)", edge_at, closing_reset_text()));
+      end else begin
+        access = closing_writes_open.pop_front();
+        access.response = axi_bresp;
+        access.answered = edge_at;
+        access.presented = closing_b_presented;
+        access.done = 1;
+        closing_write_answered(access);
+      end
+    end
+
+    // Read response
+    axi_rready = ($urandom_range(99) >= RESPONSE_STALL_PERCENT);
+    if (closing_r_stalled && (!axi_rvalid || axi_rresp != closing_r_last || axi_rdata != closing_r_last_data))
+      fail($sformatf("read response changed before it was taken (%s)", closing_reset_text()));
+    if (axi_rvalid && !closing_r_seen) begin
+      closing_r_seen = 1;
+      closing_r_presented = cycle - 1;
+    end
+    closing_r_stalled = axi_rvalid && !axi_rready;
+    closing_r_last = axi_rresp;
+    closing_r_last_data = axi_rdata;
+    if (axi_rvalid && axi_rready) begin
+      closing_r_seen = 0;
+      if (closing_reads_open.size() == 0) begin
+        fail($sformatf("read response on edge %0d without a read (%s)", edge_at, closing_reset_text()));
+      end else begin
+        access = closing_reads_open.pop_front();
+        access.response = axi_rresp;
+        access.rdata = axi_rdata;
+        access.answered = edge_at;
+        access.presented = closing_r_presented;
+        access.done = 1;
+        closing_read_answered(access);
+      end
+    end
+
+    // cfg_rst_n takes effect on this edge, and the port forgets every access it holds
+    if (closing_cfg && edge_at == closing_cfg_edge) begin
+      while (closing_writes_open.size() != 0) closing_drop(closing_writes_open.pop_front());
+      while (closing_reads_open.size() != 0) closing_drop(closing_reads_open.pop_front());
+      if (closing_write != null) begin
+        if (closing_write.address_sent || closing_write.data_sent) begin
+          closing_write.aborted = 1;
+          closing_write.done = 1;
+          closing_write = null;
+        end
+      end
+      closing_b_seen = 0;
+      closing_r_seen = 0;
+      closing_b_stalled = 0;
+      closing_r_stalled = 0;
+    end
+  endfunction
+
+  task automatic reset_axi_feed();
+    int source;
+    int core;
+    source = 0;
+    core = 0;
+    while (closing_traffic) begin
+      for (int port = 0; port < 2; port++) begin
+        if (event_queue[port].size() < 2) begin
+          post_event(port, 900 + source, 1);
+          source = (source + 1) % 64;
+        end
+      end
+      if (request_queue.size() < 2) begin
+        void'(link_post(core, (core % 2) ? REG_MFRR : REG_POLL, core % 2, 32'hff, 0));
+        core = (core + 1) % CORES;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // Written with != and || because the simulator evaluates a handle compared with null and ANDed
+  // with a negated bit wrongly, which ended the wait for an idle port with an access still offered.
+  function automatic bit closing_port_idle();
+    if (closing_write != null || closing_read != null) return 0;
+    if (closing_writes_open.size() != 0 || closing_reads_open.size() != 0) return 0;
+    if (axi_bvalid || axi_rvalid) return 0;
+    return 1;
+  endfunction
+
+  function automatic bit closing_offering(longint edge_at);
+    return closing_offer && edge_at >= closing_offer_from;
+  endfunction
+
+  function automatic bit closing_table_read_taken();
+    foreach (closing_reads_open[i])
+      if (closing_reads_open[i].address >= ADDR_TABLE && closing_reads_open[i].taken >= cycle - 1) return 1;
+    return 0;
+  endfunction
+
+  // Mode 0 rst_n alone, 1 rst_n and cfg_rst_n together, 2 cfg_rst_n alone, 3 rst_n low for one
+  // clk cycle, 4 and 5 rst_n low for one and two clk cycles with the AXI port idle. Phase 1
+  // drops the pins in a clk cycle that begins on a cfg_clk edge, so edge S lies between cfg_clk
+  // edges, and phase 0 in one that ends on a cfg_clk edge. Order applies to mode 1: 0 releases
+  // both pins together, 1 releases rst_n first and 2 cfg_rst_n first.
+  task automatic reset_axi_attempt(int mode, bit phase, real offset_ns, int lead, int order);
+    reset_axi_access access;
+    request_t head;
+    longint limit;
+    longint core_open;
+    watchdog_cycles = cycle + 5000;
+    closing_reopened = 0;
+    closing_open = NEVER;
+    closing_reopen_read = 0;
+    closing_reopen_write = 0;
+    closing_attempt_open = 0;
+    closing_pulse = 0;
+    closing_width = 0;
+    closing_idle = 0;
+    closing_offer = 1;
+    closing_offer_from = 0;
+    closing_traffic = 1;
+    fork
+      reset_axi_feed();
+    join_none
+    cycles(24 + lead);
+
+    // The pulse falls a set time after a table read is taken, so that an access is open across
+    // edge E
+    if (mode == 3) begin
+      while (!closing_table_read_taken()) @(negedge clk);
+      cycles(lead / 2);
+    end
+
+    // An access held by the port can keep its ready outputs low and hide a gap in the closure.
+    // Offers stop until every access is answered, and start again on the first edge after the
+    // last allowed handshake.
+    if (mode >= 4) begin
+      closing_offer = 0;
+      while (!closing_port_idle()) @(negedge clk);
+      cycles(2);
+    end
+
+    // Pins fall at the chosen point of a clk cycle
+    @(posedge clk);
+    #0.01;
+    if (cfg_clk != phase) begin
+      @(posedge clk);
+      #0.01;
+    end
+    #(offset_ns - 0.01);
+    if (mode != 2) begin
+      rst_n = 0;
+      core_reset_on = cycle;
+      core_reset_off = NEVER;
+      closing_fall = cycle;
+      closing_phase = cfg_clk;
+      closing_pulse = (mode >= 3);
+      closing_width = (mode == 5) ? 2 : 1;
+      closing_idle = (mode >= 4);
+      closing_sample = cycle + 1;
+      closing_edge = closing_sample + SAMPLE_TO_EFFECT;
+      closing_last = closing_edge - (cfg_clk ? 1 : 2);
+      closing_kept_last = closing_edge + (cfg_clk ? 1 : 2);
+      closing_open = NEVER;
+      closing_core_done = 0;
+      closing_core = 1;
+      if (closing_idle) begin
+        closing_offer_from = closing_last + 1;
+        closing_offer = 1;
+        closing_idle_cases[closing_width - 1][closing_phase]++;
+      end
+    end
+    if (mode == 1 || mode == 2) begin
+      cfg_rst_n = 0;
+      cfg_reset_on = cycle;
+      cfg_reset_off = NEVER;
+      closing_cfg_edge = next_cfg_edge() + CFG_RESET_EDGES;
+      closing_cfg_open = NEVER;
+      closing_cfg = 1;
+    end
+
+    // A one-cycle pulse stands for a two-cycle pulse that came so close to a clk edge that the
+    // first synchronizer stage saw it low on one edge only. Edge S alone samples it low. A
+    // two-cycle pulse is sampled low on edges S and S + 1.
+    if (mode >= 3) begin
+      #(closing_width * period_ns);
+      rst_n = 1;
+      core_reset_off = cycle;
+      core_open = cycle + CORE_RESET_EDGES + INIT_CYCLES;
+
+      // The pulse ends before the window in which the port monitor drops the link requests, so
+      // drop them and reset the model here, after edge E with every port not ready
+      while (cycle < closing_edge) @(negedge clk);
+      while (request_open.size() != 0) begin
+        head = request_open.pop_front();
+        if (head.keep) link_answer[head.tag] = 32'hdead_0000;
+      end
+      rsp_on_time = 1;
+      model_reset(cycle);
+      for (int c = 0; c < CORES; c++) held_xirr[c].delete();
+      closing_open = core_open;
+    end else begin
+      cycles(6);
+
+      // Release at the falling edge, in the chosen order
+      if (mode == 1) closing_orders[order]++;
+      @(negedge clk);
+      if (mode == 1 && order == 2) begin
+        cfg_rst_n = 1;
+        cfg_reset_off = cycle;
+        closing_cfg_open = next_cfg_edge() + CFG_RESET_EDGES;
+        cycles(RELEASE_GAP_CORE_LATER);
+        @(negedge clk);
+      end
+      if (mode != 2) begin
+        rst_n = 1;
+        core_reset_off = cycle;
+        model_reset(cycle);
+        for (int c = 0; c < CORES; c++) held_xirr[c].delete();
+        closing_open = cycle + CORE_RESET_EDGES + INIT_CYCLES;
+      end
+      if (mode == 1 && order == 1) begin
+        cycles(RELEASE_GAP_CFG_LATER);
+        @(negedge clk);
+      end
+      if (mode == 2 || (mode == 1 && order != 2)) begin
+        cfg_rst_n = 1;
+        cfg_reset_off = cycle;
+        closing_cfg_open = next_cfg_edge() + CFG_RESET_EDGES;
+      end
+      if (mode == 2) closing_open = closing_cfg_open + 1;
+      if (mode == 1 && closing_cfg_open + 1 > closing_open) closing_open = closing_cfg_open + 1;
+    end
+
+    // A read and a write held through the closure are taken in the first cycle the port opens
+    limit = closing_open + REOPEN_LIMIT;
+    while (!(closing_reopen_read && closing_reopen_write) && cycle < limit) @(negedge clk);
+    if (!(closing_reopen_read && closing_reopen_write))
+      fail($sformatf("AXI port not open again %0d cycles after edge %0d (read taken %0d, write taken %0d; %s)", REOPEN_LIMIT,
+                     closing_open, closing_reopen_read, closing_reopen_write, closing_reset_text()));
+    closing_offer = 0;
+    closing_traffic = 0;
+    @(posedge clk);
+    drop_queued();
+    while (!(closing_write == null && closing_read == null && closing_writes_open.size() == 0 && closing_reads_open.size() == 0
+             && closing_write_queue.size() == 0 && closing_read_queue.size() == 0) && cycle < limit + 400) @(negedge clk);
+    if (closing_writes_open.size() != 0 || closing_reads_open.size() != 0)
+      fail($sformatf("%0d writes and %0d reads never answered (%s)", closing_writes_open.size(), closing_reads_open.size(),
+                     closing_reset_text()));
+    if (mode == 3 && closing_attempt_open == 0)
+      fail($sformatf("no access open across edge E of the one-cycle rst_n pulse (%s)", closing_reset_text()));
+
+    // No write taken before the reset shows after it
+    for (int k = 0; k < ENTRY_SET; k++) begin
+      access = closing_new_read(ADDR_TABLE + 16'(4 * (WRITTEN_FIRST + k)));
+      closing_read_queue.push_back(access);
+    end
+    while (!access.done && cycle < limit + 800) @(negedge clk);
+    if (!access.done) fail("read-back of the written entries not answered");
+    closing_core = 0;
+    closing_cfg = 0;
+    closing_pulse = 0;
+    closing_idle = 0;
+    cycles(4);
+  endtask
+
+  task automatic test_reset_axi();
+    real offsets [3];
+    offsets = '{0.05, period_ns / 2.0, period_ns - 0.001};
+    closing_write = null;
+    closing_read = null;
+    closing_read_since_write = 1;
+    closing_serial = 0;
+    closing_core = 0;
+    closing_cfg = 0;
+    closing_b_seen = 0;
+    closing_r_seen = 0;
+    closing_b_stalled = 0;
+    closing_r_stalled = 0;
+    closing_last_hits = '{0, 0};
+    closing_lost = 0;
+    closing_dropped = 0;
+    closing_slverr = 0;
+    closing_held_across = 0;
+    closing_split = 0;
+    closing_lost_transfers = 0;
+    closing_pulse_open = '{0, 0};
+    closing_pulse_slverr = '{0, 0};
+    closing_orders = '{0, 0, 0};
+    closing_kept_across = 0;
+    closing_kept_latest = '{-1, -1};
+    closing_slverr_earliest = '{NEVER, NEVER};
+    closing_pulse = 0;
+    closing_reopen_min = NEVER;
+    closing_reopen_max = -NEVER;
+    closing_idle_cases = '{'{0, 0}, '{0, 0}};
+    closing_idle_ready = '{0, 0};
+    closing_idle = 0;
+    closing_width = 0;
+    for (int k = 0; k < ENTRY_SET; k++) closing_allowed[k].push_back(RESET_DATA);
+    reset_axi_driver = 1;
+
+    // Case reset-axi-core, reset-axi-both, reset-axi-cfg, reset-axi-pulse, reset-axi-idle-pulse:
+    // each pin phase and point in the cycle, four traffic leads (two with the port idle), and in
+    // reset-axi-both every release order
+    for (int mode = 0; mode < 6; mode++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int position = 0; position < 3; position++) begin
+          for (int lead = 0; lead < 8; lead += (mode >= 4) ? 4 : 2)
+            reset_axi_attempt(mode, phase, offsets[position], lead, (lead / 2 + position) % 3);
+        end
+      end
+    end
+    reset_axi_driver = 0;
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    axi_arvalid = 0;
+    watchdog_cycles = cycle + 2000;
+
+    $display("reset-axi: handshakes on the last edge %0d (cycle ending on cfg_clk) and %0d (cycle beginning on it)",
+             closing_last_hits[0], closing_last_hits[1]);
+    $display("reset-axi: %0d SLVERR answers, %0d answers held across edge E, %0d split writes, %0d event or link transfers on E",
+             closing_slverr, closing_held_across, closing_split, closing_lost_transfers);
+    $display("reset-axi: %0d accesses lost on the cfg_rst_n edge, %0d dropped in flight", closing_lost, closing_dropped);
+    $display("reset-axi: first handshake %0d to %0d cycles after the earliest allowed edge", closing_reopen_min, closing_reopen_max);
+    $display("reset-axi: one-cycle pulses, edge S on a cfg_clk edge and between: %0d and %0d accesses open across E, %0d and %0d SLVERR",
+             closing_pulse_open[0], closing_pulse_open[1], closing_pulse_slverr[0], closing_pulse_slverr[1]);
+    $display("reset-axi: %0d answers kept across edge E, presented up to E + %0d and E + %0d (edge S on a cfg_clk edge and between)",
+             closing_kept_across, closing_kept_latest[0], closing_kept_latest[1]);
+    $display("reset-axi: SLVERR answers presented from E + %0d and E + %0d", closing_slverr_earliest[0], closing_slverr_earliest[1]);
+    $display("reset-axi: idle port, one-cycle pulses %0d and %0d, two-cycle pulses %0d and %0d (edge S on a cfg_clk edge and between)",
+             closing_idle_cases[0][0], closing_idle_cases[0][1], closing_idle_cases[1][0], closing_idle_cases[1][1]);
+    $display("reset-axi: idle port, every ready output high on the last allowed edge in %0d and %0d of those cases",
+             closing_idle_ready[0], closing_idle_ready[1]);
+    $display("reset-axi: both resets released together %0d times, rst_n first %0d, cfg_rst_n first %0d", closing_orders[0],
+             closing_orders[1], closing_orders[2]);
+
+    // Cases the attempts must reach
+    if (closing_last_hits[0] == 0 || closing_last_hits[1] == 0) fail("reset-axi: no AXI handshake on the last allowed edge in some phase");
+    if (closing_slverr == 0) fail("reset-axi: no access answered SLVERR across a core reset");
+    if (closing_lost == 0) fail("reset-axi: no handshake on the edge where cfg_rst_n takes effect");
+    if (closing_pulse_slverr[0] == 0 || closing_pulse_slverr[1] == 0)
+      fail("reset-axi: no SLVERR answer across a one-cycle rst_n pulse in some phase");
+    if (closing_orders[1] == 0 || closing_orders[2] == 0) fail("reset-axi: both resets never released in some order");
+    if (closing_kept_across == 0) fail("reset-axi: no answer taken by edge E and presented after it");
+  endtask
+
+  // ------------------------------------------------------------------------------------------
   // ECC: corrected single errors, uncorrectable double errors, writes against the scrub
   task automatic test_ecc();
     bit [31:0] data;
