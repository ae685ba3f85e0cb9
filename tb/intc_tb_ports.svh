// Port drivers and monitors, run once a core cycle at the falling clock edge

  // Entries left open by a write that a configuration reset cut off
  bit unsure_entry [SOURCES];

  // Event ports
  event_t event_queue [2][$];
  bit event_busy [2];
  event_t event_item [2];
  longint event_taken [2];
  longint events_taken [2];
  longint events_posted [2];
  bit event_generate;
  longint events_in_window;
  longint window_cycles;

  // Presenter link
  request_t request_queue [$];
  request_t request_open [$];
  bit request_busy;
  request_t request_item;
  int request_tag;
  bit [31:0] link_answer [int];
  bit rsp_on_time;
  int rsp_ready_run;
  int rsp_stall_percent;
  bit rsp_hold;
  bit link_generate;

  // Configuration port
  axi_access write_queue [$];
  axi_access write_open_queue [$];
  axi_access read_queue [$];
  axi_access read_open_queue [$];
  int axi_tag;
  int bready_stall_percent;
  int rready_stall_percent;
  bit last_bvalid_stalled;
  bit [1:0] last_bresp;
  bit last_rvalid_stalled;
  bit [1:0] last_rresp;
  bit [31:0] last_rdata;

  // Resets and BIST as seen at the ports
  longint core_reset_on;
  longint core_reset_off;
  longint cfg_reset_on;
  longint cfg_reset_off;
  bit checks_on;
  bit reset_axi_driver;
  bit ports_driver;
  bit ports_pause;

  // irq history for the latency run
  bit [31:0] irq_seen;

  function automatic bit core_reset_may(longint at);
    return at >= core_reset_on && at <= core_reset_off + 8;
  endfunction

  // In test mode the reset acts on its first edge, and the test-mode case checks the ports itself
  function automatic bit core_reset_must(longint at);
    if (test_mode) return 0;
    return at >= core_reset_on + 6 && at <= core_reset_off + 3;
  endfunction

  function automatic bit cfg_reset_may(longint at);
    return at >= cfg_reset_on && at <= cfg_reset_off + 8;
  endfunction

  function automatic bit core_reset_touches(axi_access access);
    return access.answered >= core_reset_on && access.taken <= core_reset_off + 8;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  // Held sources of each core, for the EOIs of the link generator
  int held_xirr [CORES][$];

  function automatic void note_accept(int core, bit [31:0] data);
    held_xirr[core].push_back(data);
  endfunction

  // Workload traffic made at the port from the model state
  int workload_pool [$];
  bit workload_member [SOURCES];
  int gen_core;
  bit gen_second;

  function automatic event_t workload_event(int port);
    event_t item;
    int n;
    item.assert_bit = 1;
    item.source = workload_pool[$urandom_range(workload_pool.size() - 1)];
    if (port == 0) begin
      for (int tries = 0; tries < 24; tries++) begin
        n = workload_pool[$urandom_range(workload_pool.size() - 1)];
        if (pend[n].size() != 0) begin
          item.source = n;
          break;
        end
      end
    end else begin
      for (int tries = 0; tries < 24; tries++) begin
        n = (tries < 4) ? workload_pool[$urandom_range(workload_pool.size() - 1)] : $urandom_range(SOURCES - 1);
        if (pend[n].size() == 0) begin
          item.source = n;
          break;
        end
      end
    end
    return item;
  endfunction

  // Each core in turn: two accepts back to back, then the EOI of what came back
  function automatic request_t workload_request();
    request_t item;
    int core;
    core = gen_core;
    item.core = core;
    item.write = 0;
    item.index = REG_XIRR;
    item.data = 0;
    if (gen_second) begin
      gen_second = 0;
      gen_core = (gen_core + 1) % CORES;
    end else if (held_xirr[core].size() != 0) begin
      item.write = 1;
      item.data = {8'hff, 24'(held_xirr[core].pop_front())};
      gen_core = (gen_core + 1) % CORES;
    end else begin
      gen_second = 1;
    end
    return item;
  endfunction

  // One core cycle: inputs for this cycle, handshakes at the coming rising edge
  function automatic void tick();
    bit ready;
    bit [31:0] data;
    request_t head;

    if (event_generate) window_cycles++;

    // Reset and BIST windows
    if (!checks_on && cycle >= core_reset_on + 5) checks_on = 1;
    if (bist_window && bist_began < 0 && !ev0_ready && !core_reset_may(cycle)) begin
      bist_began = cycle;
      model_bist(cycle);
    end else if (bist_window && bist_began >= 0 && ev0_ready) begin
      bist_ended = cycle;
      bist_window = 0;
    end

    // No output unknown once the reset has acted
    if (checks_on && $isunknown({ev0_ready, ev1_ready, link_req_ready, link_rsp_valid, irq, axi_awready, axi_wready,
                                 axi_arready, axi_bvalid, axi_rvalid, tdo, scan_out}))
      fail($sformatf("unknown output: ready %b%b%b, rsp_valid %b, irq %b, axi %b%b%b%b%b, tdo %b", ev0_ready, ev1_ready,
                     link_req_ready, link_rsp_valid, irq, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, tdo));
    if (checks_on && link_rsp_valid && $isunknown({link_rsp_core, link_rsp_data}))
      fail($sformatf("unknown link response %b %b", link_rsp_core, link_rsp_data));
    if (checks_on && axi_bvalid && $isunknown(axi_bresp)) fail("unknown write response");
    if (checks_on && axi_rvalid && $isunknown({axi_rresp, axi_rdata})) fail($sformatf("unknown read data %b", axi_rdata));

    // Event ports
    if (ports_driver) ports_pause = ports_paused(cycle + 1);
    for (int port = 0; port < 2; port++) begin
      ready = (port == 0) ? ev0_ready : ev1_ready;
      if (!event_busy[port]) begin
        if (event_generate) begin
          event_item[port] = workload_event(port);
          event_busy[port] = 1;
        end else if (event_queue[port].size() != 0) begin
          event_item[port] = event_queue[port].pop_front();
          event_busy[port] = 1;
        end
      end
      if (port == 0) begin
        ev0_valid = event_busy[0] && !ports_pause;
        ev0_source = 11'(event_item[0].source);
        ev0_assert = event_item[0].assert_bit;
      end else begin
        ev1_valid = event_busy[1] && !ports_pause;
        ev1_source = 11'(event_item[1].source);
        ev1_assert = event_item[1].assert_bit;
      end
      if (checks_on) begin
        if (core_reset_must(cycle) && ready) fail($sformatf("event port %0d ready in reset", port));
        else if (!ready && !core_reset_may(cycle) && !bist_window) fail($sformatf("event port %0d not ready", port));
      end
      if (event_busy[port] && !ports_pause && ready) begin
        if (event_generate) events_in_window++;
        event_busy[port] = 0;
        event_taken[port] = cycle;
        events_taken[port]++;
        apply_event(port, event_item[port].source, event_item[port].assert_bit, cycle);
      end
    end

    // Link responses
    if (rsp_hold) link_rsp_ready = 0;
    else link_rsp_ready = ($urandom_range(99) >= rsp_stall_percent);
    rsp_ready_run = link_rsp_ready ? rsp_ready_run + 1 : 0;
    if (core_reset_must(cycle)) begin
      if (checks_on && link_rsp_valid) fail("link response in reset");
      while (request_open.size() != 0) begin
        head = request_open.pop_front();
        if (head.keep) link_answer[head.tag] = 32'hdead_0000;
        in_flight[head.core]--;
        if (!head.write && head.index == REG_XIRR) accepts_open--;
      end
      rsp_on_time = 1;
    end else if (checks_on) begin
      if (request_open.size() == 0) rsp_on_time = 1;
      if (link_rsp_valid) begin
        if (request_open.size() == 0) begin
          fail("link response without a request");
        end else begin
          head = request_open[0];
          if (link_rsp_core != 5'(head.core))
            fail($sformatf("link response for core %0d, request was for core %0d", link_rsp_core, head.core));
          if (rsp_on_time && cycle != head.taken + 2)
            fail($sformatf("link response in cycle %0d for a request taken in cycle %0d", cycle, head.taken));
          if (link_rsp_ready) begin
            void'(request_open.pop_front());
            in_flight[head.core]--;
            if (!head.write && head.index == REG_XIRR) accepts_open--;
            if (head.keep) link_answer[head.tag] = link_rsp_data;
            check_response(head, link_rsp_data);
          end else begin
            rsp_on_time = 0;
          end
        end
      end else if (request_open.size() != 0 && rsp_on_time && cycle >= request_open[0].taken + 2 && !core_reset_may(cycle)) begin
        fail($sformatf("no link response for the request taken in cycle %0d", request_open[0].taken));
        rsp_on_time = 0;
      end
    end

    // Link requests
    if (!request_busy) begin
      if (link_generate) begin
        request_item = workload_request();
        request_item.keep = 0;
        request_item.tag = request_tag++;
        request_busy = 1;
      end else if (request_queue.size() != 0) begin
        request_item = request_queue.pop_front();
        request_busy = 1;
      end
    end
    link_req_valid = request_busy && !ports_pause;
    link_req_core = 5'(request_item.core);
    link_req_reg = request_item.index;
    link_req_write = request_item.write;
    link_req_data = request_item.data;
    if (checks_on) begin
      if (core_reset_must(cycle) && link_req_ready) fail("link ready in reset");
      else if (!link_req_ready && !core_reset_may(cycle) && rsp_ready_run >= 16) fail("link not ready while responses flow");
    end
    if (request_busy && !ports_pause && link_req_ready) begin
      request_busy = 0;
      request_item.taken = cycle;
      request_open.push_back(request_item);
      in_flight[request_item.core]++;
      if (!request_item.write && request_item.index == REG_XIRR) accepts_open++;
      if (request_item.write && request_item.index == REG_XIRR) last_accept_eoi = cycle;
    end

    // Interrupt lines
    for (int core = 0; core < CORES; core++) check_irq(core);
    irq_seen |= irq;

    // Configuration port at the falling edge before each rising edge of cfg_clk
    if (reset_axi_driver) reset_axi_cycle();
    if (ports_driver) ports_watch();
    if (!cfg_clk && ports_driver) ports_axi_tick();
    else if (!cfg_clk && reset_axi_driver) reset_axi_tick();
    else if (!cfg_clk) axi_tick();
  endfunction

  function automatic void check_irq(int core);
    int best;
    bit [7:0] best_prio;
    if (!checks_on || core_reset_may(cycle) || bist_window || bist_ended + SETTLE > cycle) return;
    if (in_flight[core] != 0 || cycle - priority_change[core] < SETTLE || !cppr_known[core]) return;
    if (mfrr[core] < cppr[core]) begin
      if (!irq[core]) fail($sformatf("irq %0d low with MFRR %02x below CPPR %02x", core, mfrr[core], cppr[core]));
      return;
    end
    if (cppr[core] == 0) begin
      if (irq[core]) fail($sformatf("irq %0d high with CPPR 0", core));
      return;
    end
    if ((cycle + core) % 16 != 0) return;
    if (irq[core]) begin
      if (!anything_presentable(core, cycle))
        fail($sformatf("irq %0d high with nothing to present below CPPR %02x", core, cppr[core]));
    end else if (cycle - last_take[core] >= QUIET_WINDOW) begin
      best = settled_best(core, cycle, best_prio);
      if (best >= 0 && best_prio < cppr[core] && best_prio < mfrr[core])
        fail($sformatf("irq %0d low while source %0d (priority %02x) has been pending since cycle %0d",
                       core, best, best_prio, changed[best]));
    end
  endfunction

  function automatic void axi_abort_all();
    axi_access access;
    while (write_queue.size() != 0) begin
      access = write_queue.pop_front();
      abort_write(access);
    end
    while (write_open_queue.size() != 0) begin
      access = write_open_queue.pop_front();
      abort_write(access);
    end
    while (read_queue.size() != 0) begin
      access = read_queue.pop_front();
      access.aborted = 1;
      access.done = 1;
    end
    while (read_open_queue.size() != 0) begin
      access = read_open_queue.pop_front();
      access.aborted = 1;
      access.done = 1;
    end
  endfunction

  // A write cut off by the configuration reset may still be finished on the core side
  function automatic void abort_write(axi_access access);
    bit [15:0] a;
    int n;
    bit [21:0] data;
    access.aborted = 1;
    access.done = 1;
    a = {access.address[15:2], 2'b00};
    if (!(access.address_sent && access.data_sent) || access.strobe != 4'hf || a < ADDR_TABLE || !address_mapped(a)) return;
    n = (a - ADDR_TABLE) >> 2;
    data = access.data[21:0];
    data[15] = 1'b0;
    word_old[n] = word_now[n];
    word_now[n] = ecc_encode(data) ^ inject;
    trigger[n] = data[14];
    write_open[n] = 1;
    unsure_entry[n] = 1;
    changed[n] = cycle;
    list_source(n, word_now[n]);
  endfunction

  function automatic void axi_tick();
    axi_access access;
    bit in_cfg_reset;
    in_cfg_reset = !cfg_rst_n || cycle <= cfg_reset_off;

    // Readiness in reset
    if (checks_on && cycle >= cfg_reset_on + 8 && cycle <= cfg_reset_off + 1
        && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail("configuration port active in its reset");
    if (checks_on && cycle >= core_reset_on + 8 && cycle <= core_reset_off + 1
        && (axi_awready || axi_wready || axi_arready))
      fail("configuration port ready in core reset");

    if (in_cfg_reset) begin
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      axi_bready = 0;
      axi_rready = 0;
      last_bvalid_stalled = 0;
      last_rvalid_stalled = 0;
      return;
    end

    // Write address and data
    axi_awvalid = 0;
    axi_wvalid = 0;
    if (write_queue.size() != 0) begin
      access = write_queue[0];
      axi_awvalid = !access.address_sent && access.address_lag == 0;
      axi_wvalid = !access.data_sent && access.data_lag == 0;
      axi_awaddr = access.address;
      axi_wdata = access.data;
      axi_wstrb = access.strobe;
      if (access.address_lag > 0) access.address_lag--;
      if (access.data_lag > 0) access.data_lag--;
      if (axi_awvalid && axi_awready) access.address_sent = 1;
      if (axi_wvalid && axi_wready) access.data_sent = 1;
      if (access.address_sent && access.data_sent) begin
        void'(write_queue.pop_front());
        write_open_queue.push_back(access);
        write_taken(access);
      end
    end

    // Write response
    axi_bready = ($urandom_range(99) >= bready_stall_percent);
    if (checks_on && last_bvalid_stalled && (!axi_bvalid || axi_bresp != last_bresp))
      fail("write response changed before it was taken");
    last_bvalid_stalled = axi_bvalid && !axi_bready;
    last_bresp = axi_bresp;
    if (axi_bvalid && axi_bready && checks_on && cycle > cfg_reset_on + 8) begin
      if (write_open_queue.size() == 0) begin
        fail("write response without a write");
      end else begin
        access = write_open_queue.pop_front();
        access.response = axi_bresp;
        access.answered = cycle;
        access.done = 1;
        if (access.taken < core_reset_on && access.answered > core_reset_on + 12 && access.answered < core_reset_off
            && access.response != SLVERR)
          fail($sformatf("write %04x owed across the core reset answered %0d", access.address, access.response));
        write_answered(access);
      end
    end

    // Read address
    axi_arvalid = 0;
    if (read_queue.size() != 0) begin
      access = read_queue[0];
      axi_arvalid = access.address_lag == 0;
      axi_araddr = access.address;
      if (access.address_lag > 0) access.address_lag--;
      if (axi_arvalid && axi_arready) begin
        access.address_sent = 1;
        access.taken = cycle;
        void'(read_queue.pop_front());
        read_open_queue.push_back(access);
      end
    end

    // Read data
    axi_rready = ($urandom_range(99) >= rready_stall_percent);
    if (checks_on && last_rvalid_stalled && (!axi_rvalid || axi_rresp != last_rresp || axi_rdata != last_rdata))
      fail("read response changed before it was taken");
    last_rvalid_stalled = axi_rvalid && !axi_rready;
    last_rresp = axi_rresp;
    last_rdata = axi_rdata;
    if (axi_rvalid && axi_rready && checks_on && cycle > cfg_reset_on + 8) begin
      if (read_open_queue.size() == 0) begin
        fail("read response without a read");
      end else begin
        access = read_open_queue.pop_front();
        access.response = axi_rresp;
        access.rdata = axi_rdata;
        access.answered = cycle;
        access.done = 1;
        if (access.taken < core_reset_on && access.answered > core_reset_on + 12 && access.answered < core_reset_off
            && access.response != SLVERR)
          fail($sformatf("read %04x owed across the core reset answered %0d", access.address, access.response));
        if (unsure_entry_read(access)) read_answered(access);
      end
    end
  endfunction

  // A read settles an entry left open by a cut-off write: old or new word, nothing else

  function automatic bit unsure_entry_read(axi_access access);
    bit [15:0] a;
    int n;
    bit [21:0] data_now;
    bit [21:0] data_old;
    bit [21:0] got;
    a = {access.address[15:2], 2'b00};
    if (a < ADDR_TABLE || !address_mapped(a) || access.response != OKAY) return 1;
    n = (a - ADDR_TABLE) >> 2;
    if (!unsure_entry[n]) return 1;
    void'(ecc_decode(word_now[n], data_now));
    void'(ecc_decode(word_old[n], data_old));
    got = access.rdata[21:0];
    got[15] = 1'b0;
    unsure_entry[n] = 0;
    write_open[n] = 0;
    old_until[n] = cycle + WITHDRAW_WINDOW;
    changed[n] = old_until[n];
    if (got == data_old && access.rdata[27:22] == word_old[n][27:22]) begin
      word_now[n] = word_old[n];
      return 1;
    end
    if (got != data_now || access.rdata[27:22] != word_now[n][27:22])
      fail($sformatf("entry %0d read %08x after a cut-off write: neither old %07x nor new %07x", n, access.rdata,
                     word_old[n], word_now[n]));
    return 1;
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      tick();
    end
  end

  // Test-side helpers
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic post_event(int port, int source, bit assert_bit = 1);
    event_t item;
    item.source = source;
    item.assert_bit = assert_bit;
    event_queue[port].push_back(item);
    events_posted[port]++;
  endtask

  task automatic send_event(int port, int source, bit assert_bit = 1);
    longint target;
    post_event(port, source, assert_bit);
    target = events_posted[port];
    while (!(events_taken[port] >= target)) @(negedge clk);
  endtask

  function automatic int link_post(int core, bit [2:0] index, bit write, bit [31:0] data, bit keep = 1);
    request_t item;
    item.keep = keep;
    item.core = core;
    item.index = index;
    item.write = write;
    item.data = data;
    item.tag = request_tag++;
    request_queue.push_back(item);
    return item.tag;
  endfunction

  task automatic link_wait(int tag, output bit [31:0] data);
    while (!(link_answer.exists(tag))) @(negedge clk);
    data = link_answer[tag];
    link_answer.delete(tag);
  endtask

  task automatic link(int core, bit [2:0] index, bit write, bit [31:0] data, output bit [31:0] answer);
    int tag;
    tag = link_post(core, index, write, data);
    link_wait(tag, answer);
  endtask

  task automatic accept(int core, output bit [31:0] answer);
    link(core, REG_XIRR, 0, 0, answer);
  endtask

  task automatic poll(int core, output bit [31:0] answer);
    link(core, REG_POLL, 0, 0, answer);
  endtask

  task automatic eoi(int core, bit [31:0] value);
    bit [31:0] answer;
    link(core, REG_XIRR, 1, value, answer);
  endtask

  task automatic set_cppr(int core, bit [7:0] value);
    bit [31:0] answer;
    link(core, REG_CPPR, 1, {24'h0, value}, answer);
  endtask

  task automatic set_mfrr(int core, bit [7:0] value);
    bit [31:0] answer;
    link(core, REG_MFRR, 1, {24'h0, value}, answer);
  endtask

  task automatic reject(int core);
    bit [31:0] answer;
    link(core, REG_REJECT, 1, 0, answer);
  endtask

  function automatic axi_access axi_post_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    axi_access access;
    access = new();
    access.write = 1;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    access.tag = axi_tag++;
    write_queue.push_back(access);
    return access;
  endfunction

  function automatic axi_access axi_post_read(bit [15:0] address);
    axi_access access;
    access = new();
    access.address = address;
    access.tag = axi_tag++;
    read_queue.push_back(access);
    return access;
  endfunction

  task automatic axi_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    axi_access access;
    access = axi_post_write(address, data, strobe);
    while (!(access.done)) @(negedge clk);
  endtask

  task automatic axi_read(bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    axi_access access;
    access = axi_post_read(address);
    while (!(access.done)) @(negedge clk);
    data = access.rdata;
    response = access.response;
  endtask

  task automatic table_write(int n, bit [21:0] data);
    axi_write(ADDR_TABLE + 16'(4 * n), {10'h0, data});
  endtask

  task automatic table_read(int n, output bit [31:0] data);
    bit [1:0] response;
    axi_read(ADDR_TABLE + 16'(4 * n), data, response);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) fail($sformatf("read of %04x answered %0d", address, response));
  endtask

  // Waits for irq of a core at a level, returns the cycles taken or -1
  task automatic wait_irq(int core, bit level, int limit, output int waited);
    waited = -1;
    for (int i = 0; i <= limit; i++) begin
      @(negedge clk);
      if (irq[core] == level) begin
        waited = i;
        break;
      end
    end
  endtask

  // Lands a port change just before a rising clock edge, one of cfg_clk (1), one without (0) or either (-1)
  task automatic before_edge(real before_edge_ns, int cfg_edge);
    @(posedge clk);
    if (cfg_edge == 1 && cfg_clk) @(posedge clk);
    if (cfg_edge == 0 && !cfg_clk) @(posedge clk);
    #(period_ns - before_edge_ns);
  endtask

  task automatic core_reset(int hold_cycles, real before_edge_ns = -1.0, int cfg_edge = -1);
    if (before_edge_ns >= 0.0) before_edge(before_edge_ns, cfg_edge);
    rst_n = 0;
    core_reset_on = cycle;
    core_reset_off = NEVER;
    cycles(hold_cycles);
    @(negedge clk);
    rst_n = 1;
    core_reset_off = cycle;
    model_reset(cycle);
    for (int c = 0; c < CORES; c++) held_xirr[c].delete();
  endtask

  task automatic cfg_reset(int hold_cycles, real before_edge_ns = -1.0, int cfg_edge = -1);
    if (before_edge_ns >= 0.0) before_edge(before_edge_ns, cfg_edge);
    cfg_rst_n = 0;
    cfg_reset_on = cycle;
    cfg_reset_off = NEVER;
    axi_abort_all();
    cycles(hold_cycles);
    @(negedge clk);
    cfg_rst_n = 1;
    cfg_reset_off = cycle;
  endtask

  // Drops what the event and link drivers still hold; call between a rising and the next falling edge
  function automatic void drop_queued();
    for (int port = 0; port < 2; port++) begin
      events_posted[port] -= event_queue[port].size() + int'(event_busy[port]);
      event_queue[port].delete();
      event_busy[port] = 0;
    end
    while (request_queue.size() != 0) begin
      if (request_queue[0].keep) link_answer[request_queue[0].tag] = 32'hdead_0000;
      void'(request_queue.pop_front());
    end
    if (request_busy && request_item.keep) link_answer[request_item.tag] = 32'hdead_0000;
    request_busy = 0;
  endfunction

  // TAP, driven at the falling edge of tck and sampled at the rising edge
  task automatic tap_clock(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR and back, returns what was captured
  task automatic tap_ir(bit [3:0] code, output bit [3:0] captured);
    bit unused;
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_clock(i == 3, code[i], captured[i]);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  task automatic tap_dr(int width, bit [63:0] data_in, output bit [63:0] data_out);
    bit unused;
    data_out = '0;
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < width; i++) tap_clock(i == width - 1, data_in[i], data_out[i]);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  task automatic bist_start();
    bit [3:0] captured;
    bit [63:0] unused;
    tap_ir(IR_MBIST_START, captured);
    bist_window = 1;
    bist_began = -1;
    tap_dr(1, 1, unused);
  endtask

  task automatic bist_status(output bit [25:0] status);
    bit [3:0] captured;
    bit [63:0] data;
    tap_ir(IR_MBIST_STATUS, captured);
    tap_dr(26, 0, data);
    status = data[25:0];
  endtask

  // Starts a BIST and waits until the TAP reports it done
  task automatic bist_run(output bit [25:0] status);
    bist_start();
    for (int i = 0; i < 20; i++) begin
      bist_status(status);
      if (status[24] && !status[25]) break;
    end
    while (!(!bist_window)) @(negedge clk);
    cycles(SETTLE + 2);
  endtask
