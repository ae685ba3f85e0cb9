// Test sequences, one task a run

  task automatic wait_ready();
    bit [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data[0]) fail("STATUS.init_busy set once the port takes accesses");
  endtask

  task automatic expect_equal(string what, bit [31:0] got, bit [31:0] expected);
    if (got !== expected) fail($sformatf("%s: got %08x, expected %08x", what, got, expected));
  endtask

  task automatic expect_no_irq(int core, int window);
    int waited;
    wait_irq(core, 1, window, waited);
    if (waited >= 0) fail($sformatf("irq %0d rose %0d cycles into a window where nothing is due", core, waited));
  endtask

  task automatic expect_irq(int core, int window);
    int waited;
    wait_irq(core, 1, window, waited);
    if (waited < 0) fail($sformatf("irq %0d did not rise within %0d cycles", core, window));
  endtask

  task automatic expect_accept(int core, bit [31:0] expected);
    bit [31:0] answer;
    accept(core, answer);
    expect_equal($sformatf("accept by core %0d", core), answer, expected);
  endtask

  task automatic expect_poll(int core, bit [31:0] expected);
    bit [31:0] answer;
    poll(core, answer);
    expect_equal($sformatf("poll by core %0d", core), answer, expected);
  endtask

  function automatic bit [31:0] xirr(bit [7:0] prio, int source);
    return {prio, 24'(16 + source)};
  endfunction

  function automatic int source_at(int row, int bank);
    return row * BANKS + bank;
  endfunction

  task automatic open_cores(int first, int last, bit [7:0] value = 8'hff);
    for (int c = first; c <= last; c++) set_cppr(c, value);
  endtask

  // ------------------------------------------------------------------------------------------
  // Registers and table window
  task automatic test_regs();
    bit [31:0] data;
    bit [1:0] response;
    axi_access write_access;
    axi_access read_access;
    bit [15:0] unmapped [] = '{16'h0014, 16'h0018, 16'h00fc, 16'h0400, 16'h04fc, 16'h1000, 16'h1ffc, 16'h3800,
                               16'h3ffc, 16'h6000, 16'h8000, 16'ha000, 16'ha100, 16'hfffc};
    int n;
    watchdog_cycles = 60000;

    // Case regs-reset: reset values of every register and of the table
    read_register(ADDR_INFO, data);
    read_register(ADDR_STATUS, data);
    read_register(ADDR_ERRORS, data);
    expect_equal("ERRORS after reset", data, 0);
    read_register(ADDR_ECC_SOURCE, data);
    expect_equal("ECC_SOURCE after reset", data, 0);
    read_register(ADDR_ECC_INJECT, data);
    for (int row = 0; row < ROWS; row += 9) begin
      read_register(ADDR_PENDING + 16'(4 * row), data);
      read_register(ADDR_ACTIVE + 16'(4 * row), data);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      table_read(source_at((bank * 7) % ROWS, bank), data);
      expect_equal("reset entry", data, {4'h0, ecc_encode(RESET_DATA)});
    end
    table_read(SOURCES - 1, data);

    // Case regs-readonly: writes to read-only registers are ignored with OKAY
    axi_write(ADDR_INFO, 32'hffff_ffff);
    axi_write(ADDR_STATUS, 32'hffff_ffff);
    axi_write(ADDR_ECC_SOURCE, 32'hffff_ffff);
    axi_write(ADDR_ACTIVE + 16'h10, 32'hffff_ffff);
    read_register(ADDR_INFO, data);
    read_register(ADDR_STATUS, data);
    read_register(ADDR_ECC_SOURCE, data);
    expect_equal("ECC_SOURCE after a write", data, 0);
    read_register(ADDR_ACTIVE + 16'h10, data);

    // Case regs-inject: ECC_INJECT holds 28 bits
    axi_write(ADDR_ECC_INJECT, 32'hffff_ffff);
    read_register(ADDR_ECC_INJECT, data);
    expect_equal("ECC_INJECT", data, 32'h0fff_ffff);
    axi_write(ADDR_ECC_INJECT, 32'h0a5a_5a5a);
    read_register(ADDR_ECC_INJECT, data);
    axi_write(ADDR_ECC_INJECT, 0);
    read_register(ADDR_ECC_INJECT, data);

    // Case regs-errors: event_range is sticky and write-one-to-clear
    send_event(0, 1536);
    cycles(8);
    read_register(ADDR_ERRORS, data);
    expect_equal("ERRORS after a source out of range", data, 4);
    axi_write(ADDR_ERRORS, 32'h0000_0003);
    read_register(ADDR_ERRORS, data);
    expect_equal("ERRORS after writing zero to event_range", data, 4);
    axi_write(ADDR_ERRORS, 32'h0000_0004);
    read_register(ADDR_ERRORS, data);
    expect_equal("ERRORS after clearing", data, 0);
    send_event(1, 2047);
    cycles(8);
    read_register(ADDR_ERRORS, data);
    axi_write(ADDR_ERRORS, 32'hffff_ffff);
    read_register(ADDR_ERRORS, data);

    // Case regs-pending: PENDING sets, PENDING_CLEAR clears, both read P, ACTIVE stays
    axi_write(ADDR_PENDING + 16'h0, 32'hffa5_a5a5);
    read_register(ADDR_PENDING + 16'h0, data);
    expect_equal("PENDING[0]", data, 32'h00a5_a5a5);
    read_register(ADDR_PENDING_CLEAR + 16'h0, data);
    axi_write(ADDR_PENDING + 16'h0, 32'h0000_0000);
    axi_write(ADDR_PENDING + 16'h0, 32'h0000_0f00);
    read_register(ADDR_PENDING + 16'h0, data);
    expect_equal("PENDING[0] after a second set", data, 32'h00a5_afa5);
    axi_write(ADDR_PENDING_CLEAR + 16'h0, 32'h0000_00ff);
    read_register(ADDR_PENDING + 16'h0, data);
    axi_write(ADDR_PENDING_CLEAR + 16'h0, 32'hffff_ffff);
    read_register(ADDR_PENDING_CLEAR + 16'h0, data);
    expect_equal("PENDING[0] after clearing", data, 0);
    for (int row = 0; row < ROWS; row += 21) begin
      axi_write(ADDR_PENDING + 16'(4 * row), 32'(1 << (row % 24)) | 32'h0080_0001);
      read_register(ADDR_PENDING + 16'(4 * row), data);
      read_register(ADDR_PENDING + 16'(4 * ((row + 1) % ROWS)), data);
      read_register(ADDR_ACTIVE + 16'(4 * row), data);
      axi_write(ADDR_PENDING_CLEAR + 16'(4 * row), 32'h00ff_ffff);
      read_register(ADDR_PENDING + 16'(4 * row), data);
    end

    // Case regs-table (F12): every field of entries in every bank and many rows, read-only fields ignored
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int k = 0; k < 2; k++) begin
        n = source_at((bank * 11 + k * 32) % ROWS, bank);
        table_write(n, entry((bank * 37 + k) % 255, (bank + k * 7) % 32, 1, bank % 2, (bank * 5 + k) % 64));
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int k = 0; k < 2; k++) begin
        table_read(source_at((bank * 11 + k * 32) % ROWS, bank), data);
      end
    end
    axi_write(ADDR_TABLE + 16'(4 * 77), 32'hffff_ffff);
    table_read(77, data);
    expect_equal("entry written with all ones", data, {4'h0, ecc_encode(22'h3f7fff)});
    axi_write(ADDR_TABLE + 16'(4 * 78), 32'h0000_0000);
    table_read(78, data);
    expect_equal("entry written with zeros", data, 0);
    table_write(78, RESET_DATA);

    // Case regs-unmasked-write: an unmasked write is answered after the second step
    table_write(1000, entry(8'h42, 3, 0, 0, 5));
    table_read(1000, data);
    table_write(1000, entry(8'h42, 3, 1, 0, 5));

    // Case regs-decerr: unmapped addresses answer DECERR and writes there change nothing
    foreach (unmapped[i]) begin
      write_access = axi_post_write(unmapped[i], 32'h0000_3fff);
      while (!(write_access.done)) @(negedge clk);
      axi_read(unmapped[i], data, response);
      if (response != DECERR) fail($sformatf("read of %04x answered %0d", unmapped[i], response));
    end
    table_read(0, data);
    table_read(64, data);
    table_read(SOURCES - 1, data);
    read_register(ADDR_ECC_INJECT, data);
    read_register(ADDR_PENDING, data);
    read_register(ADDR_PENDING + 16'h40, data);

    // Case regs-strobe: partial strobes answer SLVERR and change nothing
    axi_write(ADDR_TABLE + 16'(4 * 5), 32'h0000_1f11, 4'b0001);
    axi_write(ADDR_TABLE + 16'(4 * 5), 32'h0000_1f11, 4'b0111);
    axi_write(ADDR_TABLE + 16'(4 * 5), 32'h0000_1f11, 4'b1110);
    axi_write(ADDR_TABLE + 16'(4 * 5), 32'h0000_1f11, 4'b0000);
    axi_write(ADDR_ECC_INJECT, 32'h0000_0001, 4'b0001);
    axi_write(ADDR_PENDING + 16'h8, 32'h00ff_ffff, 4'b1000);
    axi_write(ADDR_PENDING + 16'h8, 32'h00ff_ffff, 4'b0011);
    table_read(5, data);
    read_register(ADDR_ECC_INJECT, data);
    read_register(ADDR_PENDING + 16'h8, data);

    // Case regs-low-bits: the two low address bits are ignored
    axi_read(ADDR_INFO + 16'h3, data, response);
    axi_read(ADDR_TABLE + 16'(4 * 77) + 16'h1, data, response);
    axi_write(ADDR_ECC_INJECT + 16'h2, 32'h0000_0100);
    read_register(ADDR_ECC_INJECT + 16'h1, data);
    axi_write(ADDR_ECC_INJECT + 16'h3, 0);

    // Case regs-write-first: a complete write and a read waiting together, the write is served first
    for (int k = 0; k < 4; k++) begin
      write_access = axi_post_write(ADDR_TABLE + 16'(4 * (200 + k)), {10'h0, entry(8'h10 + k, k, 1, 0, 9)});
      read_access = axi_post_read(ADDR_TABLE + 16'(4 * (200 + k)));
      write_access.data_lag = k % 2;
      read_access.address_lag = k / 2;
      while (!(write_access.done && read_access.done)) @(negedge clk);
      if (k / 2 >= k % 2)
        expect_equal("read waiting beside a complete write", read_access.rdata[21:0], entry(8'h10 + k, k, 1, 0, 9));
    end

    // Case regs-back-to-back (F13): accesses on every cfg_clk phase of the crossing, with ready stalls
    bready_stall_percent = 40;
    rready_stall_percent = 40;
    for (int k = 0; k < 40; k++) begin
      write_access = axi_post_write(ADDR_TABLE + 16'(4 * (300 + k)), {10'h0, entry(k, k % 32, 1, 0, k)});
      write_access.address_lag = k % 3;
      write_access.data_lag = (k / 3) % 3;
      read_access = axi_post_read(ADDR_TABLE + 16'(4 * (300 + (k + 39) % 40)));
      read_access.address_lag = k % 2;
    end
    while (write_queue.size() != 0 || write_open_queue.size() != 0 || read_queue.size() != 0
           || read_open_queue.size() != 0) @(negedge clk);
    bready_stall_percent = 0;
    rready_stall_percent = 0;
    for (int k = 0; k < 40; k++) table_read(300 + k, data);

    // Case regs-trigger: T follows the writes of its own entry alone, so a deassert of every source clears P of level sources only
    table_write(1001, entry(8'h30, 2, 1, 1));
    for (int row = 0; row < ROWS; row++) axi_write(ADDR_PENDING + 16'(4 * row), 32'h00ff_ffff);
    for (int source = 0; source < SOURCES; source++) post_event(source % 2, source, 0);
    while (!(event_queue[0].size() == 0 && event_queue[1].size() == 0 && !event_busy[0] && !event_busy[1])) @(negedge clk);
    cycles(SETTLE);
    for (int row = 0; row < ROWS; row++) read_register(ADDR_PENDING + 16'(4 * row), data);
    for (int row = 0; row < ROWS; row++) axi_write(ADDR_PENDING_CLEAR + 16'(4 * row), 32'h00ff_ffff);
    read_register(ADDR_PENDING + 16'(4 * 17), data);
    expect_equal("PENDING[17] after clearing", data, 0);
  endtask

  // ------------------------------------------------------------------------------------------
  // Presentation, accept, EOI, reject and IPI
  task automatic test_present();
    bit [31:0] answer;
    int tag_first;
    int tag_second;
    int lane_rows [24] = '{0, 1, 2, 4, 8, 16, 32, 63, 5, 10, 21, 42, 3, 6, 12, 24, 48, 7, 14, 28, 56, 33, 31, 62};
    int n1;
    int n2;
    int n3;
    int n4;
    int level_source;
    int edge_source;
    int level_two;
    int held_source;
    int moved_source;
    bit [31:0] data;
    int got;
    watchdog_cycles = 200000;

    // Case link-registers: poll, CPPR, MFRR, REJECT and the unused codes
    expect_poll(0, 32'h0000_0000);
    link(0, REG_POLL, 1, 32'hffff_ffff, answer);
    link(0, REG_CPPR, 0, 0, answer);
    link(0, REG_MFRR, 0, 0, answer);
    link(0, REG_REJECT, 0, 0, answer);
    for (int index = 5; index < 8; index++) begin
      link(0, 3'(index), 1, 32'hffff_ffff, answer);
      link(0, 3'(index), 0, 0, answer);
    end
    set_cppr(0, 8'h7e);
    set_mfrr(0, 8'h9c);
    link(0, REG_CPPR, 0, 0, answer);
    expect_equal("CPPR read", answer, 32'h7e);
    link(0, REG_MFRR, 0, 0, answer);
    expect_equal("MFRR read", answer, 32'h9c);
    set_mfrr(0, 8'hff);

    // Case link-queue-full: with responses held back the link takes three requests, then answers all in order
    for (int hold_after = 0; hold_after < 3; hold_after++) link_queue_full(hold_after);

    // Case eoi-values: EOI of values that name no source changes CPPR alone
    eoi(0, 32'h1000_0000);
    eoi(0, 32'h2000_0002);
    eoi(0, 32'h3000_000f);
    eoi(0, 32'h4000_0610);
    eoi(0, 32'h50ff_ffff);
    link(0, REG_CPPR, 0, 0, answer);
    expect_equal("CPPR after EOIs", answer, 32'h50);
    set_cppr(0, 8'h00);

    // Configuration of the directed cases
    n1 = source_at(5, 3);
    n2 = source_at(40, 17);
    n3 = source_at(12, 9);
    n4 = source_at(63, 23);
    level_source = source_at(20, 4);
    edge_source = source_at(21, 5);
    level_two = source_at(22, 6);
    held_source = source_at(30, 10);
    moved_source = source_at(31, 11);
    table_write(n1, entry(8'h20, 4, 0));
    table_write(n2, entry(8'h30, 4, 0));
    table_write(n3, entry(8'h50, 6, 0));
    table_write(n4, entry(8'h40, 8, 0));
    table_write(level_source, entry(8'h30, 9, 0, 1));
    table_write(edge_source, entry(8'h35, 10, 0, 0));
    table_write(level_two, entry(8'h36, 10, 0, 1));
    table_write(held_source, entry(8'h20, 11, 0));
    open_cores(4, 12);

    // Case F5: two accepts in consecutive cycles, the second sees the raised CPPR and no candidate
    send_event(0, n1);
    send_event(1, n2);
    expect_irq(4, 300);
    tag_first = link_post(4, REG_XIRR, 0, 0);
    tag_second = link_post(4, REG_XIRR, 0, 0);
    link_wait(tag_first, answer);
    expect_equal("first of two accepts", answer, xirr(8'hff, n1));
    link_wait(tag_second, answer);
    expect_equal("second of two accepts", answer, 32'h2000_0000);
    expect_no_irq(4, 200);
    eoi(4, xirr(8'hff, n1));
    expect_irq(4, 300);
    expect_accept(4, xirr(8'hff, n2));
    eoi(4, xirr(8'hff, n2));
    expect_no_irq(4, 300);
    expect_poll(4, 32'hff00_0000);

    // Case F14: candidate priority equal to MFRR, the IPI is presented
    set_mfrr(6, 8'h50);
    send_event(0, n3);
    cycles(200);
    expect_accept(6, 32'hff00_0002);
    expect_no_irq(6, 150);
    expect_poll(6, 32'h5000_0000);
    eoi(6, 32'hff00_0002);
    expect_accept(6, 32'hff00_0002);
    set_mfrr(6, 8'hff);
    eoi(6, 32'hff00_0002);
    expect_irq(6, 200);
    expect_accept(6, xirr(8'hff, n3));
    eoi(6, xirr(8'hff, n3));

    // Case ipi-below: MFRR one step less favored than the candidate, the source is presented first
    set_mfrr(6, 8'h51);
    send_event(1, n3);
    cycles(200);
    expect_accept(6, xirr(8'hff, n3));
    expect_accept(6, 32'h5000_0000);
    eoi(6, xirr(8'hff, n3));
    expect_accept(6, 32'hff00_0002);
    set_mfrr(6, 8'hff);
    eoi(6, 32'hff00_0002);
    expect_no_irq(6, 200);

    // Case reject: the source stays pending and comes back with the next sweep
    send_event(0, n4);
    expect_irq(8, 300);
    reject(8);
    cycles(SETTLE);
    expect_irq(8, 200);
    expect_accept(8, xirr(8'hff, n4));
    eoi(8, xirr(8'hff, n4));
    expect_no_irq(8, 300);

    // Case F2: a level source still asserted at EOI is presented again, and not after its deassert
    send_event(0, level_source);
    expect_irq(9, 300);
    expect_accept(9, xirr(8'hff, level_source));
    eoi(9, xirr(8'hff, level_source));
    expect_irq(9, 300);
    expect_accept(9, xirr(8'hff, level_source));
    send_event(1, level_source, 0);
    cycles(10);
    eoi(9, xirr(8'hff, level_source));
    expect_no_irq(9, 300);
    expect_poll(9, 32'hff00_0000);

    // Case review2-4: a deassert leaves P of an edge source and clears P of a level source
    set_cppr(10, 8'h00);
    send_event(0, edge_source);
    send_event(0, edge_source, 0);
    send_event(0, level_two);
    send_event(1, level_two, 0);
    cycles(10);
    read_register(ADDR_PENDING + 16'(4 * 21), data);
    expect_equal("P of the edge source after a deassert", 32'(data[5]), 1);
    read_register(ADDR_PENDING + 16'(4 * 22), data);
    expect_equal("P of the level source after a deassert", 32'(data[6]), 0);

    // Case events-one-cycle: two events on one source in one cycle act in port order
    post_event(0, level_two, 1);
    post_event(1, level_two, 0);
    cycles(12);
    read_register(ADDR_PENDING + 16'(4 * 22), data);
    expect_equal("P after assert on port 0 and deassert on port 1", 32'(data[6]), 0);
    post_event(0, level_two, 0);
    post_event(1, level_two, 1);
    cycles(12);
    read_register(ADDR_PENDING + 16'(4 * 22), data);
    expect_equal("P after deassert on port 0 and assert on port 1", 32'(data[6]), 1);
    post_event(0, edge_source, 1);
    post_event(1, edge_source, 0);
    cycles(12);
    read_register(ADDR_PENDING + 16'(4 * 21), data);
    expect_equal("P of an edge source after assert and deassert", 32'(data[5]), 1);
    set_cppr(10, 8'hff);
    expect_irq(10, 300);
    expect_accept(10, xirr(8'hff, edge_source));
    send_event(1, level_two, 0);
    eoi(10, xirr(8'hff, edge_source));
    expect_no_irq(10, 300);

    // Case queued: an event while the source is active leaves it queued, presented again after EOI
    send_event(0, held_source);
    expect_irq(11, 300);
    expect_accept(11, xirr(8'hff, held_source));
    send_event(1, held_source);
    cycles(10);
    table_read(held_source, data);
    expect_equal("queued bit", 32'(data[15]), 1);
    eoi(11, xirr(8'hff, held_source));
    expect_irq(11, 300);
    expect_accept(11, xirr(8'hff, held_source));

    // Case F4: retarget during service, no presentation to the new core before EOI
    send_event(0, held_source);
    table_write(held_source, entry(8'h20, 12, 0));
    expect_no_irq(12, 300);
    expect_poll(12, 32'hff00_0000);
    eoi(11, xirr(8'hff, held_source));
    expect_irq(12, 300);
    expect_accept(12, xirr(8'hff, held_source));
    eoi(12, xirr(8'hff, held_source));
    expect_no_irq(11, 200);
    expect_poll(11, 32'hff00_0000);
    expect_poll(12, 32'hff00_0000);

    // Case F9: every lane and a spread of rows delivers its own source number
    present_every_lane(lane_rows);

    // Case row-compare: sources of one core in one row, each third of the lanes winning in turn
    compare_in_row();

    // Case review2-2: retarget of a pending source that a core holds as its candidate
    retarget_held_candidate(moved_source);

    // Case F3 and review2-1: accept at every sweep phase and an early EOI, each event delivered once
    fork
      early_eoi_phases(16, source_at(0, 2), 0);
      early_eoi_phases(17, source_at(21, 13), 1);
      early_eoi_phases(18, source_at(42, 19), 2);
      early_eoi_phases(19, source_at(63, 0), 3);
    join

    // Case withdraw: a pending clear while the source is presented, at most one delivery
    withdraw_presented(source_at(50, 20), 20);
  endtask

  task automatic link_queue_full(int hold_after);
    int tags [6];
    bit [31:0] answer;
    longint limit;
    for (int k = 0; k < 6; k++) tags[k] = link_post(k * 5 + hold_after, (k % 2) ? REG_MFRR : REG_CPPR, 0, 0);
    cycles(hold_after);
    rsp_hold = 1;
    cycles(20);
    if (request_open.size() != 3)
      fail($sformatf("link took %0d requests with responses held back and three queued", request_open.size()));
    if (link_req_ready) fail("link ready with its response queue full");
    rsp_hold = 0;
    limit = cycle + 40;
    for (int k = 0; k < 6; k++) begin
      while (!link_answer.exists(tags[k]) && cycle < limit) @(negedge clk);
      if (!link_answer.exists(tags[k])) begin
        fail($sformatf("request %0d of six never answered after responses were held back", k));
        return;
      end
      link_wait(tags[k], answer);
    end
  endtask

  task automatic present_every_lane(int lane_rows [24]);
    int n;
    bit [31:0] answer;
    for (int lane = 0; lane < BANKS; lane++) begin
      n = source_at(lane_rows[lane], lane);
      table_write(n, entry(8'h10 + lane, 24 + lane % 8, 0));
    end
    open_cores(24, 31);
    for (int lane = 0; lane < BANKS; lane++) post_event(lane % 2, source_at(lane_rows[lane], lane));
    cycles(300);
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < BANKS; lane++) begin
        n = source_at(lane_rows[lane], lane);
        if (lane / 8 == round) begin
          expect_accept(24 + lane % 8, xirr(8'hff, n));
          eoi(24 + lane % 8, xirr(8'hff, n));
        end
      end
      cycles(300);
    end
    for (int core = 24; core < 32; core++) expect_poll(core, 32'hff00_0000);
    for (int lane = 0; lane < BANKS; lane++) table_write(source_at(lane_rows[lane], lane), entry(8'h10 + lane, 24 + lane % 8, 1));
  endtask

  task automatic compare_in_row();
    int lanes [6] = '{3, 12, 20, 9, 17, 1};
    bit [7:0] prios [6] = '{8'h40, 8'h30, 8'h35, 8'h30, 8'h30, 8'h50};
    int order [6] = '{3, 1, 4, 2, 0, 5};
    for (int i = 0; i < 6; i++) table_write(source_at(45, lanes[i]), entry(prios[i], 15, 0));
    set_cppr(15, 8'hff);
    for (int i = 0; i < 6; i++) post_event(i % 2, source_at(45, lanes[i]));
    cycles(200);
    for (int i = 0; i < 6; i++) begin
      expect_irq(15, 300);
      expect_accept(15, xirr(8'hff, source_at(45, lanes[order[i]])));
      eoi(15, xirr(8'hff, source_at(45, lanes[order[i]])));
    end
    expect_no_irq(15, 200);
    for (int i = 0; i < 6; i++) table_write(source_at(45, lanes[i]), RESET_DATA);
  endtask

  // The old core holds the source as candidate with CPPR closed while it moves to the other core
  task automatic retarget_held_candidate(int n);
    bit [31:0] answer;
    axi_access write_access;
    int count;
    int owner;
    int old_core;
    int new_core;
    table_write(n, entry(8'h28, 13, 0));
    for (int round = 0; round < 8; round++) begin
      old_core = (round % 2) ? 14 : 13;
      new_core = (round % 2) ? 13 : 14;
      set_cppr(old_core, 8'h00);
      set_cppr(new_core, 8'hff);
      send_event(round % 2, n);
      cycles(200);
      write_access = axi_post_write(ADDR_TABLE + 16'(4 * n), {10'h0, entry(8'h28, new_core, 0)});
      cycles(round * 20);
      set_cppr(old_core, 8'hff);
      count = 0;
      owner = -1;
      for (int k = 0; k < 60; k++) begin
        accept(old_core, answer);
        if (answer[23:0] == 24'(16 + n)) begin
          count++;
          owner = old_core;
        end
        accept(new_core, answer);
        if (answer[23:0] == 24'(16 + n)) begin
          count++;
          owner = new_core;
        end
        cycles(6);
      end
      while (!(write_access.done)) @(negedge clk);
      if (count != 1) fail($sformatf("retarget round %0d: source %0d delivered %0d times", round, n, count));
      if (owner >= 0) eoi(owner, xirr(8'hff, n));
      eoi(13, 32'hff00_0000);
      eoi(14, 32'hff00_0000);
      cycles(20);
    end
    table_write(n, entry(8'h28, 13, 1));
  endtask

  // Accepts at offsets 0 to 63 after the irq rise, each followed at once by EOI
  task automatic early_eoi_phases(int core, int n, int phase);
    int first_tag;
    int second_tag;
    bit [31:0] answer;
    table_write(n, entry(8'h44, core, 0));
    set_cppr(core, 8'hff);
    for (int round = 0; round < 16; round++) begin
      send_event(phase % 2, n);
      expect_irq(core, 300);
      cycles(round * 4 + phase);
      first_tag = link_post(core, REG_XIRR, 0, 0);
      second_tag = link_post(core, REG_XIRR, 1, xirr(8'hff, n));
      link_wait(first_tag, answer);
      expect_equal($sformatf("accept at phase %0d", round * 4 + phase), answer, xirr(8'hff, n));
      link_wait(second_tag, answer);
      expect_no_irq(core, 220);
      expect_poll(core, 32'hff00_0000);
    end
  endtask

  task automatic withdraw_presented(int n, int core);
    bit [31:0] answer;
    int count;
    table_write(n, entry(8'h12, core, 0));
    set_cppr(core, 8'hff);
    for (int round = 0; round < 6; round++) begin
      send_event(0, n);
      expect_irq(core, 300);
      cycles(round * 11);
      axi_write(ADDR_PENDING_CLEAR + 16'(4 * (n / BANKS)), 32'(1 << (n % BANKS)));
      count = 0;
      for (int k = 0; k < 8; k++) begin
        accept(core, answer);
        if (answer[23:0] != 0) begin
          count++;
          eoi(core, xirr(8'hff, n));
        end
        cycles(40);
      end
      if (count > 1) fail($sformatf("withdrawn source %0d delivered %0d times", n, count));
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // Sweep trees: one source for every core and lane, the lanes of each group of four on one row
  function automatic int tree_source(int core, int lane);
    return source_at((2 * core - lane / 4 + ROWS) % ROWS, lane);
  endfunction

  // Within a core the pairs have disjoint priority ranges, and the two lanes of a pair sit one
  // step apart. The first pass puts the lower value on the odd lane where core + pair is even.
  // The second pass raises that lane, so the other lane wins by one step or, where the odd lane
  // led, both tie and the even lane must win as the lower source number.
  function automatic bit [7:0] tree_priority(int core, int lane, int pass);
    int pair;
    int rank;
    bit [7:0] base;
    bit odd_lower;
    pair = lane / 2;
    rank = pair ^ ((core + pair / 2) & 1);
    base = 8'(8'h10 + 8 * rank + 2 * ((core + pair) % 3));
    odd_lower = (core + pair) % 2 == 0;
    if ((lane % 2 == 1) != odd_lower) return base + 8'd1;
    if (pass == 0) return base;
    return (lane % 2 == 1) ? base + 8'd1 : base + 8'd2;
  endfunction

  function automatic bit tree_lane_moves(int core, int lane);
    return (lane % 2 == 1) == ((core + lane / 2) % 2 == 0);
  endfunction

  // Sources of one core in the order that accepts must return them
  function automatic void tree_order(int core, int pass, output int order [BANKS]);
    int n;
    bit [7:0] p;
    bit [7:0] q;
    for (int lane = 0; lane < BANKS; lane++) order[lane] = tree_source(core, lane);
    for (int i = 1; i < BANKS; i++) begin
      for (int j = i; j > 0; j--) begin
        p = tree_priority(core, order[j] % BANKS, pass);
        q = tree_priority(core, order[j - 1] % BANKS, pass);
        if (p > q || (p == q && order[j] > order[j - 1])) break;
        n = order[j];
        order[j] = order[j - 1];
        order[j - 1] = n;
      end
    end
  endfunction

  // Entries are written masked, with ECC_INJECT inverting the mask bit and its check bits, so
  // each is stored as a clean unmasked codeword in one step instead of the two-step write of
  // about 140 cycles. No source is pending while the table is written, so the retarget wait
  // that this skips has nothing to protect.
  task automatic tree_configure(int pass);
    axi_access access;
    axi_write(ADDR_ECC_INJECT, 32'(1 << 13) | (32'(ecc_column[13]) << 22));
    for (int core = 0; core < CORES; core++) begin
      for (int lane = 0; lane < BANKS; lane++) begin
        if (pass == 0 || tree_lane_moves(core, lane))
          access = axi_post_write(ADDR_TABLE + 16'(4 * tree_source(core, lane)),
                                  {10'h0, entry(tree_priority(core, lane, pass), core, 1)});
      end
    end
    while (!(access.done)) @(negedge clk);
    axi_write(ADDR_ECC_INJECT, 0);
  endtask

  // Even rows hold lane groups 0, 2 and 4, odd rows groups 1, 3 and 5
  task automatic tree_set_pending();
    for (int row = 0; row < ROWS; row++) axi_write(ADDR_PENDING + 16'(4 * row), (row % 2) ? 32'h00f0_f0f0 : 32'h000f_0f0f);
  endtask

  task automatic check_every_row();
    bit [31:0] data;
    cycles(SETTLE + 4);
    for (int row = 0; row < ROWS; row++) begin
      read_register(ADDR_ACTIVE + 16'(4 * row), data);
      read_register(ADDR_PENDING + 16'(4 * row), data);
    end
  endtask

  // Every core accepts its sources one a step; after the first step A and P of every row are read
  task automatic tree_drain(int pass);
    int order [BANKS];
    int expected [CORES][BANKS];
    int accept_tag [CORES];
    int eoi_tag [CORES];
    bit [31:0] answer;
    for (int core = 0; core < CORES; core++) begin
      tree_order(core, pass, order);
      for (int step = 0; step < BANKS; step++) expected[core][step] = order[step];
    end
    for (int step = 0; step < BANKS; step++) begin
      for (int core = 0; core < CORES; core++) begin
        expect_irq(core, 300);
        accept_tag[core] = link_post(core, REG_XIRR, 0, 0);
        if (step != 0) eoi_tag[core] = link_post(core, REG_XIRR, 1, xirr(8'hff, expected[core][step]));
      end
      for (int core = 0; core < CORES; core++) begin
        link_wait(accept_tag[core], answer);
        expect_equal($sformatf("pass %0d, step %0d, accept by core %0d", pass, step, core), answer,
                     xirr(8'hff, expected[core][step]));
        if (step != 0) link_wait(eoi_tag[core], answer);
        held_xirr[core].delete();
      end
      if (step == 0) begin
        check_every_row();
        for (int core = 0; core < CORES; core++) eoi(core, xirr(8'hff, expected[core][0]));
      end
    end
    cycles(300);
    for (int core = 0; core < CORES; core++) expect_poll(core, 32'hff00_0000);
    check_every_row();
  endtask

  // Writes to codes 5 to 7 keep the candidate; REJECT drops it until the next load
  task automatic unused_codes_and_reject(int core, int best);
    int tags [8];
    int poll_tags [2];
    int dropped;
    bit [31:0] answer;
    expect_irq(core, 300);
    for (int k = 0; k < 4; k++) begin
      tags[2 * k] = link_post(core, 3'(5 + k % 3), 1, 32'hffff_ffff);
      tags[2 * k + 1] = link_post(core, REG_POLL, 0, 0);
    end
    for (int k = 0; k < 4; k++) begin
      link_wait(tags[2 * k], answer);
      link_wait(tags[2 * k + 1], answer);
      expect_equal($sformatf("core %0d poll after a write to code %0d", core, 5 + k % 3), answer, xirr(8'hff, best));
    end

    // A load can fall between a REJECT and its poll, but not in both of two tries ten cycles apart
    dropped = 0;
    for (int k = 0; k < 2; k++) begin
      void'(link_post(core, REG_REJECT, 1, 0, 0));
      poll_tags[k] = link_post(core, REG_POLL, 0, 0);
      link_wait(poll_tags[k], answer);
      if (answer == 32'hff00_0000) dropped++;
      else expect_equal($sformatf("core %0d poll after REJECT", core), answer, xirr(8'hff, best));
      cycles(10);
    end
    if (dropped == 0) fail($sformatf("core %0d kept its candidate through two REJECT writes", core));
  endtask

  task automatic test_trees();
    int order [BANKS];
    watchdog_cycles = 120000;
    tree_configure(0);
    open_cores(0, CORES - 1);

    // Case trees-unused-codes: every presenter keeps its candidate through writes to codes 5 to 7, REJECT drops it
    tree_set_pending();
    cycles(200);
    for (int core = 0; core < CORES; core++) begin
      tree_order(core, 0, order);
      unused_codes_and_reject(core, order[0]);
    end

    // Case trees-drain: all 768 sources pending, each core returns its 24 in priority order, A and P of every row checked
    tree_drain(0);

    // Case trees-swap: the leading lane of every pair raised, the other lane wins or ties and the even lane wins
    tree_configure(1);
    tree_set_pending();
    tree_drain(1);
  endtask

  // ------------------------------------------------------------------------------------------
  // Random traffic against the model
  int random_sources [$];
  bit random_level [SOURCES];
  bit traffic_on;

  task automatic random_setup(int count, int level_percent);
    int n;
    for (int i = 0; i < count; i++) begin
      do n = $urandom_range(SOURCES - 1); while (random_level[n] || workload_member[n]);
      workload_member[n] = 1;
      random_level[n] = ($urandom_range(99) < level_percent);
      random_sources.push_back(n);
      table_write(n, entry($urandom_range(8'hfe, 1), $urandom_range(CORES - 1), 0, random_level[n], $urandom_range(63)));
    end
  endtask

  task automatic random_events(int port, longint stop_cycle);
    int n;
    int pick;
    while (cycle < stop_cycle && traffic_on) begin
      pick = $urandom_range(99);
      if (pick < 80) n = random_sources[$urandom_range(random_sources.size() - 1)];
      else if (pick < 97) n = $urandom_range(SOURCES - 1);
      else n = $urandom_range(2047, SOURCES);
      if (n < SOURCES && random_level[n] && $urandom_range(99) < 35) post_event(port, n, 0);
      else post_event(port, n, ($urandom_range(99) >= 5));
      while (!(event_queue[port].size() == 0)) @(negedge clk);
      cycles($urandom_range(6));
    end
  endtask

  task automatic random_link(longint stop_cycle);
    int core;
    int pick;
    int tag;
    bit [31:0] value;
    bit [2:0] index;
    bit write;
    while (cycle < stop_cycle && traffic_on) begin
      core = $urandom_range(CORES - 1);
      pick = $urandom_range(99);
      if (core >= 8 && core < 14) begin
        if (pick < 85) tag = link_post(core, REG_POLL, 0, 0, 0);
        else if (held_xirr[core].size() != 0) tag = link_post(core, REG_XIRR, 1, held_xirr[core].pop_back(), 0);
        else if (pick < 92) tag = link_post(core, REG_XIRR, 0, 0, 0);
        else tag = link_post(core, REG_CPPR, 1, 32'hff, 0);
      end else if (held_xirr[core].size() != 0 && pick < 45) begin
        tag = link_post(core, REG_XIRR, 1, held_xirr[core].pop_back(), 0);
      end else if (pick < 70) begin
        tag = link_post(core, REG_XIRR, 0, 0, 0);
      end else if (pick < 78) begin
        tag = link_post(core, REG_POLL, 0, 0, 0);
      end else if (pick < 82) begin
        tag = link_post(core, REG_REJECT, 1, 0, 0);
      end else if (pick < 87) begin
        value = ($urandom_range(3) == 0) ? $urandom_range(255) : 32'hff;
        tag = link_post(core, REG_CPPR, 1, value, 0);
      end else if (pick < 92) begin
        value = ($urandom_range(1) == 0) ? $urandom_range(255) : 32'hff;
        tag = link_post(core, REG_MFRR, 1, value, 0);
      end else begin
        index = 3'($urandom_range(7));
        write = $urandom_range(1);
        value = $urandom();
        if (index == REG_XIRR && !write) index = REG_POLL;
        if (index == REG_XIRR) value[23:0] = 24'h0;
        tag = link_post(core, index, write, value, 0);
      end
      while (!(request_queue.size() < 2)) @(negedge clk);
      if ($urandom_range(99) < 30) cycles($urandom_range(8));
    end
  endtask

  task automatic random_config(longint stop_cycle);
    int n;
    int pick;
    int row;
    bit [31:0] data;
    bit [1:0] response;
    bit [21:0] old_data;
    while (cycle < stop_cycle && traffic_on) begin
      pick = $urandom_range(99);
      n = random_sources[$urandom_range(random_sources.size() - 1)];
      row = $urandom_range(ROWS - 1);
      if (pick < 25) begin
        table_read(($urandom_range(3) == 0) ? $urandom_range(SOURCES - 1) : n, data);
      end else if (pick < 33) begin
        void'(ecc_decode(word_now[n], old_data));
        table_write(n, entry($urandom_range(8'hfe, 1), $urandom_range(CORES - 1), $urandom_range(3) == 0,
                             random_level[n], $urandom_range(63)));
      end else if (pick < 43) begin
        axi_write(ADDR_PENDING + 16'(4 * row), $urandom() & 32'h00ff_ffff & ($urandom() | $urandom()));
      end else if (pick < 53) begin
        axi_write(ADDR_PENDING_CLEAR + 16'(4 * row), $urandom() & $urandom() & 32'h00ff_ffff);
      end else if (pick < 68) begin
        read_register(ADDR_PENDING + 16'(4 * (random_sources[$urandom_range(random_sources.size() - 1)] / BANKS)), data);
      end else if (pick < 83) begin
        read_register(ADDR_ACTIVE + 16'(4 * (random_sources[$urandom_range(random_sources.size() - 1)] / BANKS)), data);
      end else if (pick < 90) begin
        read_register(ADDR_ERRORS, data);
        if (data[2] && $urandom_range(1)) axi_write(ADDR_ERRORS, 32'h4);
      end else if (pick < 95) begin
        read_register($urandom_range(1) ? ADDR_INFO : ADDR_STATUS, data);
      end else begin
        axi_read(16'h4000 + 16'($urandom_range(16'h3fff)), data, response);
      end
      cycles($urandom_range(30));
    end
  endtask

  // Every core drains what it is offered until nothing is left, then nothing may stay pending
  task automatic drain_and_check(int rounds_quiet = 3);
    bit [31:0] answer;
    int quiet;
    bit [7:0] p;
    bit [21:0] data;
    rsp_stall_percent = 0;
    while (!(request_queue.size() == 0 && request_open.size() == 0)) @(negedge clk);
    foreach (random_sources[i]) begin
      if (random_level[random_sources[i]]) post_event(i % 2, random_sources[i], 0);
    end
    while (!(event_queue[0].size() == 0 && event_queue[1].size() == 0 && !event_busy[0] && !event_busy[1])) @(negedge clk);
    for (int c = 0; c < CORES; c++) begin
      while (held_xirr[c].size() != 0) eoi(c, held_xirr[c].pop_back());
      set_mfrr(c, 8'hff);
      set_cppr(c, 8'hff);
    end
    quiet = 0;
    for (int round = 0; round < 40 && quiet < rounds_quiet; round++) begin
      quiet++;
      for (int c = 0; c < CORES; c++) begin
        accept(c, answer);
        if (answer[23:0] != 0) begin
          quiet = 0;
          void'(held_xirr[c].pop_back());
          eoi(c, {8'hff, answer[23:0]});
        end
      end
      cycles(150);
    end
    for (int n = 0; n < SOURCES; n++) begin
      void'(ecc_decode(word_now[n], data));
      if (pend_certain(n) && !active[n] && word_offers(word_now[n], int'(data[12:8]), p))
        fail($sformatf("source %0d still pending after the drain, its event was never delivered", n));
    end
  endtask

  // Case random: events, link requests and configuration accesses at random, then every core drains
  task automatic test_random(int seed);
    longint stop_cycle;
    watchdog_cycles = 160000;
    random_setup(40, 25);
    for (int c = 0; c < CORES; c++) set_cppr(c, (c % 5 == 4) ? $urandom_range(255) : 8'hff);
    rsp_stall_percent = 8;
    bready_stall_percent = 20;
    rready_stall_percent = 20;
    traffic_on = 1;
    stop_cycle = cycle + 40000;
    fork
      random_events(0, stop_cycle);
      random_events(1, stop_cycle);
      random_link(stop_cycle);
      random_config(stop_cycle);
    join
    traffic_on = 0;
    bready_stall_percent = 0;
    rready_stall_percent = 0;
    drain_and_check();
    $display("random: %0d deliveries, %0d IPI deliveries", deliveries, ipi_deliveries);
  endtask

  // ------------------------------------------------------------------------------------------
  // Case F1 and F11: both ports every cycle, half to pending sources, back-to-back accepts, activity for power
  task automatic test_workload();
    longint start;
    longint events_before;
    longint deliveries_before;
    longint taken;
    longint per_core_before [CORES];
    int window;
    bit [23:0] clear_bits;
    int row;
    watchdog_cycles = 120000;
    window = 20000;
    for (int i = 0; i < 48; i++) begin
      random_sources.push_back(source_at((i * 37 + 5) % ROWS, (i * 7 + 3) % BANKS));
      workload_member[random_sources[i]] = 1;
      workload_pool.push_back(random_sources[i]);
    end
    open_cores(0, CORES - 1);
    foreach (random_sources[i]) table_write(random_sources[i], entry(8'h10 + (i * 29) % 224, i % CORES, 0));

    $display("FIGURE window_start_ns %0d", longint'($realtime));
    start = cycle;
    events_before = events_taken[0] + events_taken[1];
    deliveries_before = deliveries;
    for (int c = 0; c < CORES; c++) per_core_before[c] = delivered[c];
    events_to_pending = 0;
    event_generate = 1;
    link_generate = 1;
    traffic_on = 1;
    fork
      begin
        cycles(window);
        event_generate = 0;
        traffic_on = 0;
      end
      begin
        row = 0;
        while (traffic_on) begin
          clear_bits = 0;
          for (int bank = 0; bank < BANKS; bank++) begin
            if (!workload_member[source_at(row, bank)]) clear_bits[bank] = 1;
          end
          axi_write(ADDR_PENDING_CLEAR + 16'(4 * row), {8'h0, clear_bits});
          row = (row + 1) % ROWS;
        end
      end
    join
    @(negedge clk);
    taken = events_in_window;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    $display("workload: %0d events in %0d cycles, %0d to pending sources, %0d deliveries",
             taken, window_cycles, events_to_pending, deliveries - deliveries_before);
    $display("FIGURE events_per_kcycle %0d", taken * 1000 / window_cycles);
    $display("FIGURE cycles %0d", window_cycles);
    if (taken < 2 * window_cycles) fail("event ports fell below two events a cycle");
    for (int c = 0; c < CORES; c++) begin
      if (delivered[c] - per_core_before[c] < 10)
        fail($sformatf("core %0d got %0d interrupts during the workload", c, delivered[c] - per_core_before[c]));
    end
    cycles(400);
    link_generate = 0;
    while (!(!request_busy)) @(negedge clk);
    drain_and_check();
  endtask

  // ------------------------------------------------------------------------------------------
  // Case F10: event to irq latency over 128 consecutive offsets, sources in rows 0 and 63
  int latency_max;
  int latency_min;

  task automatic latency_probe(int core, int n, int port, longint base, int slots);
    longint taken;
    longint rise;
    bit [31:0] answer;
    for (int i = 0; i < slots; i++) begin
      while (cycle < base + i * 193) @(posedge clk);
      send_event(port, n);
      taken = event_taken[port];
      @(negedge clk);
      while (!irq[core] && cycle < taken + 400) @(negedge clk);
      rise = cycle;
      if (!irq[core]) fail($sformatf("no irq %0d for the event taken in cycle %0d", core, taken));
      if (rise - taken > latency_max) latency_max = int'(rise - taken);
      if (rise - taken < latency_min) latency_min = int'(rise - taken);
      if (rise - taken > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles from the event in cycle %0d to irq %0d", rise - taken, taken, core));
      expect_accept(core, xirr(8'hff, n));
      eoi(core, xirr(8'hff, n));
    end
  endtask

  task automatic test_latency();
    watchdog_cycles = 60000;
    latency_max = 0;
    latency_min = 1000;
    table_write(source_at(0, 5), entry(8'h80, 3, 0));
    table_write(source_at(63, 18), entry(8'h80, 7, 0));
    set_cppr(3, 8'hff);
    set_cppr(7, 8'hff);
    cycles(300);
    latency_probe(3, source_at(0, 5), 0, cycle + 10, 128);
    latency_probe(7, source_at(63, 18), 1, cycle + 10, 128);
    $display("latency: %0d to %0d cycles over 128 offsets, rows 0 and 63", latency_min, latency_max);
    $display("FIGURE latency_max_cycles %0d", latency_max);
  endtask

  // ------------------------------------------------------------------------------------------
  // Resets of one domain alone
  task automatic reset_traffic(longint stop_cycle);
    fork
      random_events(0, stop_cycle);
      random_events(1, stop_cycle);
      random_link(stop_cycle);
    join
  endtask

  // Access on every port in the first cycle after the reset ends
  task automatic first_cycle_accesses(int n);
    axi_access read_access;
    int tag;
    bit [31:0] answer;
    longint released;
    released = cycle;
    post_event(0, n);
    tag = link_post(0, REG_CPPR, 0, 0);
    read_access = axi_post_read(ADDR_TABLE + 16'(4 * n));
    while (!(events_taken[0] >= events_posted[0])) @(negedge clk);
    if (event_taken[0] - released > 6)
      fail($sformatf("event after reset taken %0d cycles after release", event_taken[0] - released));
    link_wait(tag, answer);
    while (!(read_access.done)) @(negedge clk);
    if (read_access.response != OKAY) fail("table read after reset not OKAY");
    expect_equal("entry after reset", read_access.rdata, {4'h0, ecc_encode(RESET_DATA)});
  endtask

  task automatic test_reset_core();
    axi_access write_access;
    axi_access read_access;
    bit [31:0] data;
    longint stop_cycle;
    watchdog_cycles = 80000;
    random_setup(12, 25);
    open_cores(0, CORES - 1);

    // Case F8-core: rst_n alone during traffic with a table write owed its response
    traffic_on = 1;
    stop_cycle = cycle + 1500;
    fork
      reset_traffic(stop_cycle);
      begin
        cycles(400);
        write_access = axi_post_write(ADDR_TABLE + 16'(4 * random_sources[0]), {10'h0, entry(8'h33, 1, 0)});
        while (!(write_access.data_sent && write_access.address_sent)) @(negedge clk);
        cycles(30);
        traffic_on = 0;
        core_reset(10);
        @(posedge clk);
        drop_queued();
        first_cycle_accesses(random_sources[1]);
        if (write_access.response != SLVERR) fail("table write owed across rst_n not answered SLVERR");
      end
    join
    for (int c = 0; c < CORES; c += 7) begin
      link(c, REG_CPPR, 0, 0, data);
      link(c, REG_MFRR, 0, 0, data);
    end
    for (int row = 0; row < ROWS; row += 5) read_register(ADDR_ACTIVE + 16'(4 * row), data);
    read_register(ADDR_PENDING + 16'(4 * (random_sources[1] / BANKS)), data);
    read_register(ADDR_ERRORS, data);
    expect_equal("irq after reset", irq, 0);

    // Case reset-link-held: rst_n with responses held back, none come after
    random_setup(6, 0);
    open_cores(0, CORES - 1);
    rsp_hold = 1;
    for (int k = 0; k < 12; k++) void'(link_post(k, REG_XIRR, 0, 0, 0));
    cycles(30);
    core_reset(8);
    @(posedge clk);
    drop_queued();
    rsp_hold = 0;
    cycles(100);
    first_cycle_accesses(random_sources[12]);

    // Case review2-3-core: rst_n asserted just before clock edges with configuration accesses open
    for (int k = 0; k < 6; k++) begin
      read_access = axi_post_read((k % 2) ? ADDR_ECC_INJECT : ADDR_TABLE + 16'(4 * (100 + k)));
      while (!(read_access.address_sent)) @(negedge clk);
      cycles(k % 3);
      core_reset(6 + k % 2, (k < 3) ? 0.001 : 0.2, k % 2);
      @(posedge clk);
      drop_queued();
      while (!(read_access.done)) @(negedge clk);
      first_cycle_accesses(random_sources[12 + k % 4]);
      axi_write(ADDR_ECC_INJECT, 0);
      read_register(ADDR_ECC_INJECT, data);
      read_register(ADDR_INFO, data);
    end

    // Case reset-at-handshake: configuration accesses taken in the cycles around the rst_n assertion
    for (int k = 0; k < 24; k++) begin
      for (int i = 0; i < 6; i++) void'(axi_post_read(ADDR_TABLE + 16'(4 * (500 + i))));
      while (read_open_queue.size() == 0) @(negedge clk);
      cycles(k);
      core_reset(6, 0.001, k % 2);
      @(posedge clk);
      drop_queued();
      while (read_queue.size() != 0 || read_open_queue.size() != 0) @(negedge clk);
      first_cycle_accesses(random_sources[12 + k % 4]);
    end

    // Traffic after the resets
    random_setup(8, 25);
    open_cores(0, CORES - 1);
    traffic_on = 1;
    stop_cycle = cycle + 3000;
    fork
      reset_traffic(stop_cycle);
      random_config(stop_cycle);
    join
    traffic_on = 0;
    drain_and_check();
  endtask

  // Event, link and table read in the first cycle after a configuration reset ends
  task automatic first_cycle_after_cfg_reset(int n);
    axi_access read_access;
    int tag;
    bit [31:0] answer;
    longint released;
    released = cycle;
    post_event(0, random_sources[n % random_sources.size()]);
    tag = link_post(n % CORES, REG_MFRR, 0, 0);
    read_access = axi_post_read(ADDR_TABLE + 16'(4 * n));
    while (!(events_taken[0] >= events_posted[0])) @(negedge clk);
    if (event_taken[0] - released > 3)
      fail($sformatf("event after a configuration reset taken %0d cycles after release", event_taken[0] - released));
    link_wait(tag, answer);
    while (!(read_access.done)) @(negedge clk);
    if (read_access.response != OKAY) fail("table read after a configuration reset not OKAY");
  endtask

  task automatic test_reset_cfg();
    axi_access write_access;
    axi_access read_access;
    bit [31:0] data;
    int n;
    longint stop_cycle;
    watchdog_cycles = 100000;
    random_setup(12, 25);
    open_cores(0, CORES - 1);
    traffic_on = 1;
    stop_cycle = cycle + 25000;
    fork
      reset_traffic(stop_cycle);
      begin
        // Case review2-3-cfg: cfg_rst_n at every cycle of a table write, entry old or new and no other changed
        for (int k = 0; k < 16; k++) begin
          n = source_at(10 + k, (k * 5) % BANKS);
          write_access = axi_post_write(ADDR_TABLE + 16'(4 * n),
                                        {10'h0, entry(8'h60 + k, k, (k % 4) != 3, 0, 21 + k)});
          while (!(write_access.data_sent && write_access.address_sent)) @(negedge clk);
          cycles(k);
          cfg_reset(6, (k % 4 < 2) ? 0.001 : 0.3, k % 2);
          first_cycle_after_cfg_reset(n);
          table_read(n + 1, data);
          table_read(n + BANKS, data);
          table_read(source_at((10 + k) % ROWS, (k * 5 + 12) % BANKS), data);
        end

        // Case F8-cfg: cfg_rst_n with a read owed, the next read returns its own data
        axi_write(ADDR_ECC_INJECT, 32'h0000_0000);
        for (int k = 0; k < 6; k++) begin
          read_access = axi_post_read((k % 2) ? ADDR_INFO : ADDR_TABLE + 16'(4 * (400 + k)));
          while (!(read_access.address_sent)) @(negedge clk);
          cycles(k);
          cfg_reset(5, 0.001, k % 2);
          read_register(ADDR_ECC_INJECT, data);
          expect_equal("read after a cut-off read", data, 0);
          read_register(ADDR_STATUS, data);
          table_read(401, data);
        end

        // Case cfg-reset-idle: a configuration reset with nothing open changes nothing on the core side
        cfg_reset(4);
        read_register(ADDR_INFO, data);
        for (int row = 0; row < ROWS; row += 8) read_register(ADDR_PENDING + 16'(4 * row), data);
        traffic_on = 0;
      end
    join
    drain_and_check();
  endtask

  // ------------------------------------------------------------------------------------------
  // AXI port closed ahead of a core reset

  // Latencies in clk edges. Edge S is the first edge after the pin change, rst_n takes
  // effect four edges after S, and cfg_rst_n three cfg_clk edges after its own edge S.
  localparam int CORE_RESET_EDGES = 5;
  localparam int SAMPLE_TO_EFFECT = 4;
  localparam int CFG_RESET_EDGES = 6;
  localparam int RELEASE_GAP_CFG_LATER = 75;
  localparam int RELEASE_GAP_CORE_LATER = 3;
  localparam int INIT_CYCLES = 64;
  localparam int REOPEN_LIMIT = 200;
  localparam int RESPONSE_STALL_PERCENT = 25;
  localparam int WRITTEN_FIRST = 600;
  localparam int READ_FIRST = 700;
  localparam int ENTRY_SET = 4;

  class reset_axi_access extends axi_access;
    longint address_edge;
    longint data_edge;
    longint presented;
  endclass

  // Driver state
  reset_axi_access closing_write;
  reset_axi_access closing_read;
  reset_axi_access closing_write_queue [$];
  reset_axi_access closing_read_queue [$];
  reset_axi_access closing_writes_open [$];
  reset_axi_access closing_reads_open [$];
  bit closing_offer;
  longint closing_offer_from;
  bit closing_read_since_write;
  bit closing_traffic;
  int closing_serial;
  bit closing_b_seen;
  bit closing_b_stalled;
  longint closing_b_presented;
  bit [1:0] closing_b_last;
  bit closing_r_seen;
  bit closing_r_stalled;
  longint closing_r_presented;
  bit [1:0] closing_r_last;
  bit [31:0] closing_r_last_data;

  // Reset of the current attempt, as clk edge numbers
  bit closing_core;
  bit closing_core_done;
  bit closing_phase;
  bit closing_pulse;
  int closing_width;
  bit closing_idle;
  longint closing_fall;
  longint closing_sample;
  longint closing_edge;
  longint closing_last;
  longint closing_kept_last;
  longint closing_open;
  bit closing_cfg;
  longint closing_cfg_edge;
  longint closing_cfg_open;
  bit closing_reopened;
  bit closing_reopen_read;
  bit closing_reopen_write;

  // Values each written entry may hold
  bit [21:0] closing_allowed [ENTRY_SET][$];

  // Counts for the summary
  int closing_last_hits [2];
  int closing_lost;
  int closing_dropped;
  int closing_slverr;
  int closing_held_across;
  int closing_split;
  int closing_lost_transfers;
  int closing_pulse_open [2];
  int closing_pulse_slverr [2];
  int closing_attempt_open;
  int closing_orders [3];
  int closing_kept_across;
  longint closing_kept_latest [2];
  longint closing_slverr_earliest [2];
  longint closing_reopen_min;
  longint closing_reopen_max;
  int closing_idle_cases [2][2];
  int closing_idle_ready [2];

  function automatic longint next_cfg_edge();
    return cfg_clk ? cycle + 2 : cycle + 1;
  endfunction

  function automatic bit port_closed_at(longint edge_at);
    if (closing_core && edge_at > closing_last && edge_at < closing_open) return 1;
    if (closing_cfg && edge_at >= closing_cfg_edge && edge_at <= closing_cfg_open) return 1;
    return 0;
  endfunction

  function automatic bit closing_core_closed(longint edge_at);
    return closing_core && edge_at > closing_last && edge_at < closing_open;
  endfunction

  function automatic bit past_closure(longint edge_at);
    return (closing_core && edge_at > closing_last) || (closing_cfg && edge_at > closing_cfg_edge);
  endfunction

  function automatic string closing_reset_text();
    string text;
    string how;
    string width;
    text = "";
    how = "a cfg_clk edge";
    if (closing_phase) how = "between cfg_clk edges";
    width = "";
    if (closing_pulse) width = $sformatf(" for %0d cycle%s", closing_width, closing_width == 1 ? "" : "s");
    if (closing_idle) width = {width, " with the port idle"};
    if (closing_core)
      text = {$sformatf("rst_n fell in cycle %0d%s, edge S %0d is %s, so edge E is %0d, ", closing_fall, width,
                        closing_sample, how, closing_edge),
              $sformatf("the last handshake %0d and the last kept answer presented on %0d", closing_last, closing_kept_last)};
    if (closing_core && closing_cfg) text = {text, "; "};
    if (closing_cfg) text = {text, $sformatf("cfg_rst_n takes effect on edge %0d", closing_cfg_edge)};
    return text;
  endfunction

  function automatic reset_axi_access closing_new_write();
    reset_axi_access access;
    int k;
    access = new();
    access.write = 1;
    access.strobe = 4'hf;
    access.tag = closing_serial++;
    k = access.tag % ENTRY_SET;
    if (access.tag % 2 == 0) begin
      access.address = ADDR_INFO;
      access.data = $urandom();
    end else begin
      access.address = ADDR_TABLE + 16'(4 * (WRITTEN_FIRST + k));
      access.data = {10'h0, entry(8'h40 + access.tag % 64, access.tag % CORES, 1, 0, access.tag % 64)};
    end
    return access;
  endfunction

  function automatic reset_axi_access closing_new_read(bit [15:0] address);
    reset_axi_access access;
    access = new();
    access.tag = closing_serial++;
    access.address = address;
    return access;
  endfunction

  function automatic bit [15:0] closing_traffic_address();
    if (closing_serial % 3 == 0) return ADDR_INFO;
    return ADDR_TABLE + 16'(4 * (READ_FIRST + closing_serial % ENTRY_SET));
  endfunction

  function automatic int closing_written_entry(bit [15:0] address);
    int n;
    if (address < ADDR_TABLE) return -1;
    n = (address - ADDR_TABLE) >> 2;
    if (n < WRITTEN_FIRST || n >= WRITTEN_FIRST + ENTRY_SET) return -1;
    return n - WRITTEN_FIRST;
  endfunction

  // Taken on or before the last handshake, and its answer taken by the configuration side after
  // edge E. That side presents an answer on the cfg_clk edge after the one that takes it, so an
  // answer presented after the first cfg_clk edge after E was not taken by E.
  function automatic bit closing_cut(reset_axi_access access);
    return closing_core && access.taken <= closing_last && access.presented > closing_kept_last;
  endfunction

  function automatic void closing_note_open(reset_axi_access access);
    if (!closing_core || access.taken > closing_last || access.presented < closing_edge) return;
    closing_attempt_open++;
    if (closing_pulse) closing_pulse_open[closing_phase]++;
    if (!closing_cut(access) && access.response == OKAY) begin
      closing_kept_across++;
      if (access.presented - closing_edge > closing_kept_latest[closing_phase])
        closing_kept_latest[closing_phase] = access.presented - closing_edge;
    end
    if (closing_cut(access) && access.response == SLVERR && access.presented - closing_edge < closing_slverr_earliest[closing_phase])
      closing_slverr_earliest[closing_phase] = access.presented - closing_edge;
    if (closing_pulse && closing_cut(access) && access.response == SLVERR) closing_pulse_slverr[closing_phase]++;
  endfunction

  // Address and data taken on either side of the closure, a case the text leaves open. The
  // channel still owed stays offered through the closure.
  function automatic bit closing_split_write(reset_axi_access access);
    return closing_core && access.write && ((access.address_edge <= closing_last) != (access.data_edge <= closing_last));
  endfunction

  function automatic void closing_write_answered(reset_axi_access access);
    int k;
    string what;
    what = $sformatf("write %04x taken on edge %0d, presented on edge %0d", access.address, access.taken, access.presented);
    if (closing_core && access.presented < closing_edge && access.answered >= closing_edge) closing_held_across++;
    closing_note_open(access);
    if (closing_cut(access)) begin
      if (access.response != SLVERR)
        fail($sformatf("%s, after the first cfg_clk edge after E, answered %0d, expected SLVERR (%s)", what, access.response,
                       closing_reset_text()));
      else closing_slverr++;
      return;
    end
    if (closing_split_write(access)) begin
      closing_split++;
      if (access.response == SLVERR) return;
    end
    if (access.response != OKAY) begin
      fail($sformatf("%s answered %0d, expected OKAY (%s)", what, access.response, closing_reset_text()));
      return;
    end
    k = closing_written_entry(access.address);
    if (k < 0) return;

    // Acted before the core reset, which the table initialization undoes
    if (closing_core && closing_core_done && access.taken < closing_edge) return;
    closing_allowed[k].delete();
    closing_allowed[k].push_back(access.data[21:0]);
  endfunction

  function automatic void closing_read_answered(reset_axi_access access);
    int k;
    bit found;
    bit [31:0] expected;
    string what;
    what = $sformatf("read %04x taken on edge %0d, presented on edge %0d", access.address, access.taken, access.presented);
    if (closing_core && access.presented < closing_edge && access.answered >= closing_edge) closing_held_across++;
    closing_note_open(access);
    if (closing_cut(access)) begin
      if (access.response != SLVERR)
        fail($sformatf("%s, after the first cfg_clk edge after E, answered %0d, expected SLVERR (%s)", what, access.response,
                       closing_reset_text()));
      else closing_slverr++;
      return;
    end
    if (access.response != OKAY) begin
      fail($sformatf("%s answered %0d, expected OKAY (%s)", what, access.response, closing_reset_text()));
      return;
    end
    k = closing_written_entry(access.address);
    if (access.address == ADDR_INFO) begin
      expected = INFO_VALUE;
    end else if (k < 0) begin
      expected = {4'h0, ecc_encode(RESET_DATA)};
    end else begin
      found = 0;
      for (int i = 0; i < closing_allowed[k].size(); i++) begin
        if (access.rdata == {4'h0, ecc_encode(closing_allowed[k][i])}) found = 1;
      end
      if (!found) fail($sformatf("%s returned %08x, which no write left there (%s)", what, access.rdata, closing_reset_text()));
      closing_allowed[k].delete();
      closing_allowed[k].push_back(access.rdata[21:0]);
      return;
    end
    if (access.rdata != expected)
      fail($sformatf("%s returned %08x, expected %08x (%s)", what, access.rdata, expected, closing_reset_text()));
  endfunction

  // A table write dropped by cfg_rst_n may still be finished on the core side
  function automatic void closing_drop(reset_axi_access access);
    int k;
    access.aborted = 1;
    access.done = 1;
    closing_dropped++;
    k = closing_written_entry(access.address);
    if (access.write && k >= 0 && !closing_core) closing_allowed[k].push_back(access.data[21:0]);
  endfunction

  function automatic void closing_handshake(longint edge_at, bit address_taken, bit data_taken, bit read_taken);
    string channels;
    channels = "";
    if (address_taken) channels = {channels, " aw"};
    if (data_taken) channels = {channels, " w"};
    if (read_taken) channels = {channels, " ar"};
    if (port_closed_at(edge_at)) fail($sformatf("AXI handshake on%s at edge %0d while the port is closed (%s)", channels, edge_at, closing_reset_text()));
    if (closing_core && edge_at == closing_last) closing_last_hits[closing_phase]++;
    if (closing_cfg && edge_at == closing_cfg_edge - 2) closing_lost++;
    if (past_closure(edge_at) && edge_at >= closing_open && !closing_reopened) begin
      closing_reopened = 1;
      if (edge_at - closing_open < closing_reopen_min) closing_reopen_min = edge_at - closing_open;
      if (edge_at - closing_open > closing_reopen_max) closing_reopen_max = edge_at - closing_open;
    end
    if (read_taken && past_closure(edge_at)) closing_reopen_read = 1;
  endfunction

  // Event ports and link as an independent mark of edge E: their last handshake is on E - 1
  function automatic void reset_axi_cycle();
    if (!closing_core) return;
    if (cycle == closing_edge - 2) begin
      if (!ev0_ready || !ev1_ready || !link_req_ready)
        fail($sformatf("ready of event ports and link %b%b%b for edge E - 1, which must still take transfers (%s)",
                       ev0_ready, ev1_ready, link_req_ready, closing_reset_text()));
      if (ev0_valid || ev1_valid || link_req_valid) closing_lost_transfers++;
    end
    if (cycle == closing_edge - 1 && (ev0_ready || ev1_ready || link_req_ready))
      fail($sformatf("ready of event ports and link %b%b%b for edge E (%s)", ev0_ready, ev1_ready, link_req_ready,
                     closing_reset_text()));
  endfunction

  // One cfg_clk cycle of the driver: inputs for the coming cfg_clk edge, handshakes on it
  function automatic void reset_axi_tick();
    longint edge_at;
    reset_axi_access access;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit write_taken;
    bit offered;
    edge_at = cycle + 1;

    // The table returns to its reset values from edge E on
    if (closing_core && !closing_core_done && edge_at >= closing_edge) begin
      closing_core_done = 1;
      for (int k = 0; k < ENTRY_SET; k++) begin
        closing_allowed[k].delete();
        closing_allowed[k].push_back(RESET_DATA);
      end
    end

    // Closed port
    if (port_closed_at(edge_at) && (axi_awready || axi_wready || axi_arready))
      fail($sformatf("AXI ready %b%b%b before edge %0d while the port is closed (%s)", axi_awready, axi_wready, axi_arready,
                     edge_at, closing_reset_text()));
    if (closing_cfg && edge_at > closing_cfg_edge && edge_at <= closing_cfg_open && (axi_bvalid || axi_rvalid))
      fail($sformatf("AXI response valid before edge %0d in the configuration reset (%s)", edge_at, closing_reset_text()));

    // Idle port on the last allowed edge
    if (closing_idle && edge_at == closing_last) begin
      if (closing_write != null || closing_read != null || closing_writes_open.size() != 0 || closing_reads_open.size() != 0 ||
          axi_bvalid || axi_rvalid)
        fail($sformatf("AXI port not idle on the last allowed edge %0d: write %0d, read %0d, %0d writes and %0d reads open, bvalid %b, rvalid %b (%s)",
                       edge_at, closing_write != null, closing_read != null, closing_writes_open.size(), closing_reads_open.size(),
                       axi_bvalid, axi_rvalid, closing_reset_text()));
      if (axi_awready && axi_wready && axi_arready) closing_idle_ready[closing_phase]++;
    end

    // Requests. Reads are offered in every cycle, and a write after each read, because a
    // waiting write is always served first and would hold the reads off. While the core reset
    // holds the port closed, a write is offered in every cycle too.
    if (closing_write == null) begin
      if (closing_write_queue.size() != 0) begin
        closing_write = closing_write_queue.pop_front();
      end else if (closing_offering(edge_at) && (closing_read_since_write || closing_core_closed(edge_at))) begin
        closing_write = closing_new_write();
        closing_read_since_write = 0;
      end
    end
    if (closing_read == null) begin
      if (closing_read_queue.size() != 0) closing_read = closing_read_queue.pop_front();
      else if (closing_offering(edge_at)) closing_read = closing_new_read(closing_traffic_address());
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    if (closing_write != null) begin
      axi_awvalid = !closing_write.address_sent;
      axi_wvalid = !closing_write.data_sent;
      axi_awaddr = closing_write.address;
      axi_wdata = closing_write.data;
      axi_wstrb = closing_write.strobe;
    end
    if (closing_read != null) begin
      axi_arvalid = 1;
      axi_araddr = closing_read.address;
    end

    address_taken = axi_awvalid && axi_awready;
    data_taken = axi_wvalid && axi_wready;
    read_taken = axi_arvalid && axi_arready;
    if (address_taken || data_taken || read_taken) closing_handshake(edge_at, address_taken, data_taken, read_taken);
    if (closing_offering(edge_at) && closing_core_closed(edge_at) && edge_at >= closing_edge) begin
      offered = 0;
      if (closing_write != null)
        offered = axi_arvalid && (axi_awvalid || closing_write.address_sent) && (axi_wvalid || closing_write.data_sent);
      if (!offered)
        fail($sformatf("testbench offers no access on some channel at edge %0d in the closure (%s)", edge_at,
                       closing_reset_text()));
    end
    if (address_taken) begin
      closing_write.address_sent = 1;
      closing_write.address_edge = edge_at;
    end
    if (data_taken) begin
      closing_write.data_sent = 1;
      closing_write.data_edge = edge_at;
    end
    write_taken = 0;
    if (closing_write != null) write_taken = closing_write.address_sent && closing_write.data_sent;
    if (write_taken) begin
      closing_write.taken = edge_at;
      if (past_closure(edge_at)) closing_reopen_write = 1;
      if (closing_cfg && edge_at == closing_cfg_edge) begin
        closing_write.aborted = 1;
        closing_write.done = 1;
      end else begin
        closing_writes_open.push_back(closing_write);
      end
      closing_write = null;
    end
    if (read_taken) begin
      closing_read_since_write = 1;
      closing_read.taken = edge_at;
      closing_read.address_sent = 1;
      if (closing_cfg && edge_at == closing_cfg_edge) begin
        closing_read.aborted = 1;
        closing_read.done = 1;
      end else begin
        closing_reads_open.push_back(closing_read);
      end
      closing_read = null;
    end

    // Write response
    axi_bready = ($urandom_range(99) >= RESPONSE_STALL_PERCENT);
    if (closing_b_stalled && (!axi_bvalid || axi_bresp != closing_b_last))
      fail($sformatf("write response changed before it was taken (%s)", closing_reset_text()));
    if (axi_bvalid && !closing_b_seen) begin
      closing_b_seen = 1;
      closing_b_presented = cycle - 1;
    end
    closing_b_stalled = axi_bvalid && !axi_bready;
    closing_b_last = axi_bresp;
    if (axi_bvalid && axi_bready) begin
      closing_b_seen = 0;
      if (closing_writes_open.size() == 0) begin
        fail($sformatf("write response on edge %0d without a write (%s)", edge_at, closing_reset_text()));
      end else begin
        access = closing_writes_open.pop_front();
        access.response = axi_bresp;
        access.answered = edge_at;
        access.presented = closing_b_presented;
        access.done = 1;
        closing_write_answered(access);
      end
    end

    // Read response
    axi_rready = ($urandom_range(99) >= RESPONSE_STALL_PERCENT);
    if (closing_r_stalled && (!axi_rvalid || axi_rresp != closing_r_last || axi_rdata != closing_r_last_data))
      fail($sformatf("read response changed before it was taken (%s)", closing_reset_text()));
    if (axi_rvalid && !closing_r_seen) begin
      closing_r_seen = 1;
      closing_r_presented = cycle - 1;
    end
    closing_r_stalled = axi_rvalid && !axi_rready;
    closing_r_last = axi_rresp;
    closing_r_last_data = axi_rdata;
    if (axi_rvalid && axi_rready) begin
      closing_r_seen = 0;
      if (closing_reads_open.size() == 0) begin
        fail($sformatf("read response on edge %0d without a read (%s)", edge_at, closing_reset_text()));
      end else begin
        access = closing_reads_open.pop_front();
        access.response = axi_rresp;
        access.rdata = axi_rdata;
        access.answered = edge_at;
        access.presented = closing_r_presented;
        access.done = 1;
        closing_read_answered(access);
      end
    end

    // cfg_rst_n takes effect on this edge, and the port forgets every access it holds
    if (closing_cfg && edge_at == closing_cfg_edge) begin
      while (closing_writes_open.size() != 0) closing_drop(closing_writes_open.pop_front());
      while (closing_reads_open.size() != 0) closing_drop(closing_reads_open.pop_front());
      if (closing_write != null) begin
        if (closing_write.address_sent || closing_write.data_sent) begin
          closing_write.aborted = 1;
          closing_write.done = 1;
          closing_write = null;
        end
      end
      closing_b_seen = 0;
      closing_r_seen = 0;
      closing_b_stalled = 0;
      closing_r_stalled = 0;
    end
  endfunction

  task automatic reset_axi_feed();
    int source;
    int core;
    source = 0;
    core = 0;
    while (closing_traffic) begin
      for (int port = 0; port < 2; port++) begin
        if (event_queue[port].size() < 2) begin
          post_event(port, 900 + source, 1);
          source = (source + 1) % 64;
        end
      end
      if (request_queue.size() < 2) begin
        void'(link_post(core, (core % 2) ? REG_MFRR : REG_POLL, core % 2, 32'hff, 0));
        core = (core + 1) % CORES;
      end
      @(negedge clk);
    end
  endtask

  // Written with != and || because the simulator evaluates a handle compared with null and ANDed
  // with a negated bit wrongly, which ended the wait for an idle port with an access still offered.
  function automatic bit closing_port_idle();
    if (closing_write != null || closing_read != null) return 0;
    if (closing_writes_open.size() != 0 || closing_reads_open.size() != 0) return 0;
    if (axi_bvalid || axi_rvalid) return 0;
    return 1;
  endfunction

  function automatic bit closing_offering(longint edge_at);
    return closing_offer && edge_at >= closing_offer_from;
  endfunction

  function automatic bit closing_table_read_taken();
    foreach (closing_reads_open[i])
      if (closing_reads_open[i].address >= ADDR_TABLE && closing_reads_open[i].taken >= cycle - 1) return 1;
    return 0;
  endfunction

  // Mode 0 rst_n alone, 1 rst_n and cfg_rst_n together, 2 cfg_rst_n alone, 3 rst_n low for one
  // clk cycle, 4 and 5 rst_n low for one and two clk cycles with the AXI port idle. Phase 1
  // drops the pins in a clk cycle that begins on a cfg_clk edge, so edge S lies between cfg_clk
  // edges, and phase 0 in one that ends on a cfg_clk edge. Order applies to mode 1: 0 releases
  // both pins together, 1 releases rst_n first and 2 cfg_rst_n first.
  task automatic reset_axi_attempt(int mode, bit phase, real offset_ns, int lead, int order);
    reset_axi_access access;
    request_t head;
    longint limit;
    longint core_open;
    watchdog_cycles = cycle + 5000;
    closing_reopened = 0;
    closing_open = NEVER;
    closing_reopen_read = 0;
    closing_reopen_write = 0;
    closing_attempt_open = 0;
    closing_pulse = 0;
    closing_width = 0;
    closing_idle = 0;
    closing_offer = 1;
    closing_offer_from = 0;
    closing_traffic = 1;
    fork
      reset_axi_feed();
    join_none
    cycles(24 + lead);

    // The pulse falls a set time after a table read is taken, so that an access is open across
    // edge E
    if (mode == 3) begin
      while (!closing_table_read_taken()) @(negedge clk);
      cycles(lead / 2);
    end

    // An access held by the port can keep its ready outputs low and hide a gap in the closure.
    // Offers stop until every access is answered, and start again on the first edge after the
    // last allowed handshake.
    if (mode >= 4) begin
      closing_offer = 0;
      while (!closing_port_idle()) @(negedge clk);
      cycles(2);
    end

    // Pins fall at the chosen point of a clk cycle
    @(posedge clk);
    #0.01;
    if (cfg_clk != phase) begin
      @(posedge clk);
      #0.01;
    end
    #(offset_ns - 0.01);
    if (mode != 2) begin
      rst_n = 0;
      core_reset_on = cycle;
      core_reset_off = NEVER;
      closing_fall = cycle;
      closing_phase = cfg_clk;
      closing_pulse = (mode >= 3);
      closing_width = (mode == 5) ? 2 : 1;
      closing_idle = (mode >= 4);
      closing_sample = cycle + 1;
      closing_edge = closing_sample + SAMPLE_TO_EFFECT;
      closing_last = closing_edge - (cfg_clk ? 1 : 2);
      closing_kept_last = closing_edge + (cfg_clk ? 1 : 2);
      closing_open = NEVER;
      closing_core_done = 0;
      closing_core = 1;
      if (closing_idle) begin
        closing_offer_from = closing_last + 1;
        closing_offer = 1;
        closing_idle_cases[closing_width - 1][closing_phase]++;
      end
    end
    if (mode == 1 || mode == 2) begin
      cfg_rst_n = 0;
      cfg_reset_on = cycle;
      cfg_reset_off = NEVER;
      closing_cfg_edge = next_cfg_edge() + CFG_RESET_EDGES;
      closing_cfg_open = NEVER;
      closing_cfg = 1;
    end

    // A one-cycle pulse stands for a two-cycle pulse that came so close to a clk edge that the
    // first synchronizer stage saw it low on one edge only. Edge S alone samples it low. A
    // two-cycle pulse is sampled low on edges S and S + 1.
    if (mode >= 3) begin
      #(closing_width * period_ns);
      rst_n = 1;
      core_reset_off = cycle;
      core_open = cycle + CORE_RESET_EDGES + INIT_CYCLES;

      // The pulse ends before the window in which the port monitor drops the link requests, so
      // drop them and reset the model here, after edge E with every port not ready
      while (cycle < closing_edge) @(negedge clk);
      while (request_open.size() != 0) begin
        head = request_open.pop_front();
        if (head.keep) link_answer[head.tag] = 32'hdead_0000;
      end
      rsp_on_time = 1;
      model_reset(cycle);
      for (int c = 0; c < CORES; c++) held_xirr[c].delete();
      closing_open = core_open;
    end else begin
      cycles(6);

      // Release at the falling edge, in the chosen order
      if (mode == 1) closing_orders[order]++;
      @(negedge clk);
      if (mode == 1 && order == 2) begin
        cfg_rst_n = 1;
        cfg_reset_off = cycle;
        closing_cfg_open = next_cfg_edge() + CFG_RESET_EDGES;
        cycles(RELEASE_GAP_CORE_LATER);
        @(negedge clk);
      end
      if (mode != 2) begin
        rst_n = 1;
        core_reset_off = cycle;
        model_reset(cycle);
        for (int c = 0; c < CORES; c++) held_xirr[c].delete();
        closing_open = cycle + CORE_RESET_EDGES + INIT_CYCLES;
      end
      if (mode == 1 && order == 1) begin
        cycles(RELEASE_GAP_CFG_LATER);
        @(negedge clk);
      end
      if (mode == 2 || (mode == 1 && order != 2)) begin
        cfg_rst_n = 1;
        cfg_reset_off = cycle;
        closing_cfg_open = next_cfg_edge() + CFG_RESET_EDGES;
      end
      if (mode == 2) closing_open = closing_cfg_open + 1;
      if (mode == 1 && closing_cfg_open + 1 > closing_open) closing_open = closing_cfg_open + 1;
    end

    // A read and a write held through the closure are taken in the first cycle the port opens
    limit = closing_open + REOPEN_LIMIT;
    while (!(closing_reopen_read && closing_reopen_write) && cycle < limit) @(negedge clk);
    if (!(closing_reopen_read && closing_reopen_write))
      fail($sformatf("AXI port not open again %0d cycles after edge %0d (read taken %0d, write taken %0d; %s)", REOPEN_LIMIT,
                     closing_open, closing_reopen_read, closing_reopen_write, closing_reset_text()));
    closing_offer = 0;
    closing_traffic = 0;
    @(posedge clk);
    drop_queued();
    while (!(closing_write == null && closing_read == null && closing_writes_open.size() == 0 && closing_reads_open.size() == 0
             && closing_write_queue.size() == 0 && closing_read_queue.size() == 0) && cycle < limit + 400) @(negedge clk);
    if (closing_writes_open.size() != 0 || closing_reads_open.size() != 0)
      fail($sformatf("%0d writes and %0d reads never answered (%s)", closing_writes_open.size(), closing_reads_open.size(),
                     closing_reset_text()));
    if (mode == 3 && closing_attempt_open == 0)
      fail($sformatf("no access open across edge E of the one-cycle rst_n pulse (%s)", closing_reset_text()));

    // No write taken before the reset shows after it
    for (int k = 0; k < ENTRY_SET; k++) begin
      access = closing_new_read(ADDR_TABLE + 16'(4 * (WRITTEN_FIRST + k)));
      closing_read_queue.push_back(access);
    end
    while (!access.done && cycle < limit + 800) @(negedge clk);
    if (!access.done) fail("read-back of the written entries not answered");
    closing_core = 0;
    closing_cfg = 0;
    closing_pulse = 0;
    closing_idle = 0;
    cycles(4);
  endtask

  task automatic test_reset_axi();
    real offsets [3];
    offsets = '{0.05, period_ns / 2.0, period_ns - 0.001};
    closing_write = null;
    closing_read = null;
    closing_read_since_write = 1;
    closing_serial = 0;
    closing_core = 0;
    closing_cfg = 0;
    closing_b_seen = 0;
    closing_r_seen = 0;
    closing_b_stalled = 0;
    closing_r_stalled = 0;
    closing_last_hits = '{0, 0};
    closing_lost = 0;
    closing_dropped = 0;
    closing_slverr = 0;
    closing_held_across = 0;
    closing_split = 0;
    closing_lost_transfers = 0;
    closing_pulse_open = '{0, 0};
    closing_pulse_slverr = '{0, 0};
    closing_orders = '{0, 0, 0};
    closing_kept_across = 0;
    closing_kept_latest = '{-1, -1};
    closing_slverr_earliest = '{NEVER, NEVER};
    closing_pulse = 0;
    closing_reopen_min = NEVER;
    closing_reopen_max = -NEVER;
    closing_idle_cases = '{'{0, 0}, '{0, 0}};
    closing_idle_ready = '{0, 0};
    closing_idle = 0;
    closing_width = 0;
    for (int k = 0; k < ENTRY_SET; k++) closing_allowed[k].push_back(RESET_DATA);
    reset_axi_driver = 1;

    // Case reset-axi-core, reset-axi-both, reset-axi-cfg, reset-axi-pulse, reset-axi-idle-pulse:
    // each pin phase and point in the cycle, four traffic leads (two with the port idle), and in
    // reset-axi-both every release order
    for (int mode = 0; mode < 6; mode++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int position = 0; position < 3; position++) begin
          for (int lead = 0; lead < 8; lead += (mode >= 4) ? 4 : 2)
            reset_axi_attempt(mode, phase, offsets[position], lead, (lead / 2 + position) % 3);
        end
      end
    end
    reset_axi_driver = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    watchdog_cycles = cycle + 2000;

    $display("reset-axi: handshakes on the last edge %0d (cycle ending on cfg_clk) and %0d (cycle beginning on it)",
             closing_last_hits[0], closing_last_hits[1]);
    $display("reset-axi: %0d SLVERR answers, %0d answers held across edge E, %0d split writes, %0d event or link transfers on E - 1",
             closing_slverr, closing_held_across, closing_split, closing_lost_transfers);
    $display("reset-axi: %0d handshakes on the last edge before cfg_rst_n, %0d accesses dropped in flight", closing_lost,
             closing_dropped);
    $display("reset-axi: first handshake %0d to %0d cycles after the earliest allowed edge", closing_reopen_min, closing_reopen_max);
    $display("reset-axi: one-cycle pulses, edge S on a cfg_clk edge and between: %0d and %0d accesses open across E, %0d and %0d SLVERR",
             closing_pulse_open[0], closing_pulse_open[1], closing_pulse_slverr[0], closing_pulse_slverr[1]);
    $display("reset-axi: %0d answers kept across edge E, presented up to E + %0d and E + %0d (edge S on a cfg_clk edge and between)",
             closing_kept_across, closing_kept_latest[0], closing_kept_latest[1]);
    $display("reset-axi: SLVERR answers presented from E + %0d and E + %0d", closing_slverr_earliest[0], closing_slverr_earliest[1]);
    $display("reset-axi: idle port, one-cycle pulses %0d and %0d, two-cycle pulses %0d and %0d (edge S on a cfg_clk edge and between)",
             closing_idle_cases[0][0], closing_idle_cases[0][1], closing_idle_cases[1][0], closing_idle_cases[1][1]);
    $display("reset-axi: idle port, every ready output high on the last allowed edge in %0d and %0d of those cases",
             closing_idle_ready[0], closing_idle_ready[1]);
    $display("reset-axi: both resets released together %0d times, rst_n first %0d, cfg_rst_n first %0d", closing_orders[0],
             closing_orders[1], closing_orders[2]);

    // Cases the attempts must reach
    if (closing_last_hits[0] == 0 || closing_last_hits[1] == 0) fail("reset-axi: no AXI handshake on the last allowed edge in some phase");
    if (closing_slverr == 0) fail("reset-axi: no access answered SLVERR across a core reset");
    if (closing_lost == 0) fail("reset-axi: no handshake on the last edge before cfg_rst_n takes effect");
    if (closing_pulse_slverr[0] == 0 || closing_pulse_slverr[1] == 0)
      fail("reset-axi: no SLVERR answer across a one-cycle rst_n pulse in some phase");
    if (closing_orders[1] == 0 || closing_orders[2] == 0) fail("reset-axi: both resets never released in some order");
    if (closing_kept_across == 0) fail("reset-axi: no answer taken by edge E and presented after it");
  endtask

  // ------------------------------------------------------------------------------------------
  // Every port closed from the edge where its reset takes effect until it opens again.
  // Edges carry the value that cycle takes on them, so the tick in cycle n drives the
  // handshakes of edge n + 1.

  localparam int PORTS = 6;
  localparam int PORT_EV0 = 0;
  localparam int PORT_EV1 = 1;
  localparam int PORT_LINK = 2;
  localparam int PORT_AW = 3;
  localparam int PORT_W = 4;
  localparam int PORT_AR = 5;
  localparam int CFG_SAMPLE_TO_EFFECT = 6;
  localparam int PORTS_HOLD = 6;
  localparam int PORTS_REOPEN_LIMIT = 300;

  // The text gives the AXI port's opening after rst_n only as the end of the table
  // initialization with the core side idle. Release 1.1 takes its first access on the first
  // cfg_clk edge at least this many clk edges after the release takes effect, and 1.2 must
  // open as 1.1 does.
  localparam int AXI_OPEN_AFTER_CORE_RELEASE = 66;

  // Offers around the closure
  localparam int OFFER_BUSY = 0;
  localparam int OFFER_AT_LAST = 1;
  localparam int OFFER_AFTER_LAST = 2;

  // Attempt
  int ports_which;
  bit ports_phase;
  real ports_offset;
  int ports_width;
  int ports_offer;
  bit ports_axi_read;
  int ports_order;
  bit ports_core;
  bit ports_cfg;
  bit ports_watching;
  longint ports_fall;
  longint ports_core_sample;
  longint ports_core_effect;
  longint ports_core_release;
  longint ports_cfg_sample;
  longint ports_cfg_effect;
  longint ports_cfg_release;
  longint ports_last [PORTS];
  longint ports_open [PORTS];
  bit ports_axi_exact;
  bit ports_axi_reopened;
  bit ports_axi_last_taken;
  bit ports_axi_need_address;
  bit ports_axi_address_taken;
  longint ports_resume_core;
  longint ports_resume_axi;

  // AXI driver
  axi_access ports_write;
  axi_access ports_read;
  axi_access ports_writes_open [$];
  axi_access ports_reads_open [$];
  bit ports_read_since_write;
  int ports_first_kind;

  // Counts for the summary
  int ports_attempts [3];
  int ports_last_hits [PORTS];
  int ports_open_hits [PORTS];
  int ports_slverr;
  int ports_last_slverr;
  longint ports_axi_late;
  int ports_failures [PORTS][3];
  bit ports_failed [PORTS];
  string ports_case;

  function automatic string ports_name(int port);
    string names [PORTS];
    names = '{"ev0", "ev1", "link request", "AXI aw", "AXI w", "AXI ar"};
    return names[port];
  endfunction

  function automatic string ports_context();
    string reset_name;
    string width;
    string offer;
    string side;
    string text;
    reset_name = "both";
    if (ports_which == 0) reset_name = "rst_n";
    if (ports_which == 1) reset_name = "cfg_rst_n";
    side = "ends";
    if (ports_phase) side = "begins";
    width = "held";
    if (ports_width > 0) width = $sformatf("%0d-cycle pulse", ports_width);
    offer = "busy";
    if (ports_offer == OFFER_AT_LAST) offer = "idle, offered from the last edge";
    if (ports_offer == OFFER_AFTER_LAST) offer = "idle, offered after the last edge";
    if (ports_offer != OFFER_BUSY && ports_axi_read) offer = {offer, ", AXI read"};
    if (ports_offer != OFFER_BUSY && !ports_axi_read) offer = {offer, ", AXI write"};
    text = $sformatf("reset %s, %s, pin fell %0.3f ns into cycle %0d, which %s on a cfg_clk edge, %s", reset_name, width,
                     ports_offset, ports_fall, side, offer);
    if (test_mode) text = {"test mode, ", text};
    if (ports_which == 2 && ports_width == 0) text = {text, $sformatf(", release order %0d", ports_order)};
    if (ports_core && test_mode)
      text = {text, $sformatf("; rst_n edge E %0d, R %s", ports_core_effect, ports_edge_text(ports_core_release))};
    else if (ports_core)
      text = {text, $sformatf("; rst_n edge S %0d, E %0d, release takes effect on %s", ports_core_sample, ports_core_effect,
                              ports_edge_text(ports_core_release))};
    if (ports_cfg && test_mode)
      text = {text, $sformatf("; cfg_rst_n edge E %0d, R %s", ports_cfg_effect, ports_edge_text(ports_cfg_release))};
    else if (ports_cfg)
      text = {text, $sformatf("; cfg_rst_n edge S %0d, E %0d, release takes effect on %s", ports_cfg_sample, ports_cfg_effect,
                              ports_edge_text(ports_cfg_release))};
    return text;
  endfunction

  function automatic string ports_edge_text(longint edge_at);
    if (edge_at == NEVER) return "none yet";
    return $sformatf("%0d", edge_at);
  endfunction

  // One line for the first fault of a port in an attempt, a count for the others
  function automatic void ports_fail(int port, string text);
    ports_failures[port][ports_which]++;
    if (ports_failed[port]) return;
    ports_failed[port] = 1;
    fail($sformatf("%s: port %s: %s, last edge %s, open from edge %s (%s)", ports_case, ports_name(port), text,
                   ports_edge_text(ports_last[port]), ports_edge_text(ports_open[port]), ports_context()));
  endfunction

  function automatic bit ports_closed(int port, longint edge_at);
    return edge_at > ports_last[port] && edge_at < ports_open[port];
  endfunction

  function automatic bit ports_paused(longint edge_at);
    return ports_offer != OFFER_BUSY && edge_at < ports_resume_core;
  endfunction

  // Event ports and link, handshakes on the coming clk edge
  function automatic void ports_watch();
    longint edge_at;
    bit valid [3];
    bit ready [3];
    edge_at = cycle + 1;
    if (!ports_watching) return;
    valid = '{ev0_valid, ev1_valid, link_req_valid};
    ready = '{ev0_ready, ev1_ready, link_req_ready};
    for (int port = 0; port < 3; port++) begin
      if (!ports_pause && !valid[port]) ports_fail(port, $sformatf("testbench offers nothing on edge %0d", edge_at));
      if (!valid[port]) continue;
      if (ready[port] && ports_closed(port, edge_at))
        ports_fail(port, $sformatf("handshake on edge %0d while closed", edge_at));
      if (!ready[port] && !ports_closed(port, edge_at))
        ports_fail(port, $sformatf("offered and not ready on edge %0d outside its closure", edge_at));
      if (ready[port] && edge_at == ports_last[port]) ports_last_hits[port]++;
      if (ready[port] && edge_at == ports_open[port]) ports_open_hits[port]++;
    end
    if (test_mode && ports_core && cycle >= ports_core_effect && cycle < ports_core_release && link_rsp_valid)
      ports_fail(PORT_LINK, $sformatf("response valid after edge %0d, inside the core reset", cycle));
  endfunction

  function automatic bit ports_axi_paused(longint edge_at);
    return ports_offer != OFFER_BUSY && edge_at < ports_resume_axi;
  endfunction

  function automatic axi_access ports_new_access(bit write);
    axi_access access;
    access = new();
    access.write = write;
    access.address = ADDR_INFO;
    access.data = $urandom();
    access.strobe = 4'hf;
    access.tag = axi_tag++;
    return access;
  endfunction

  function automatic void ports_axi_answer(axi_access access, bit [1:0] response, bit [31:0] data, longint edge_at);
    string what;
    what = "read";
    if (access.write) what = "write";
    what = $sformatf("%s taken on edge %0d and answered on edge %0d", what, access.taken, edge_at);
    access.done = 1;
    if (test_mode && ports_core && !ports_cfg && access.taken == ports_last[PORT_AW]) begin
      if (response == SLVERR) ports_last_slverr++;
      else ports_fail(access.write ? PORT_W : PORT_AR, $sformatf("%s with response %0d, not SLVERR", what, response));
    end
    if (response == SLVERR && ports_core) begin
      ports_slverr++;
      return;
    end
    if (response != OKAY) ports_fail(access.write ? PORT_W : PORT_AR, $sformatf("%s with response %0d", what, response));
    else if (!access.write && data != INFO_VALUE) ports_fail(PORT_AR, $sformatf("%s with data %08x", what, data));
  endfunction

  // AXI port, handshakes on the coming cfg_clk edge. Reads are offered in every cycle and a
  // write after each read taken, because a waiting write is always served first.
  function automatic void ports_axi_tick();
    longint edge_at;
    bit taken [3];
    bit offered;
    bit any_taken;
    string kind;
    edge_at = cycle + 1;
    kind = "write";
    if (ports_axi_read) kind = "read";

    // Responses, taken at once
    axi_bready = 1;
    axi_rready = 1;
    if (axi_bvalid) begin
      if (ports_writes_open.size() == 0) ports_fail(PORT_W, $sformatf("write response on edge %0d without a write", edge_at));
      else ports_axi_answer(ports_writes_open.pop_front(), axi_bresp, 0, edge_at);
    end
    if (axi_rvalid) begin
      if (ports_reads_open.size() == 0) ports_fail(PORT_AR, $sformatf("read response on edge %0d without a read", edge_at));
      else ports_axi_answer(ports_reads_open.pop_front(), axi_rresp, axi_rdata, edge_at);
    end
    if (ports_cfg && edge_at > ports_cfg_effect && edge_at <= ports_cfg_release && (axi_bvalid || axi_rvalid))
      ports_fail(axi_bvalid ? PORT_W : PORT_AR, $sformatf("response valid before edge %0d in the configuration reset", edge_at));

    // Requests
    if (!ports_axi_paused(edge_at)) begin
      if (ports_write == null && ports_first_kind != 2 && (ports_read_since_write || ports_first_kind == 1)) begin
        ports_write = ports_new_access(1);
        ports_read_since_write = 0;
      end
      if (ports_read == null && ports_first_kind != 1) ports_read = ports_new_access(0);
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    if (ports_write != null) begin
      axi_awvalid = !ports_write.address_sent;
      axi_wvalid = !ports_write.data_sent;
      axi_awaddr = ports_write.address;
      axi_wdata = ports_write.data;
      axi_wstrb = ports_write.strobe;
    end
    if (ports_read != null) begin
      axi_arvalid = 1;
      axi_araddr = ports_read.address;
    end
    taken = '{axi_awvalid && axi_awready, axi_wvalid && axi_wready, axi_arvalid && axi_arready};
    offered = axi_awvalid || axi_wvalid || axi_arvalid;
    any_taken = taken[0] || taken[1] || taken[2];

    // Closure, the last edge and the first edge open
    if (ports_watching) begin
      for (int k = 0; k < 3; k++) begin
        if (taken[k] && ports_closed(PORT_AW + k, edge_at))
          ports_fail(PORT_AW + k, $sformatf("handshake on edge %0d while closed", edge_at));
        if (taken[k] && edge_at == ports_last[PORT_AW + k]) ports_last_hits[PORT_AW + k]++;
      end
      if (any_taken && edge_at <= ports_last[PORT_AW] && edge_at >= ports_resume_axi) ports_axi_last_taken = 1;
      if (taken[0] && edge_at <= ports_last[PORT_AW] && edge_at >= ports_resume_axi) ports_axi_address_taken = 1;
      if (ports_offer == OFFER_AT_LAST && edge_at == ports_last[PORT_AW] && ports_axi_need_address && !ports_axi_address_taken)
        ports_fail(PORT_AW, $sformatf("idle port offered a write from edge %0d took no write address by its last edge %0d",
                                      ports_resume_axi, edge_at));
      if (ports_offer == OFFER_AT_LAST && edge_at == ports_last[PORT_AW] && !ports_axi_last_taken)
        ports_fail(ports_axi_read ? PORT_AR : PORT_W,
                   $sformatf("idle port offered a %s from edge %0d took nothing by its last edge %0d", kind,
                             ports_resume_axi, edge_at));
      if (edge_at >= ports_open[PORT_AW] && !ports_axi_reopened) begin
        if (any_taken) begin
          ports_axi_reopened = 1;
          for (int k = 0; k < 3; k++) if (taken[k]) ports_open_hits[PORT_AW + k]++;
          if (!ports_axi_exact && edge_at - ports_open[PORT_AW] > ports_axi_late) ports_axi_late = edge_at - ports_open[PORT_AW];
          if (ports_axi_exact && edge_at != ports_open[PORT_AW])
            ports_fail(taken[0] ? PORT_AW : taken[1] ? PORT_W : PORT_AR,
                       $sformatf("first handshake after the closure on edge %0d, not on the first edge open", edge_at));
        end else if (!offered) begin
          ports_fail(PORT_AW, $sformatf("testbench offers nothing on edge %0d, the port open", edge_at));
        end else if (edge_at == ports_open[PORT_AW] + PORTS_REOPEN_LIMIT) begin
          ports_fail(PORT_AW, $sformatf("no handshake by edge %0d", edge_at));
        end
      end
    end

    // Channels taken
    if (taken[0]) ports_write.address_sent = 1;
    if (taken[1]) ports_write.data_sent = 1;
    if (ports_write != null && ports_write.address_sent && ports_write.data_sent) begin
      ports_write.taken = edge_at;
      ports_writes_open.push_back(ports_write);
      ports_write = null;
      if (ports_first_kind == 1) ports_first_kind = 0;
    end
    if (taken[2]) begin
      ports_read.taken = edge_at;
      ports_reads_open.push_back(ports_read);
      ports_read = null;
      ports_read_since_write = 1;
      if (ports_first_kind == 2) ports_first_kind = 0;
    end

    // cfg_rst_n takes effect on this edge: open accesses and a write half taken are dropped
    if (ports_cfg && edge_at == ports_cfg_effect) begin
      while (ports_writes_open.size() != 0) void'(ports_writes_open.pop_front());
      while (ports_reads_open.size() != 0) void'(ports_reads_open.pop_front());
      if (ports_write != null) begin
        ports_write.address_sent = 0;
        ports_write.data_sent = 0;
      end
    end
  endfunction

  function automatic bit ports_axi_idle();
    if (ports_write != null || ports_read != null) return 0;
    if (ports_writes_open.size() != 0 || ports_reads_open.size() != 0) return 0;
    if (axi_bvalid || axi_rvalid) return 0;
    return 1;
  endfunction

  // First cfg_clk edge at or after a clk edge. cfg_clk is the value after the current edge.
  function automatic longint ports_cfg_edge_from(longint edge_at);
    bit on_cfg;
    on_cfg = ((edge_at - cycle) % 2 == 0) == cfg_clk;
    return on_cfg ? edge_at : edge_at + 1;
  endfunction

  // Which 0 is rst_n alone, 1 cfg_rst_n alone, 2 both. Width 0 holds the pins low for
  // PORTS_HOLD clk cycles, 1 and 2 are pulses of that many cycles of the reset's own clock.
  // Phase 1 drops the pins in a clk cycle that begins on a cfg_clk edge.
  task automatic reset_ports_attempt(int which, bit phase, real offset_ns, int width, int offer, bit axi_read, int order);
    longint core_open;
    longint cfg_open;
    longint end_at;
    request_t head;
    watchdog_cycles = cycle + 6000;
    ports_which = which;
    ports_phase = phase;
    ports_offset = offset_ns;
    ports_width = width;
    ports_offer = OFFER_BUSY;
    ports_axi_read = axi_read;
    ports_order = order;
    ports_core = 0;
    ports_cfg = 0;
    ports_axi_reopened = 0;
    ports_axi_last_taken = 0;
    ports_axi_exact = 0;
    for (int port = 0; port < PORTS; port++) begin
      ports_last[port] = NEVER;
      ports_open[port] = NEVER;
      ports_failed[port] = 0;
    end
    cycles(12);

    // Idle ports: no new offers until nothing is open
    if (offer != OFFER_BUSY) begin
      ports_resume_core = NEVER;
      ports_resume_axi = NEVER;
      ports_offer = offer;
      while (!(ports_axi_idle() && request_open.size() == 0)) @(negedge clk);
      cycles(3);
    end

    // Edges of the cycle in which the pins fall
    @(posedge clk);
    #0.01;
    if (cfg_clk != phase) begin
      @(posedge clk);
      #0.01;
    end
    ports_fall = cycle;
    ports_core = (which != 1);
    ports_cfg = (which != 0);
    ports_core_sample = cycle + 1;
    ports_core_effect = ports_core_sample + SAMPLE_TO_EFFECT;
    ports_core_release = NEVER;
    ports_cfg_sample = ports_cfg_edge_from(cycle + 1);
    ports_cfg_effect = ports_cfg_sample + CFG_SAMPLE_TO_EFFECT;
    ports_cfg_release = NEVER;
    if (ports_core) begin
      for (int port = 0; port < 3; port++) ports_last[port] = ports_core_effect - 1;
      for (int port = 3; port < PORTS; port++) ports_last[port] = ports_cfg_edge_from(ports_core_effect) - 2;
    end
    if (ports_cfg)
      for (int port = 3; port < PORTS; port++)
        if (ports_cfg_effect - 2 < ports_last[port]) ports_last[port] = ports_cfg_effect - 2;
    // Idle ports get their first offer on the last edge, or on the edge after it. A read
    // starts one cfg_clk edge earlier, because the port may raise its read ready a cycle
    // after the read valid.
    if (offer != OFFER_BUSY) begin
      ports_first_kind = axi_read ? 2 : 1;
      ports_resume_core = ports_core ? ports_last[PORT_EV0] : ports_fall + 2;
      ports_resume_axi = ports_last[PORT_AW] - (axi_read ? 2 : 0);
      if (offer == OFFER_AFTER_LAST) begin
        ports_resume_core += 1;
        ports_resume_axi = ports_last[PORT_AW] + (axi_read ? 0 : 2);
      end
    end
    ports_watching = 1;
    ports_attempts[which]++;

    // Pins fall
    #(offset_ns - 0.01);
    if (ports_core) begin
      rst_n = 0;
      core_reset_on = cycle;
      core_reset_off = NEVER;
    end
    if (ports_cfg) begin
      cfg_rst_n = 0;
      cfg_reset_on = cycle;
      cfg_reset_off = NEVER;
    end

    if (width > 0) begin
      // Pulses: edge S alone, or S and the next edge, sample the pin low
      if (ports_core) begin
        #(width * period_ns);
        rst_n = 1;
        core_reset_off = cycle;
        ports_core_release = ports_core_sample + width + SAMPLE_TO_EFFECT;
        for (int port = 0; port < 3; port++) ports_open[port] = ports_core_release + 1;
      end
      if (ports_cfg) begin
        #((ports_core ? width : 2 * width) * period_ns);
        cfg_rst_n = 1;
        cfg_reset_off = cycle;
        ports_cfg_release = ports_cfg_sample + 2 * width + CFG_SAMPLE_TO_EFFECT;
      end

      // The link drops its requests and the model its state after edge E, which the
      // tick's reset window does not reach for a pulse
      if (ports_core) begin
        while (cycle < ports_core_effect) @(negedge clk);
        while (request_open.size() != 0) begin
          head = request_open.pop_front();
          if (head.keep) link_answer[head.tag] = 32'hdead_0000;
        end
        rsp_on_time = 1;
        model_reset(cycle);
        for (int c = 0; c < CORES; c++) held_xirr[c].delete();
      end
    end else begin
      cycles(PORTS_HOLD);
      @(negedge clk);
      if (which == 2 && order == 2) begin
        cfg_rst_n = 1;
        cfg_reset_off = cycle;
        ports_cfg_release = ports_cfg_edge_from(cycle + 1) + CFG_SAMPLE_TO_EFFECT;
        cycles(RELEASE_GAP_CORE_LATER);
        @(negedge clk);
      end
      if (ports_core) begin
        rst_n = 1;
        core_reset_off = cycle;
        model_reset(cycle);
        for (int c = 0; c < CORES; c++) held_xirr[c].delete();
        ports_core_release = cycle + CORE_RESET_EDGES;
        for (int port = 0; port < 3; port++) ports_open[port] = ports_core_release + 1;
      end
      if (which == 2 && order == 1) begin
        cycles(RELEASE_GAP_CFG_LATER);
        @(negedge clk);
      end
      if (which == 1 || (which == 2 && order != 2)) begin
        cfg_rst_n = 1;
        cfg_reset_off = cycle;
        ports_cfg_release = ports_cfg_edge_from(cycle + 1) + CFG_SAMPLE_TO_EFFECT;
      end
    end

    // Opening edges. An access that cfg_rst_n cut off may keep the core side busy past the
    // release, so the AXI edge is exact only where the core side is known to be idle.
    core_open = -1;
    cfg_open = -1;
    if (ports_core) core_open = ports_cfg_edge_from(ports_core_release + AXI_OPEN_AFTER_CORE_RELEASE);
    if (ports_cfg) cfg_open = ports_cfg_release + 2;
    for (int port = 3; port < PORTS; port++) ports_open[port] = (core_open > cfg_open) ? core_open : cfg_open;
    ports_axi_exact = core_open > cfg_open || width == 0 || offer == OFFER_AFTER_LAST;

    // Until every port has opened and taken its first transfer
    end_at = ports_open[PORT_EV0];
    if (!ports_core || ports_open[PORT_AW] > end_at) end_at = ports_open[PORT_AW];
    while (cycle < end_at + 4 || !ports_axi_reopened) begin
      if (cycle > ports_open[PORT_AW] + PORTS_REOPEN_LIMIT + 4) break;
      @(negedge clk);
    end
    ports_watching = 0;
    ports_offer = OFFER_BUSY;
    ports_first_kind = 0;
    ports_core = 0;
    ports_cfg = 0;
  endtask

  task automatic test_reset_ports();
    real offsets [3];
    int attempt;
    offsets = '{0.05, period_ns * 0.6, period_ns - 0.001};
    ports_write = null;
    ports_read = null;
    ports_read_since_write = 1;
    ports_first_kind = 0;
    ports_offer = OFFER_BUSY;
    ports_watching = 0;
    ports_attempts = '{0, 0, 0};
    ports_slverr = 0;
    ports_axi_late = 0;
    for (int port = 0; port < PORTS; port++) begin
      ports_last_hits[port] = 0;
      ports_open_hits[port] = 0;
      ports_failures[port] = '{0, 0, 0};
    end
    rsp_hold = 0;
    rsp_stall_percent = 0;
    closing_traffic = 1;
    fork
      reset_axi_feed();
    join_none
    ports_driver = 1;
    ports_case = "reset_ports";

    // Case reset-ports: rst_n, cfg_rst_n and both, at each phase and point in the cycle,
    // held and as one- and two-cycle pulses, with the ports busy and idle
    attempt = 0;
    for (int which = 0; which < 3; which++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int width = 0; width < 3; width++) begin
          for (int position = 0; position < 3; position++) begin
            reset_ports_attempt(which, phase, offsets[position], width, OFFER_BUSY, 0, attempt % 3);
            attempt++;
          end
          for (int offer = OFFER_AT_LAST; offer <= OFFER_AFTER_LAST; offer++) begin
            for (int axi_read = 0; axi_read < 2; axi_read++) begin
              reset_ports_attempt(which, phase, offsets[(offer + axi_read) % 3], width, offer, axi_read, attempt % 3);
              attempt++;
            end
          end
        end
      end
    end

    // Drain
    closing_traffic = 0;
    @(posedge clk);
    drop_queued();
    ports_offer = OFFER_AT_LAST;
    ports_resume_axi = NEVER;
    while (!ports_axi_idle() && cycle < watchdog_cycles - 100) @(negedge clk);
    ports_driver = 0;
    ports_pause = 0;
    ports_offer = OFFER_BUSY;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    watchdog_cycles = cycle + 2000;

    $display("reset-ports: %0d attempts of rst_n, %0d of cfg_rst_n, %0d of both", ports_attempts[0], ports_attempts[1],
             ports_attempts[2]);
    for (int port = 0; port < PORTS; port++)
      $display("reset-ports: %s, handshakes on the last edge %0d, on the first edge open %0d, faults under rst_n %0d, cfg_rst_n %0d, both %0d",
               ports_name(port), ports_last_hits[port], ports_open_hits[port], ports_failures[port][0], ports_failures[port][1],
               ports_failures[port][2]);
    $display("reset-ports: %0d AXI accesses answered SLVERR across rst_n", ports_slverr);
    $display("reset-ports: AXI port open up to %0d cycles late where cfg_rst_n may leave the core side busy", ports_axi_late);

    // Cases the attempts must reach
    for (int port = 0; port < 3; port++)
      if (ports_last_hits[port] == 0 || ports_open_hits[port] == 0)
        fail($sformatf("reset-ports: port %s never took a transfer on its last edge or its first edge open", ports_name(port)));
    if (ports_last_hits[PORT_AW] + ports_last_hits[PORT_W] + ports_last_hits[PORT_AR] == 0)
      fail("reset-ports: the AXI port never took a transfer on its last edge");
    for (int port = 3; port < PORTS; port++)
      if (ports_open_hits[port] == 0) fail($sformatf("reset-ports: %s never taken on the first edge open", ports_name(port)));
  endtask

  // ------------------------------------------------------------------------------------------
  // Test mode: both resets bypass their synchronizers, and every port closes and opens with
  // the bypassed reset. Edge E is the first edge of the reset's own clock that samples the pin
  // low, and edge R the first that samples it high again. The ports' closures reuse the
  // reset-ports monitors with the edges of the test-mode table.

  // Held resets last long enough for the core side to finish an access that it was serving
  // when cfg_rst_n fell, so that the AXI port's first handshake after release is exact.
  localparam int TEST_MODE_HOLD = 16;

  // The edges are set this many cycles before the pins fall, so that an idle port's first
  // offer, one cfg_clk edge ahead of its last edge, can come before the fall
  localparam int TEST_MODE_LEAD = 4;

  // The link drops its requests and the model its state on edge E. The tick's reset window
  // is off in test mode, so the case does this itself.
  task automatic test_mode_core_cleared();
    request_t head;
    while (cycle < ports_core_effect) @(negedge clk);
    while (request_open.size() != 0) begin
      head = request_open.pop_front();
      if (head.keep) link_answer[head.tag] = 32'hdead_0000;
    end
    rsp_on_time = 1;
    model_reset(cycle);
    for (int c = 0; c < CORES; c++) held_xirr[c].delete();
  endtask

  // Arguments as reset_ports_attempt. Pulses are counted in cycles of the reset's own clock.
  task automatic reset_test_mode_attempt(int which, bit phase, real offset_ns, int width, int offer, bit axi_read, int order);
    longint core_open;
    longint cfg_open;
    longint end_at;
    watchdog_cycles = cycle + 6000;
    ports_which = which;
    ports_phase = phase;
    ports_offset = offset_ns;
    ports_width = width;
    ports_offer = OFFER_BUSY;
    ports_axi_read = axi_read;
    ports_order = order;
    ports_core = 0;
    ports_cfg = 0;
    ports_axi_reopened = 0;
    ports_axi_last_taken = 0;
    ports_axi_exact = 0;
    for (int port = 0; port < PORTS; port++) begin
      ports_last[port] = NEVER;
      ports_open[port] = NEVER;
      ports_failed[port] = 0;
    end
    cycles(12);

    // Idle ports: no new offers until nothing is open
    if (offer != OFFER_BUSY) begin
      ports_resume_core = NEVER;
      ports_resume_axi = NEVER;
      ports_offer = offer;
      while (!(ports_axi_idle() && request_open.size() == 0)) @(negedge clk);
      cycles(3);
    end

    // Edges of the cycle in which the pins fall
    @(posedge clk);
    #0.01;
    if (cfg_clk != phase) begin
      @(posedge clk);
      #0.01;
    end
    ports_fall = cycle + TEST_MODE_LEAD;
    ports_core = (which != 1);
    ports_cfg = (which != 0);
    ports_core_sample = ports_fall + 1;
    ports_core_effect = ports_fall + 1;
    ports_core_release = NEVER;
    ports_cfg_sample = ports_cfg_edge_from(ports_fall + 1);
    ports_cfg_effect = ports_cfg_sample;
    ports_cfg_release = NEVER;

    // Last edges: E, and for the AXI port under rst_n the first cfg_clk edge at or after E,
    // also for a one-cycle pulse that no cfg_clk edge samples low
    if (ports_core) begin
      for (int port = 0; port < 3; port++) ports_last[port] = ports_core_effect;
      for (int port = 3; port < PORTS; port++) ports_last[port] = ports_cfg_edge_from(ports_core_effect);
    end
    if (ports_cfg)
      for (int port = 3; port < PORTS; port++)
        if (ports_cfg_effect < ports_last[port]) ports_last[port] = ports_cfg_effect;
    // A write offered one cfg_clk edge early must have its address taken on the last edge,
    // because the port takes write data first
    ports_axi_need_address = offer == OFFER_AT_LAST && !axi_read && phase;
    ports_axi_address_taken = 0;
    if (offer != OFFER_BUSY) begin
      ports_first_kind = axi_read ? 2 : 1;
      ports_resume_core = ports_core ? ports_last[PORT_EV0] : ports_fall + 2;
      ports_resume_axi = ports_last[PORT_AW] - ((axi_read || ports_axi_need_address) ? 2 : 0);
      if (offer == OFFER_AFTER_LAST) begin
        ports_resume_core += 1;
        ports_resume_axi = ports_last[PORT_AW] + (axi_read ? 0 : 2);
      end
    end
    ports_watching = 1;
    ports_attempts[which]++;

    // Pins fall
    repeat (TEST_MODE_LEAD) @(posedge clk);
    #(offset_ns);
    if (ports_core) begin
      rst_n = 0;
      core_reset_on = cycle;
      core_reset_off = NEVER;
    end
    if (ports_cfg) begin
      cfg_rst_n = 0;
      cfg_reset_on = cycle;
      cfg_reset_off = NEVER;
    end

    if (width > 0) begin
      if (ports_core) begin
        #(width * period_ns);
        rst_n = 1;
        core_reset_off = cycle;
        ports_core_release = ports_core_effect + width;
        for (int port = 0; port < 3; port++) ports_open[port] = ports_core_release + 1;
        test_mode_core_cleared();
      end
      if (ports_cfg) begin
        #((ports_core ? width : 2 * width) * period_ns);
        cfg_rst_n = 1;
        cfg_reset_off = cycle;
        ports_cfg_release = ports_cfg_effect + 2 * width;
      end
    end else begin
      if (ports_core) test_mode_core_cleared();
      cycles(TEST_MODE_HOLD);
      @(negedge clk);
      if (which == 2 && order == 2) begin
        cfg_rst_n = 1;
        cfg_reset_off = cycle;
        ports_cfg_release = ports_cfg_edge_from(cycle + 1);
        cycles(RELEASE_GAP_CORE_LATER);
        @(negedge clk);
      end
      if (ports_core) begin
        rst_n = 1;
        core_reset_off = cycle;
        model_reset(cycle);
        for (int c = 0; c < CORES; c++) held_xirr[c].delete();
        ports_core_release = cycle + 1;
        for (int port = 0; port < 3; port++) ports_open[port] = ports_core_release + 1;
      end
      if (which == 2 && order == 1) begin
        cycles(RELEASE_GAP_CFG_LATER);
        @(negedge clk);
      end
      if (which == 1 || (which == 2 && order != 2)) begin
        cfg_rst_n = 1;
        cfg_reset_off = cycle;
        ports_cfg_release = ports_cfg_edge_from(cycle + 1);
      end
    end

    // Opening edges, exact where the core side is known to be idle
    core_open = -1;
    cfg_open = -1;
    if (ports_core) core_open = ports_cfg_edge_from(ports_core_release + AXI_OPEN_AFTER_CORE_RELEASE);
    if (ports_cfg) cfg_open = ports_cfg_release + 2;
    for (int port = 3; port < PORTS; port++) ports_open[port] = (core_open > cfg_open) ? core_open : cfg_open;
    ports_axi_exact = core_open > cfg_open || width == 0 || offer == OFFER_AFTER_LAST;

    // Until every port has opened and taken its first transfer
    end_at = ports_open[PORT_EV0];
    if (!ports_core || ports_open[PORT_AW] > end_at) end_at = ports_open[PORT_AW];
    while (cycle < end_at + 4 || !ports_axi_reopened) begin
      if (cycle > ports_open[PORT_AW] + PORTS_REOPEN_LIMIT + 4) break;
      @(negedge clk);
    end
    ports_watching = 0;
    ports_axi_need_address = 0;
    ports_offer = OFFER_BUSY;
    ports_first_kind = 0;
    ports_core = 0;
    ports_cfg = 0;
  endtask

  task automatic test_reset_test_mode();
    real offsets [3];
    int attempt;
    offsets = '{0.05, period_ns * 0.6, period_ns - 0.001};
    ports_write = null;
    ports_read = null;
    ports_read_since_write = 1;
    ports_first_kind = 0;
    ports_offer = OFFER_BUSY;
    ports_watching = 0;
    ports_attempts = '{0, 0, 0};
    ports_slverr = 0;
    ports_last_slverr = 0;
    ports_axi_late = 0;
    for (int port = 0; port < PORTS; port++) begin
      ports_last_hits[port] = 0;
      ports_open_hits[port] = 0;
      ports_failures[port] = '{0, 0, 0};
    end
    rsp_hold = 0;
    rsp_stall_percent = 0;
    @(negedge clk);
    test_mode = 1;
    scan_en = 0;
    cycles(4);
    closing_traffic = 1;
    fork
      reset_axi_feed();
    join_none
    ports_driver = 1;
    ports_case = "reset_test_mode";

    // Case reset-test-mode: rst_n, cfg_rst_n and both in test mode, at each phase, held and
    // as one- and two-cycle pulses, with the ports busy and idle
    attempt = 0;
    for (int which = 0; which < 3; which++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int width = 0; width < 3; width++) begin
          for (int position = 0; position < 3; position++) begin
            reset_test_mode_attempt(which, phase, offsets[position], width, OFFER_BUSY, 0, attempt % 3);
            attempt++;
          end
          for (int offer = OFFER_AT_LAST; offer <= OFFER_AFTER_LAST; offer++) begin
            for (int axi_read = 0; axi_read < 2; axi_read++) begin
              reset_test_mode_attempt(which, phase, offsets[(offer + axi_read) % 3], width, offer, axi_read, attempt % 3);
              attempt++;
            end
          end
        end
      end
    end

    // Drain
    closing_traffic = 0;
    @(posedge clk);
    drop_queued();
    ports_offer = OFFER_AT_LAST;
    ports_resume_axi = NEVER;
    while (!ports_axi_idle() && cycle < watchdog_cycles - 100) @(negedge clk);
    ports_driver = 0;
    ports_pause = 0;
    ports_offer = OFFER_BUSY;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    @(negedge clk);
    test_mode = 0;
    watchdog_cycles = cycle + 2000;

    $display("reset-test-mode: %0d attempts of rst_n, %0d of cfg_rst_n, %0d of both", ports_attempts[0], ports_attempts[1],
             ports_attempts[2]);
    for (int port = 0; port < PORTS; port++)
      $display("reset-test-mode: %s, handshakes on the last edge %0d, on the first edge open %0d, faults under rst_n %0d, cfg_rst_n %0d, both %0d",
               ports_name(port), ports_last_hits[port], ports_open_hits[port], ports_failures[port][0], ports_failures[port][1],
               ports_failures[port][2]);
    $display("reset-test-mode: %0d AXI accesses answered SLVERR across rst_n, %0d of them taken on the last edge", ports_slverr,
             ports_last_slverr);
    $display("reset-test-mode: AXI port open up to %0d cycles late where cfg_rst_n may leave the core side busy", ports_axi_late);

    // Cases the attempts must reach
    for (int port = 0; port < 3; port++)
      if (ports_last_hits[port] == 0 || ports_open_hits[port] == 0)
        fail($sformatf("reset-test-mode: port %s never took a transfer on its last edge or its first edge open", ports_name(port)));
    if (ports_last_hits[PORT_AW] + ports_last_hits[PORT_W] + ports_last_hits[PORT_AR] == 0)
      fail("reset-test-mode: the AXI port never took a transfer on its last edge");
    if (ports_last_slverr == 0) fail("reset-test-mode: no access taken on the AXI port's last edge under rst_n");
    for (int port = 3; port < PORTS; port++)
      if (ports_open_hits[port] == 0) fail($sformatf("reset-test-mode: %s never taken on the first edge open", ports_name(port)));
  endtask

  // ------------------------------------------------------------------------------------------
  // ECC: corrected single errors, uncorrectable double errors, writes against the scrub
  task automatic test_ecc();
    bit [31:0] data;
    bit [1:0] response;
    int n;
    bit [21:0] value;
    watchdog_cycles = 80000;
    ecc_errors_known = 0;
    open_cores(20, 24);

    // Case ecc-single-data: a data bit flipped, presented corrected, reported and rewritten
    n = source_at(10, 7);
    axi_write(ADDR_ECC_INJECT, 32'(1 << 9));
    table_write(n, entry(8'h30, 20, 0));
    axi_write(ADDR_ECC_INJECT, 0);
    cycles(150);
    read_register(ADDR_ERRORS, data);
    expect_equal("ERRORS after a single error", data & 3, 1);
    read_register(ADDR_ECC_SOURCE, data);
    expect_equal("ECC_SOURCE after a single error", data, n);
    send_event(0, n);
    expect_irq(20, 300);
    expect_accept(20, xirr(8'hff, n));
    eoi(20, xirr(8'hff, n));
    table_read(n, data);
    expect_equal("corrected entry", data, {4'h0, ecc_encode(entry(8'h30, 20, 0))});
    axi_write(ADDR_ERRORS, 32'h3);
    cycles(400);
    read_register(ADDR_ERRORS, data);
    expect_equal("ERRORS once the entry is rewritten", data & 3, 0);

    // Case ecc-single-check: a check bit flipped, the stored check bits are rewritten
    n = source_at(17, 16);
    axi_write(ADDR_ECC_INJECT, 32'(1 << 24));
    table_write(n, entry(8'h31, 21, 0));
    axi_write(ADDR_ECC_INJECT, 0);
    cycles(400);
    read_register(ADDR_ECC_SOURCE, data);
    expect_equal("ECC_SOURCE after a check bit error", data, n);
    table_read(n, data);
    expect_equal("rewritten entry", data, {4'h0, ecc_encode(entry(8'h31, 21, 0))});
    send_event(1, n);
    expect_irq(21, 300);
    expect_accept(21, xirr(8'hff, n));
    eoi(21, xirr(8'hff, n));
    axi_write(ADDR_ERRORS, 32'h3);
    cycles(300);
    read_register(ADDR_ERRORS, data);
    expect_equal("ERRORS after the check bit rewrite", data & 3, 0);

    // Case ecc-double: never presented, reported, SLVERR on a table read, repaired by a write
    n = source_at(33, 11);
    axi_write(ADDR_ECC_INJECT, 32'((1 << 2) | (1 << 17)));
    table_write(n, entry(8'h20, 22, 0));
    axi_write(ADDR_ECC_INJECT, 0);
    send_event(0, n);
    expect_no_irq(22, 400);
    expect_poll(22, 32'hff00_0000);
    read_register(ADDR_ERRORS, data);
    expect_equal("ERRORS after a double error", data & 3, 2);
    read_register(ADDR_ECC_SOURCE, data);
    expect_equal("ECC_SOURCE after a double error", data, 32'h8000_0000 | n);
    axi_write(ADDR_ERRORS, 32'h3);
    axi_read(ADDR_TABLE + 16'(4 * n), data, response);
    expect_equal("read of an uncorrectable entry", response, SLVERR);
    expect_equal("stored bits of an uncorrectable entry", data[27:0],
                 ecc_encode(entry(8'h20, 22, 0)) ^ 28'((1 << 2) | (1 << 17)));
    read_register(ADDR_ERRORS, data);
    expect_equal("ERRORS after reading an uncorrectable entry", data & 3, 2);
    table_write(n, entry(8'h20, 22, 0));
    expect_irq(22, 300);
    expect_accept(22, xirr(8'hff, n));
    eoi(22, xirr(8'hff, n));
    axi_write(ADDR_ERRORS, 32'h3);

    // Case ecc-double-masked: a double error in an entry written masked stays out too
    n = source_at(34, 12);
    axi_write(ADDR_ECC_INJECT, 32'((1 << 13) | (1 << 25)));
    table_write(n, entry(8'h20, 22, 1));
    axi_write(ADDR_ECC_INJECT, 0);
    send_event(0, n);
    expect_no_irq(22, 300);
    axi_read(ADDR_TABLE + 16'(4 * n), data, response);
    table_write(n, RESET_DATA);

    // Case review2-5: a write over an entry with a correctable error is not undone by the scrub
    for (int k = 0; k < 16; k++) begin
      n = source_at(40 + k, (k * 5) % BANKS);
      axi_write(ADDR_ECC_INJECT, 32'(1 << ((k % 2) ? 22 + k % 6 : k % 22)));
      table_write(n, entry(8'h60, 23, 0, 0, k));
      axi_write(ADDR_ECC_INJECT, 0);
      cycles(k * 5);
      value = entry(8'h61 + k, 24, k % 3 == 0, 0, 6'h2a);
      table_write(n, value);
      cycles(300);
      table_read(n, data);
      expect_equal("entry written over a correctable error", data, {4'h0, ecc_encode(value)});
    end
    axi_write(ADDR_ERRORS, 32'h3);
    cycles(200);
    read_register(ADDR_ERRORS, data);
    expect_equal("ERRORS after the scrub cases", data & 3, 0);

    // Case ecc-check-lanes: a check bit flipped in every lane of one row, each source presented and its entry rewritten
    check_bit_every_lane(60, 24);

    ecc_report_order();
    scrub_busy();
    ecc_stuck_bit();
    ecc_stuck_entries();
    ecc_stuck_column();
  endtask

  // Written masked with the mask bit, its check bits and one more check bit inverted, so each entry
  // is stored unmasked in one step with a single check bit wrong. The sweep reports one bank of a
  // row a sweep and the scrub rewrites that entry, so most lanes are still in error while their
  // sources are pending.
  task automatic check_bit_every_lane(int row, int core);
    int order [BANKS];
    int n;
    bit [31:0] data;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      axi_write(ADDR_ECC_INJECT, 32'(1 << 13) | ((32'(ecc_column[13]) << 22) ^ 32'(1 << (22 + bank % 6))));
      table_write(source_at(row, bank), entry(8'h20 + (bank * 5) % BANKS, core, 1));
    end
    axi_write(ADDR_ECC_INJECT, 0);
    axi_write(ADDR_PENDING + 16'(4 * row), 32'h00ff_ffff);
    for (int bank = 0; bank < BANKS; bank++) order[(bank * 5) % BANKS] = source_at(row, bank);
    for (int k = 0; k < BANKS; k++) begin
      expect_irq(core, 300);
      expect_accept(core, xirr(8'hff, order[k]));
      eoi(core, xirr(8'hff, order[k]));
    end
    expect_no_irq(core, 200);
    read_register(ADDR_ERRORS, data);
    expect_equal("ERRORS after single check bit errors", data & 3, 1);
    read_register(ADDR_ECC_SOURCE, data);
    if (data[31] || data[10:0] / BANKS != row)
      fail($sformatf("ECC_SOURCE read %08x after check bit errors in row %0d", data, row));
    for (int bank = 0; bank < BANKS; bank++) begin
      n = source_at(row, bank);
      table_read(n, data);
      expect_equal($sformatf("entry %0d after its check bit error", n), data,
                   {4'h0, ecc_encode(entry(8'h20 + (bank * 5) % BANKS, core, 0))});
    end
    axi_write(ADDR_ERRORS, 32'h3);
  endtask

  // No error is left anywhere in the table once a whole sweep after clearing ERRORS reports none
  task automatic expect_table_clean(string what);
    bit [31:0] data;
    axi_write(ADDR_ERRORS, 32'h3);
    cycles(2 * ROWS);
    read_register(ADDR_ERRORS, data);
    if (data[1:0] != 0) fail($sformatf("%s: ERRORS read %08x with no error written", what, data));
  endtask

  // One uncorrectable and one correctable entry in one row, polled through ECC_SOURCE
  task automatic report_order_row(int row, int bank_uncorrectable, int bank_correctable, bit [27:0] flip_double,
                                  bit [27:0] flip_single, bit [21:0] value_uncorrectable, bit [21:0] value_correctable);
    int uncorrectable;
    int correctable;
    bit [31:0] data;
    bit [31:0] previous;
    bit [1:0] response;
    bit corrected_seen;
    bit unexpected;
    bit unexpected_told;
    longint settled_at;
    longint deadline;
    string pair;
    uncorrectable = source_at(row, bank_uncorrectable);
    correctable = source_at(row, bank_correctable);
    pair = $sformatf("row %0d, uncorrectable %0d (bank %0d), correctable %0d (bank %0d)", row, uncorrectable,
                     bank_uncorrectable, correctable, bank_correctable);
    read_register(ADDR_ECC_SOURCE, previous);

    // ERRORS is cleared ahead of the correctable write. Cleared after it, a sweep that passed the row
    // in between would report and rewrite the entry with its flag already gone.
    axi_write(ADDR_ECC_INJECT, 32'(flip_double));
    table_write(uncorrectable, value_uncorrectable);
    axi_write(ADDR_ECC_INJECT, 32'(flip_single));
    axi_write(ADDR_ERRORS, 32'h7);
    table_write(correctable, value_correctable);
    axi_write(ADDR_ECC_INJECT, 0);

    // Correctable source reported and rewritten, then the uncorrectable one in every later sweep
    corrected_seen = 0;
    unexpected_told = 0;
    settled_at = -1;
    deadline = cycle + 6 * ROWS;
    while (cycle < deadline && (settled_at < 0 || cycle < settled_at + ROWS + 8)) begin
      read_register(ADDR_ECC_SOURCE, data);
      unexpected = 0;
      if (!data[31] && data[10:0] == 11'(correctable)) begin
        unexpected = settled_at >= 0;
        corrected_seen = 1;
      end else if (data[31] && data[10:0] == 11'(uncorrectable)) begin
        if (corrected_seen && settled_at < 0) settled_at = cycle;
      end else begin
        unexpected = {data[31], data[10:0]} != {previous[31], previous[10:0]} || corrected_seen;
      end
      if (unexpected && !unexpected_told) fail($sformatf("ECC_SOURCE read %08x, %s", data, pair));
      unexpected_told |= unexpected;
    end
    if (!corrected_seen) fail($sformatf("ECC_SOURCE never showed the correctable source, %s", pair));
    else if (settled_at < 0) fail($sformatf("ECC_SOURCE never showed the uncorrectable source after the correctable one, %s", pair));

    read_register(ADDR_ERRORS, data);
    expect_equal($sformatf("ERRORS ECC bits, %s", pair), data & 3, 3);
    table_read(correctable, data);
    expect_equal($sformatf("correctable entry %0d, %s", correctable, pair), data & ~32'h8000,
                 {4'h0, ecc_encode(value_correctable)});
    axi_read(ADDR_TABLE + 16'(4 * uncorrectable), data, response);
    expect_equal($sformatf("read of uncorrectable entry %0d", uncorrectable), response, SLVERR);
    expect_equal($sformatf("stored bits of uncorrectable entry %0d", uncorrectable), data[27:0] & ~28'h8000,
                 (ecc_encode(value_uncorrectable) ^ flip_double) & ~28'h8000);

    // Both entries clean again, and any report of the old words landed
    table_write(uncorrectable, RESET_DATA);
    table_write(correctable, RESET_DATA);
    cycles(ROWS);
  endtask

  task automatic ecc_report_order();
    int rows [8];
    int low [8];
    int high [8];
    bit [27:0] doubles [8];
    bit [27:0] singles [8];
    bit [21:0] values [8][2];
    int first;
    int second;
    watchdog_cycles = cycle + 20000;

    // Pairs drawn before any clock passes, so the draw does not depend on timing
    void'($urandom(2601));
    for (int i = 0; i < 8; i++) begin
      rows[i] = $urandom_range(ROWS - 1);
      low[i] = $urandom_range(BANKS - 2);
      high[i] = $urandom_range(BANKS - 1, low[i] + 1);
      first = $urandom_range(27);
      second = (first + $urandom_range(27, 1)) % 28;
      doubles[i] = 28'((1 << first) | (1 << second));
      singles[i] = 28'(1 << $urandom_range(27));
      for (int k = 0; k < 2; k++) values[i][k] = entry($urandom_range(254), $urandom_range(CORES - 1), 1, 0, $urandom_range(63));
    end
    expect_table_clean("ahead of the report order case");

    // Case ecc-report-order: uncorrectable in bank 9, correctable in bank 16 of row 36
    report_order_row(36, 9, 16, 28'h000_0003, 28'h040_0000, 22'h002243, 22'h002244);

    // Random pairs, uncorrectable below and above in turn
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) report_order_row(rows[i], low[i], high[i], doubles[i], singles[i], values[i][0], values[i][1]);
      else report_order_row(rows[i], high[i], low[i], doubles[i], singles[i], values[i][0], values[i][1]);
    end
    $display("ecc-report-order: 9 rows, the uncorrectable entry in the lower bank in 5 of them");
    axi_write(ADDR_ERRORS, 32'h7);
  endtask

  // STATUS.table_busy must show the scrub of a check bit error, and be clear once the table is idle
  task automatic scrub_busy();
    int sources [48];
    int flips [48];
    bit [21:0] values [48];
    bit [31:0] data;
    longint poll_end;
    int reads;
    int busy_reads;
    watchdog_cycles = cycle + 30000;

    void'($urandom(2602));
    for (int i = 0; i < 48; i++) begin
      sources[i] = $urandom_range(SOURCES - 1);
      flips[i] = $urandom_range(5);
      values[i] = entry($urandom_range(254), $urandom_range(CORES - 1), 1, 0, $urandom_range(63));
    end
    expect_table_clean("ahead of the scrub busy case");

    // Case scrub-busy: one check bit flipped, STATUS read back to back while the sweep finds it
    reads = 0;
    busy_reads = 0;
    for (int i = 0; i < 48; i++) begin
      axi_write(ADDR_ECC_INJECT, 32'(1 << (22 + flips[i])));
      table_write(sources[i], values[i]);
      axi_write(ADDR_ECC_INJECT, 0);
      poll_end = cycle + 2 * ROWS + 40;
      while (cycle < poll_end) begin
        read_register(ADDR_STATUS, data);
        reads++;
        if (data[2]) busy_reads++;
      end
      table_read(sources[i], data);
      expect_equal($sformatf("entry %0d after its check bit %0d error", sources[i], flips[i]), data & ~32'h8000,
                   {4'h0, ecc_encode(values[i])});

      // With the entry rewritten, the table clean and no access open, nothing can hold the table
      if ((data & ~32'h8000) == {4'h0, ecc_encode(values[i])}) begin
        read_register(ADDR_STATUS, data);
        if (data[2]) fail($sformatf("STATUS.table_busy set with the table idle, after entry %0d was rewritten", sources[i]));
      end
    end
    $display("scrub-busy: table_busy in %0d of %0d STATUS reads over 48 scrubs", busy_reads, reads);
    if (busy_reads == 0) fail($sformatf("STATUS.table_busy never set in %0d reads over 48 scrubs", reads));
    axi_write(ADDR_ERRORS, 32'h7);
  endtask

  // Stuck SRAM bits under the turning report order. A sweep of 64 rows keeps at least 7/8 of its
  // rate, and a held scrub can wait for the scrub ahead of it and then for a bank.
  localparam longint SWEEP_CYCLES_MAX = (ROWS * 8 + 6) / 7;
  localparam longint SCRUB_CYCLES_MAX = 32;
  localparam longint REPORT_CYCLES = 8;
  localparam bit [31:0] NO_SOURCE = 32'hffff_ffff;

  int stuck_values [bit [31:0]];
  int stuck_polls;

  task automatic stuck_fault(int bank, int bit_index, bit value);
    fakeram_fault_pkg::fault_instance = bank < 0 ? "" : $sformatf("gen_bank[%0d].", bank);
    fakeram_fault_pkg::fault_bit = bit_index;
    fakeram_fault_pkg::fault_value = value;
    cycles(2);
  endtask

  // Earlier cases leave written entries behind, and a stuck bit must meet only those that a draw writes
  task automatic stuck_table_reset();
    for (int n = 0; n < SOURCES; n++) begin
      if (word_now[n] != ecc_encode(RESET_DATA)) table_write(n, RESET_DATA);
    end
  endtask

  task automatic read_register_at(bit [15:0] address, output bit [31:0] data, output longint taken);
    axi_access access;
    access = axi_post_read(address);
    while (!(access.done)) @(negedge clk);
    data = access.rdata;
    taken = access.taken;
    if (access.response != OKAY) fail($sformatf("read of %04x answered %0d", address, access.response));
  endtask

  // ERRORS and ECC_SOURCE read in turn until each has been read once at or after its deadline.
  // A read taken at the deadline samples no earlier, so what is due by then must show in it.
  task automatic stuck_poll(longint flag_deadline, longint source_deadline, bit [31:0] wanted,
                            output bit flag_in_time, output bit wanted_in_time, output longint flag_at,
                            output longint wanted_at);
    bit [31:0] data;
    longint errors_taken;
    longint source_taken;
    bit due;
    flag_in_time = 0;
    wanted_in_time = 0;
    flag_at = -1;
    wanted_at = -1;
    errors_taken = -1;
    source_taken = -1;
    while (errors_taken < flag_deadline || source_taken < source_deadline) begin
      due = errors_taken < flag_deadline;
      read_register_at(ADDR_ERRORS, data, errors_taken);
      if (data[1] && flag_at < 0) flag_at = errors_taken;
      if (due) flag_in_time = flag_at >= 0;

      due = source_taken < source_deadline;
      read_register_at(ADDR_ECC_SOURCE, data, source_taken);
      if (data == wanted && wanted_at < 0) wanted_at = source_taken;
      if (due) wanted_in_time = wanted_at >= 0;
      if (stuck_values.exists(data)) stuck_values[data]++;
      else stuck_values[data] = 1;
      stuck_polls++;
    end
  endtask

  function automatic string stuck_values_text();
    string text;
    text = "";
    foreach (stuck_values[value]) text = {text, $sformatf(" %08x x%0d", value, stuck_values[value])};
    return text;
  endfunction

  function automatic bit stuck_values_within(bit [31:0] first, bit [31:0] second, bit [31:0] third = NO_SOURCE,
                                             bit [31:0] fourth = NO_SOURCE);
    foreach (stuck_values[value]) begin
      if (value != first && value != second && value != third && value != fourth) return 0;
    end
    return 1;
  endfunction

  task automatic ecc_stuck_bit();
    bit [27:0] reset_word;
    bit [27:0] word;
    int banks [8];
    int bits [8];
    bit levels [8];
    int rows [8];
    int other_rows [8];
    int other_banks [8];
    bit [21:0] stuck_entries [8];
    bit [21:0] other_entries [8];
    bit [27:0] flips [8];
    int first;
    int second;
    int stuck;
    int other;
    string draw;
    bit [31:0] data;
    bit [31:0] previous;
    longint written_at;
    longint cleared_at;
    longint read_at;
    bit flag_in_time;
    bit wanted_in_time;
    longint flag_at;
    longint wanted_at;
    watchdog_cycles = cycle + 30000;
    reset_word = ecc_encode(RESET_DATA);

    // Draws before any clock passes. The stuck level is the reset word's, so that of the
    // stuck bank only the drawn entry is in error, and the other error sits in another bank.
    void'($urandom(6));
    for (int i = 0; i < 8; i++) begin
      banks[i] = $urandom_range(BANKS - 1);
      do bits[i] = $urandom_range(27);
      while (bits[i] inside {13, 14, 15});
      levels[i] = reset_word[bits[i]];
      rows[i] = $urandom_range(ROWS - 1);
      do begin
        stuck_entries[i] = entry($urandom_range(254), $urandom_range(CORES - 1), 1, 0, $urandom_range(63));
        word = ecc_encode(stuck_entries[i]);
      end while (word[bits[i]] == levels[i]);
      other_rows[i] = (i / 2) % 2 == 0 ? rows[i] : (rows[i] + $urandom_range(8, 1)) % ROWS;
      do other_banks[i] = $urandom_range(BANKS - 1);
      while (other_banks[i] == banks[i]);
      other_entries[i] = entry($urandom_range(254), $urandom_range(CORES - 1), 1, 0, $urandom_range(63));
      do first = $urandom_range(27);
      while (first == 15);
      do second = $urandom_range(27);
      while (second == 15 || second == first);
      flips[i] = i % 2 == 0 ? 28'((1 << first) | (1 << second)) : 28'(1 << first);
    end
    stuck_table_reset();
    expect_table_clean("ahead of the stuck bit case");

    // Case ecc-stuck-bit: bit 16 of bank 3 stuck at 0 under source 243, an uncorrectable
    // source 247 in its row and a check bit error in source 284 of the next row
    read_register(ADDR_ECC_SOURCE, previous);
    stuck_fault(3, 16, 0);
    table_write(243, 22'h012040);
    axi_write(ADDR_ECC_INJECT, 32'h000_0003);
    table_write(247, 22'h002010);
    axi_write(ADDR_ECC_INJECT, 32'h080_0000);
    table_write(284, 22'h002011);
    written_at = cycle;
    axi_write(ADDR_ECC_INJECT, 0);
    axi_write(ADDR_ERRORS, 32'h7);
    cleared_at = cycle;

    // 247 is reported in any three sweeps, and 284 is rewritten within three with the table idle
    stuck_values.delete();
    stuck_poll(cleared_at + 4 * SWEEP_CYCLES_MAX + REPORT_CYCLES, written_at + 4 * SWEEP_CYCLES_MAX + SCRUB_CYCLES_MAX,
               NO_SOURCE, flag_in_time, wanted_in_time, flag_at, wanted_at);
    if (!flag_in_time)
      fail($sformatf("ecc-stuck-bit: ERRORS.ecc_uncorrectable clear three sweeps after the clear at cycle %0d (first set at %0d), ECC_SOURCE read%s",
                     cleared_at, flag_at, stuck_values_text()));
    if (!stuck_values_within(previous, 32'h0000_00f3, 32'h8000_00f7, 32'h0000_011c))
      fail($sformatf("ecc-stuck-bit: ECC_SOURCE read%s", stuck_values_text()));
    table_read(284, data);
    expect_equal("ecc-stuck-bit: entry 284 three sweeps after its write", data, {4'h0, ecc_encode(22'h002011)});
    read_at = cycle;

    // With 284 clean nothing else overwrites ECC_SOURCE in a sweep that reports 247
    stuck_values.delete();
    stuck_poll(0, read_at + 4 * SWEEP_CYCLES_MAX + REPORT_CYCLES, 32'h8000_00f7, flag_in_time, wanted_in_time, flag_at,
               wanted_at);
    if (!wanted_in_time)
      fail($sformatf("ecc-stuck-bit: ECC_SOURCE not 800000f7 within three sweeps of cycle %0d (first at %0d), read%s",
                     read_at, wanted_at, stuck_values_text()));
    stuck_poll(0, read_at + 7 * SWEEP_CYCLES_MAX, NO_SOURCE, flag_in_time, wanted_in_time, flag_at, wanted_at);
    if (!stuck_values_within(32'h0000_00f3, 32'h8000_00f7) || !stuck_values.exists(32'h0000_00f3))
      fail($sformatf("ecc-stuck-bit: ECC_SOURCE read%s once 284 was clean", stuck_values_text()));
    read_register(ADDR_ERRORS, data);
    expect_equal("ecc-stuck-bit: ERRORS ECC bits", data & 3, 3);
    $display("ecc-stuck-bit: ECC_SOURCE over 7 sweeps after 284 was read clean:%s", stuck_values_text());
    stuck_fault(-1, 0, 0);
    table_write(243, RESET_DATA);
    table_write(247, RESET_DATA);
    table_write(284, RESET_DATA);

    // Case ecc-stuck-readback: the scrub of 243 reads it back in the cycle of the report five
    // slots later, that of an uncorrectable source 369 (row 15, bank 9). The sweep's report
    // takes ECC_SOURCE in that cycle, so 369 shows there in every sweep.
    stuck_fault(3, 16, 0);
    table_write(243, 22'h012040);
    axi_write(ADDR_ECC_INJECT, 32'h000_0003);
    table_write(369, 22'h002012);
    axi_write(ADDR_ECC_INJECT, 0);
    axi_write(ADDR_ERRORS, 32'h7);
    cleared_at = cycle;
    stuck_values.delete();
    stuck_poll(cleared_at + 2 * SWEEP_CYCLES_MAX + REPORT_CYCLES, cleared_at + 4 * SWEEP_CYCLES_MAX, 32'h8000_0171,
               flag_in_time, wanted_in_time, flag_at, wanted_at);
    if (!flag_in_time)
      fail($sformatf("ecc-stuck-readback: ERRORS.ecc_uncorrectable clear two sweeps after the clear at cycle %0d", cleared_at));
    if (!wanted_in_time)
      fail($sformatf("ecc-stuck-readback: ECC_SOURCE never read 80000171 in four sweeps after the clear at cycle %0d, read%s",
                     cleared_at, stuck_values_text()));
    stuck_fault(-1, 0, 0);
    table_write(243, RESET_DATA);
    table_write(369, RESET_DATA);

    // Random stuck bits, each with an uncorrectable or a correctable error in turn, in the
    // stuck entry's row or in one of the eight rows after it
    for (int i = 0; i < 8; i++) begin
      stuck = source_at(rows[i], banks[i]);
      other = source_at(other_rows[i], other_banks[i]);
      draw = $sformatf("bank %0d bit %0d stuck at %0d under source %0d, %s source %0d (flip %07x)", banks[i], bits[i],
                       levels[i], stuck, i % 2 == 0 ? "uncorrectable" : "correctable", other, flips[i]);
      stuck_fault(banks[i], bits[i], levels[i]);
      table_write(stuck, stuck_entries[i]);
      axi_write(ADDR_ECC_INJECT, 32'(flips[i]));
      table_write(other, other_entries[i]);
      written_at = cycle;
      axi_write(ADDR_ECC_INJECT, 0);
      axi_write(ADDR_ERRORS, 32'h7);
      cleared_at = cycle;

      // In another row the stuck entry's scrub can read it back after the other report, so
      // ECC_SOURCE shows the uncorrectable source only when it shares the stuck entry's row
      if (i % 2 == 0) begin
        stuck_values.delete();
        stuck_poll(cleared_at + 4 * SWEEP_CYCLES_MAX + REPORT_CYCLES,
                   other_rows[i] == rows[i] ? cleared_at + 5 * SWEEP_CYCLES_MAX : 0, 32'h8000_0000 | 32'(other),
                   flag_in_time, wanted_in_time, flag_at, wanted_at);
        if (!flag_in_time) fail($sformatf("ecc-stuck-bit: ERRORS.ecc_uncorrectable clear three sweeps after the clear, %s", draw));
        if (other_rows[i] == rows[i] && !wanted_in_time)
          fail($sformatf("ecc-stuck-bit: ECC_SOURCE never showed the uncorrectable source in four sweeps, %s, read%s", draw,
                         stuck_values_text()));
      end else begin
        cycles(int'(written_at + 4 * SWEEP_CYCLES_MAX + SCRUB_CYCLES_MAX - cycle));
        table_read(other, data);
        expect_equal($sformatf("ecc-stuck-bit: correctable entry three sweeps after its write, %s", draw), data,
                     {4'h0, ecc_encode(other_entries[i])});
      end
      stuck_fault(-1, 0, 0);
      table_write(stuck, RESET_DATA);
      table_write(other, RESET_DATA);
    end
    expect_table_clean("after the random stuck bits");

    // Case ecc-stuck-column: bit 3 of bank 3 stuck at 0, so every reset entry of bank 3 is in
    // error, with an uncorrectable source 490 in row 20. Source 1000 shares its row with a stuck
    // entry, so its bound of 17 times LANES sweeps is far off and it is only shown here.
    stuck_fault(3, 3, 0);
    axi_write(ADDR_ECC_INJECT, 32'h000_0003);
    table_write(490, entry(8'h50, 5, 1));
    axi_write(ADDR_ECC_INJECT, 32'h100_0000);
    table_write(1000, entry(8'h51, 6, 1));
    axi_write(ADDR_ECC_INJECT, 0);
    axi_write(ADDR_ERRORS, 32'h7);
    cleared_at = cycle;
    stuck_values.delete();
    stuck_polls = 0;
    stuck_poll(cleared_at + 4 * SWEEP_CYCLES_MAX + REPORT_CYCLES, cleared_at + BANKS * SWEEP_CYCLES_MAX, 32'h8000_01ea,
               flag_in_time, wanted_in_time, flag_at, wanted_at);
    if (!flag_in_time)
      fail($sformatf("ecc-stuck-column: ERRORS.ecc_uncorrectable clear three sweeps after the clear at cycle %0d (first set at %0d)",
                     cleared_at, flag_at));
    table_read(1000, data);
    $display("ecc-stuck-column: 490 flagged %0d cycles after the clear; ECC_SOURCE read 800001ea in %0d of %0d polls over %0d cycles, first %0d cycles after the clear; entry 1000 %s",
             flag_at - cleared_at, stuck_values.exists(32'h8000_01ea) ? stuck_values[32'h8000_01ea] : 0,
             stuck_polls, cycle - cleared_at, wanted_at < 0 ? -1 : wanted_at - cleared_at,
             data[27:0] == ecc_encode(entry(8'h51, 6, 1)) ? "rewritten" : $sformatf("not rewritten (%08x)", data));
    stuck_fault(-1, 0, 0);
    table_write(490, RESET_DATA);
    table_write(1000, RESET_DATA);
    expect_table_clean("after the stuck bank");
    axi_write(ADDR_ERRORS, 32'h7);
  endtask

  // Claim slots are this many report slots apart, and a correctable error alone in its row's
  // banks is rewritten within as many whole sweeps without table access
  localparam int CLAIM_SPACING = 17;
  localparam int STUCK_DRAWS = 4;

  // ECC_SOURCE read once every ROWS cycles until the given cycle, the values counted in stuck_values
  task automatic source_poll_until(longint stop_at);
    bit [31:0] data;
    longint taken;
    longint next;
    next = cycle;
    while (cycle < stop_at) begin
      read_register_at(ADDR_ECC_SOURCE, data, taken);
      if (stuck_values.exists(data)) stuck_values[data]++;
      else stuck_values[data] = 1;
      stuck_polls++;
      next += ROWS;
      if (next > stop_at) next = stop_at;
      if (cycle < next) cycles(int'(next - cycle));
    end
  endtask

  // The sweep under way when the last table access ends is not a whole one, so it is added
  function automatic longint claim_deadline(longint written_at, int sweeps);
    return written_at + longint'(sweeps + 1) * SWEEP_CYCLES_MAX + REPORT_CYCLES + SCRUB_CYCLES_MAX;
  endfunction

  task automatic ecc_stuck_entries();
    bit [27:0] reset_word;
    bit [27:0] word;
    int banks [STUCK_DRAWS];
    int bits [STUCK_DRAWS];
    bit levels [STUCK_DRAWS];
    int stuck_counts [STUCK_DRAWS];
    int stuck_sources [STUCK_DRAWS][3];
    bit [21:0] stuck_entries [STUCK_DRAWS][3];
    int other_counts [STUCK_DRAWS];
    int other_sources [STUCK_DRAWS][2];
    bit [21:0] other_entries [STUCK_DRAWS][2];
    bit [27:0] other_flips [STUCK_DRAWS][2];
    int row;
    int other_bank;
    int flip_bit;
    int named_308;
    string draw;
    bit [31:0] data;
    bit [31:0] previous;
    longint written_at;
    longint polled_from;
    watchdog_cycles = cycle + 40000;
    reset_word = ecc_encode(RESET_DATA);

    // Draws before any clock passes. Stuck entries sit in nearby rows of the stuck bank, and the
    // other errors in rows just after them, in other banks, each alone in its row.
    void'($urandom(3401));
    for (int i = 0; i < STUCK_DRAWS; i++) begin
      banks[i] = $urandom_range(BANKS - 1);
      do bits[i] = $urandom_range(27);
      while (bits[i] inside {13, 14, 15});
      levels[i] = reset_word[bits[i]];
      stuck_counts[i] = 2 + i % 2;
      other_counts[i] = 1 + (i / 2) % 2;
      row = $urandom_range(ROWS - 12);
      for (int k = 0; k < stuck_counts[i]; k++) begin
        stuck_sources[i][k] = source_at(row, banks[i]);
        do begin
          stuck_entries[i][k] = entry($urandom_range(254), $urandom_range(CORES - 1), 1, 0, $urandom_range(63));
          word = ecc_encode(stuck_entries[i][k]);
        end while (word[bits[i]] == levels[i]);
        row += $urandom_range(2, 1);
      end
      for (int k = 0; k < other_counts[i]; k++) begin
        row += $urandom_range(2, 0);
        do other_bank = $urandom_range(BANKS - 1);
        while (other_bank == banks[i]);
        other_sources[i][k] = source_at(row, other_bank);
        other_entries[i][k] = entry($urandom_range(254), $urandom_range(CORES - 1), 1, 0, $urandom_range(63));
        do flip_bit = $urandom_range(27);
        while (flip_bit == 15);
        other_flips[i][k] = 28'(1 << flip_bit);
        row++;
      end
    end
    stuck_table_reset();
    expect_table_clean("ahead of the stuck entries case");

    // Case ecc-stuck-entries: bit 16 of bank 3 stuck at 0 under sources 243 and 267 (rows 10
    // and 11), and check bit 1 flipped in source 308 (row 12, bank 20), which is alone in its row
    read_register(ADDR_ECC_SOURCE, previous);
    stuck_fault(3, 16, 0);
    table_write(243, 22'h012040);
    table_write(267, 22'h012041);
    axi_write(ADDR_ECC_INJECT, 32'h080_0000);
    table_write(308, 22'h002011);
    written_at = cycle;
    axi_write(ADDR_ECC_INJECT, 0);
    axi_write(ADDR_ERRORS, 32'h7);

    // ECC_SOURCE once a sweep for 48 sweeps, with no table access until the bound is long past
    polled_from = cycle;
    stuck_values.delete();
    for (int k = 1; k <= 48; k++) begin
      if (cycle < polled_from + k * ROWS) cycles(int'(polled_from + k * ROWS - cycle));
      read_register(ADDR_ECC_SOURCE, data);
      if (stuck_values.exists(data)) stuck_values[data]++;
      else stuck_values[data] = 1;
    end
    if (!stuck_values_within(previous, 32'h0000_00f3, 32'h0000_010b, 32'h0000_0134))
      fail($sformatf("ecc-stuck-entries: ECC_SOURCE read%s", stuck_values_text()));
    named_308 = stuck_values.exists(32'h0000_0134) ? stuck_values[32'h0000_0134] : 0;
    table_read(308, data);
    expect_equal("ecc-stuck-entries: entry 308 after 48 sweeps", data, {4'h0, ecc_encode(22'h002011)});
    $display("ecc-stuck-entries: ECC_SOURCE over 48 sweeps:%s; entry 308 read %08x", stuck_values_text(), data);

    // The same error written again at other points of the slot count, each read at its bound
    for (int k = 0; k < 4; k++) begin
      cycles(5 + 23 * k);
      axi_write(ADDR_ECC_INJECT, 32'h080_0000);
      table_write(308, 22'h002011);
      written_at = cycle;
      axi_write(ADDR_ECC_INJECT, 0);
      source_poll_until(claim_deadline(written_at, CLAIM_SPACING));
      table_read(308, data);
      expect_equal($sformatf("ecc-stuck-entries: entry 308 %0d sweeps after write %0d of its error", CLAIM_SPACING, k + 2),
                   data, {4'h0, ecc_encode(22'h002011)});
    end
    read_register(ADDR_ERRORS, data);
    expect_equal("ecc-stuck-entries: ERRORS ECC bits", data & 3, 1);
    stuck_fault(-1, 0, 0);
    table_write(243, RESET_DATA);
    table_write(267, RESET_DATA);
    table_write(308, RESET_DATA);

    // Random stuck bits under two or three entries, with one or two correctable errors nearby
    for (int i = 0; i < STUCK_DRAWS; i++) begin
      draw = $sformatf("bank %0d bit %0d stuck at %0d under sources", banks[i], bits[i], levels[i]);
      for (int k = 0; k < stuck_counts[i]; k++) draw = {draw, $sformatf(" %0d", stuck_sources[i][k])};
      draw = {draw, ", correctable"};
      for (int k = 0; k < other_counts[i]; k++)
        draw = {draw, $sformatf(" %0d (flip %07x)", other_sources[i][k], other_flips[i][k])};
      stuck_fault(banks[i], bits[i], levels[i]);
      for (int k = 0; k < stuck_counts[i]; k++) table_write(stuck_sources[i][k], stuck_entries[i][k]);
      for (int k = 0; k < other_counts[i]; k++) begin
        axi_write(ADDR_ECC_INJECT, 32'(other_flips[i][k]));
        table_write(other_sources[i][k], other_entries[i][k]);
      end
      written_at = cycle;
      axi_write(ADDR_ECC_INJECT, 0);
      axi_write(ADDR_ERRORS, 32'h7);
      stuck_values.delete();
      source_poll_until(claim_deadline(written_at, CLAIM_SPACING));
      for (int k = 0; k < other_counts[i]; k++) begin
        table_read(other_sources[i][k], data);
        expect_equal($sformatf("ecc-stuck-entries: entry %0d %0d sweeps after its write, %s", other_sources[i][k],
                               CLAIM_SPACING, draw), data, {4'h0, ecc_encode(other_entries[i][k])});
      end
      read_register(ADDR_ERRORS, data);
      expect_equal($sformatf("ecc-stuck-entries: ERRORS ECC bits, %s", draw), data & 3, 1);
      stuck_fault(-1, 0, 0);
      for (int k = 0; k < stuck_counts[i]; k++) table_write(stuck_sources[i][k], RESET_DATA);
      for (int k = 0; k < other_counts[i]; k++) table_write(other_sources[i][k], RESET_DATA);
    end
    $display("ecc-stuck-entries: source 308 named in %0d of 48 ECC_SOURCE reads, %0d random draws", named_308, STUCK_DRAWS);
    expect_table_clean("after the stuck entries case");
    axi_write(ADDR_ERRORS, 32'h7);
  endtask

  task automatic ecc_stuck_column();
    int alone [2];
    int alone_clean [2];
    bit [21:0] alone_entries [2];
    int sources [8];
    int rewritten;
    bit [31:0] data;
    longint written_at;
    watchdog_cycles = cycle + 45000;
    alone = '{980, 1089};
    alone_clean = '{963, 1083};
    alone_entries[0] = entry(8'h52, 8, 1);
    alone_entries[1] = entry(8'h53, 9, 1);
    stuck_table_reset();
    expect_table_clean("ahead of the stuck column case");

    // Case ecc-column-alone: bit 3 of bank 3 stuck at 0, so the reset entry of bank 3 is in error
    // in every row. Rows 40 and 45 get bank 3 entries with priority bit 3 clear, which the stuck
    // bit leaves clean, and a correctable error each in another bank.
    stuck_fault(3, 3, 0);
    table_write(alone_clean[0], entry(8'h40, 7, 1));
    table_write(alone_clean[1], entry(8'h44, 7, 1));
    axi_write(ADDR_ECC_INJECT, 32'h100_0000);
    table_write(alone[0], alone_entries[0]);
    table_write(alone[1], alone_entries[1]);
    written_at = cycle;
    axi_write(ADDR_ECC_INJECT, 0);
    axi_write(ADDR_ERRORS, 32'h7);
    stuck_values.delete();
    source_poll_until(claim_deadline(written_at, CLAIM_SPACING));
    for (int k = 0; k < 2; k++) begin
      table_read(alone[k], data);
      expect_equal($sformatf("ecc-column-alone: entry %0d %0d sweeps after its write", alone[k], CLAIM_SPACING), data,
                   {4'h0, ecc_encode(alone_entries[k])});
    end

    // Case ecc-column-shared: check bit 2 flipped in bank 16 of rows 20 to 27, each next to a
    // stuck entry of bank 3, and read once 17 times LANES sweeps have passed
    axi_write(ADDR_ECC_INJECT, 32'h100_0000);
    for (int r = 20; r < 28; r++) begin
      sources[r - 20] = source_at(r, 16);
      table_write(sources[r - 20], 22'(22'h002011 + r));
    end
    written_at = cycle;
    axi_write(ADDR_ECC_INJECT, 0);
    axi_write(ADDR_ERRORS, 32'h7);
    stuck_values.delete();
    stuck_polls = 0;
    source_poll_until(claim_deadline(written_at, CLAIM_SPACING * BANKS + 1));
    rewritten = 0;
    for (int r = 20; r < 28; r++) begin
      table_read(sources[r - 20], data);
      expect_equal($sformatf("ecc-column-shared: entry %0d %0d sweeps after the writes", sources[r - 20],
                             CLAIM_SPACING * BANKS), data, {4'h0, ecc_encode(22'(22'h002011 + r))});
      if (data == {4'h0, ecc_encode(22'(22'h002011 + r))}) rewritten++;
    end
    read_register(ADDR_ERRORS, data);
    expect_equal("ecc-column-shared: ERRORS ECC bits", data & 3, 1);
    $display("ecc-column-shared: %0d of 8 entries rewritten after %0d cycles, %0d ECC_SOURCE polls",
             rewritten, cycle - written_at, stuck_polls);
    stuck_fault(-1, 0, 0);
    for (int k = 0; k < 2; k++) begin
      table_write(alone_clean[k], RESET_DATA);
      table_write(alone[k], RESET_DATA);
    end
    for (int k = 0; k < 8; k++) table_write(sources[k], RESET_DATA);
    expect_table_clean("after the stuck column case");
    axi_write(ADDR_ERRORS, 32'h7);
  endtask

  // ------------------------------------------------------------------------------------------
  // Memory BIST through the TAP
  task automatic expect_bist(string what, bit [23:0] fails);
    bit [25:0] status;
    bist_run(status);
    expect_equal({what, ": MBIST_STATUS"}, status, {2'b01, fails});
    if (bist_began < 0) fail({what, ": the event ports were never held"});
    else if (bist_ended - bist_began < 400 || bist_ended - bist_began > 2000)
      fail($sformatf("%s: ports held for %0d cycles", what, bist_ended - bist_began));
  endtask

  task automatic test_bist();
    longint reads_from;
    bit [25:0] status;
    bit [31:0] data;
    int waited;
    longint stop_cycle;
    watchdog_cycles = 90000;
    ecc_errors_known = 0;

    // Case bist-pass: all 24 banks pass. The TAP leaves trst_n in Test-Logic-Reset, and the
    // scans start from Run-Test/Idle.
    tap_reset();
    bist_status(status);
    expect_equal("MBIST_STATUS after reset", status, 0);
    expect_bist("clean banks", 24'h0);
    table_read(0, data);
    table_read(SOURCES - 1, data);

    // Case bist-fault: a stuck bit in one bank's model sets that bank's fail bit alone
    fakeram_fault_pkg::fault_instance = "gen_bank[5].";
    fakeram_fault_pkg::fault_bit = 3;
    fakeram_fault_pkg::fault_value = 1;
    expect_bist("bank 5 bit 3 stuck at 1", 24'h00_0020);
    fakeram_fault_pkg::fault_instance = "gen_bank[23].";
    fakeram_fault_pkg::fault_bit = 27;
    fakeram_fault_pkg::fault_value = 0;
    expect_bist("bank 23 bit 27 stuck at 0", 24'h80_0000);
    fakeram_fault_pkg::fault_instance = "gen_bank[0].";
    fakeram_fault_pkg::fault_bit = 14;
    fakeram_fault_pkg::fault_value = 1;
    expect_bist("bank 0 bit 14 stuck at 1", 24'h00_0001);
    fakeram_fault_pkg::fault_instance = "";
    expect_bist("clean banks again", 24'h0);

    // Case F6: BIST during traffic, then reset entries and nothing presented until software writes
    random_setup(16, 25);
    open_cores(0, CORES - 1);
    traffic_on = 1;
    stop_cycle = cycle + 4000;
    reads_from = cycle;
    fork
      begin
        random_events(0, stop_cycle);
      end
      begin
        random_events(1, stop_cycle);
      end
      begin
        random_link(stop_cycle);
      end
      begin
        while (bist_ended < reads_from && cycle < stop_cycle) table_read(random_sources[$urandom_range(15)], data);
      end
      begin
        cycles(600);
        expect_bist("during traffic", 24'h0);
        for (int i = 0; i < 16; i++) table_read(random_sources[i], data);
        cycles(stop_cycle > cycle ? int'(stop_cycle - cycle) : 0);
      end
    join
    traffic_on = 0;
    for (int c = 0; c < CORES; c++) begin
      while (held_xirr[c].size() != 0) eoi(c, held_xirr[c].pop_back());
      set_mfrr(c, 8'hff);
      set_cppr(c, 8'hff);
    end
    cycles(300);
    for (int c = 0; c < CORES; c++) expect_poll(c, 32'hff00_0000);
    expect_equal("irq after the BIST", irq, 0);
    for (int row = 0; row < ROWS; row += 4) begin
      read_register(ADDR_PENDING + 16'(4 * row), data);
      read_register(ADDR_ACTIVE + 16'(4 * row), data);
    end

    // Case bist-trigger: the trigger copies are edge again, so a deassert leaves P
    for (int i = 0; i < 16; i++) begin
      if (random_level[random_sources[i]]) begin
        send_event(0, random_sources[i], 1);
        send_event(1, random_sources[i], 0);
      end
    end
    cycles(10);
    for (int i = 0; i < 16; i++) read_register(ADDR_PENDING + 16'(4 * (random_sources[i] / BANKS)), data);

    // Software writes the table again and the pending sources come back
    for (int i = 0; i < 16; i++) begin
      random_level[random_sources[i]] = 0;
      table_write(random_sources[i], entry(8'h40 + i, i, 0));
    end
    cycles(300);
    drain_and_check();

    // Case bist-start-in-reset: a start while rst_n is asserted is ignored
    fork
      core_reset(3000);
      begin
        cycles(20);
        bist_start();
      end
    join
    bist_window = 0;
    cycles(1200);
    bist_status(status);
    expect_equal("MBIST_STATUS after a start in reset", status, 0);

    // Case bist-reset-mid-run: a one-cycle rst_n pulse during the r1 reads of elements 2 and 4
    bist_reset_mid_run(260);
    bist_reset_mid_run(500);

    // Case bist-start-at-release: a start in the first cycle after a reset clears the fail bits
    bist_start_at_release();

    // Case bist-late-retarget: the start meets an unmasked table write at every point of its wait
    bist_against_retarget();

    // Case bist-write-step: a table write's second step ahead of the start, ahead of the March, and after it
    bist_against_write_step();
  endtask

  task automatic bist_reset_mid_run(int offset);
    bit [25:0] status;
    watchdog_cycles = cycle + 20000;
    bist_start();
    while (bist_began < 0) @(negedge clk);
    cycles(offset);
    core_reset(1);
    bist_window = 0;
    cycles(200);
    bist_status(status);
    expect_equal($sformatf("MBIST_STATUS after a reset %0d cycles into a run", offset), status, 0);
    expect_bist($sformatf("run after a reset %0d cycles into a run", offset), 24'h0);
  endtask

  // Each attempt cuts a run with rst_n during the r0 reads of its last element, with a bit stuck
  // at 1 that those reads see. The stuck bit is gone before the next start, which is scanned
  // in while the reset is held. rst_n and the start pass two-flop synchronizers alike, so a
  // release at the tck falling edge in Update-DR, where the start rises, has the start taken in
  // the first cycle after the release, when the event ports are ready for that cycle alone. The
  // release is also moved one and two core cycles earlier and one later. Every run that starts
  // must report clean banks, because a start clears the fail bits.
  task automatic bist_start_at_release();
    bit [25:0] status;
    string what;
    realtime tck_rise;
    realtime half_tck;
    int ready_cycles;
    int first;
    int later;
    int ignored;
    watchdog_cycles = cycle + 30000;
    first = 0;
    later = 0;
    ignored = 0;
    for (int shift = -2; shift <= 1; shift++) begin
      bist_start();
      while (bist_began < 0) @(negedge clk);
      fakeram_fault_pkg::fault_instance = "gen_bank[5].";
      fakeram_fault_pkg::fault_bit = 3;
      fakeram_fault_pkg::fault_value = 1;
      cycles(595);

      // Reset from a tck rising edge; bist_start reaches Update-DR 15 tck periods later
      @(posedge tck);
      tck_rise = $realtime;
      bist_window = 0;
      ready_cycles = 0;
      rst_n = 0;
      core_reset_on = cycle;
      core_reset_off = NEVER;
      fork
        begin
          @(negedge tck);
          half_tck = $realtime - tck_rise;
          repeat (15) @(posedge tck);
          #(half_tck + shift * period_ns);
          rst_n = 1;
          core_reset_off = cycle;
          model_reset(cycle);
          for (int c = 0; c < CORES; c++) held_xirr[c].delete();
          repeat (12) begin
            @(negedge clk);
            ready_cycles += int'(ev0_ready);
          end
        end
        begin
          cycles(8);
          fakeram_fault_pkg::fault_instance = "";
          bist_start();
        end
      join

      if (bist_began < 0) begin
        ignored++;
        bist_window = 0;
        bist_status(status);
        expect_equal("MBIST_STATUS after a start that rose in reset (ignored, and rst_n clears done and fail)", status, 0);
      end else begin
        if (ready_cycles == 1) first++;
        else later++;
        while (bist_window) @(negedge clk);
        cycles(SETTLE + 2);
        bist_status(status);
        what = $sformatf("MBIST_STATUS of a clean run started after a reset cut a failing run (ready cycles between: %0d)",
                         ready_cycles);
        expect_equal({what, " (a start clears the fail bits)"}, status, {2'b01, 24'h0});
      end
    end
    $display("bist-start-at-release: %0d starts taken in the first cycle after the release, %0d later, %0d ignored",
             first, later, ignored);
    if (first == 0) fail("bist-start-at-release: no start was taken in the first cycle after the release");
  endtask

  // The start crosses from tck, so each try begins on a tck edge and the write is posted a
  // measured lead before the start takes the ports
  task automatic bist_against_retarget();
    int source = source_at(17, 9);
    longint base;
    int lead;
    axi_access access;
    bit [25:0] status;
    bit [31:0] data;
    bit [21:0] written;
    bit waiting;
    watchdog_cycles = cycle + 200000;
    wait_ready();

    @(posedge tck);
    base = cycle;
    bist_start();
    while (bist_began < 0) @(negedge clk);
    lead = int'(bist_began - base);
    while (bist_window) @(negedge clk);
    cycles(SETTLE + 2);

    for (int offset = 40; offset <= 200; offset += 3) begin
      written = entry(8'h20 + offset[7:0], offset % CORES, 0);
      @(posedge tck);
      base = cycle;
      fork
        bist_start();
        begin
          cycles(lead > offset ? lead - offset : 0);
          access = axi_post_write(ADDR_TABLE + 16'(4 * source), {10'h0, written});
        end
      join
      while (bist_window || !access.done) @(negedge clk);
      cycles(SETTLE + 2);
      waiting = access.taken < bist_began && access.answered >= bist_ended;
      table_read(source, data);
      if (waiting) expect_equal($sformatf("entry after a BIST %0d cycles into its write", offset),
                                                  data[21:0], {written[21:16], 1'b0, written[14:0]});
      else if (access.answered >= bist_began)
        expect_equal($sformatf("entry of a write answered in a BIST %0d cycles into it", offset), data[21:0], RESET_DATA);
      bist_status(status);
      expect_equal($sformatf("MBIST_STATUS with a write %0d cycles ahead", offset), status, {2'b01, 24'h0});
    end
  endtask

  // Each attempt begins with a core reset released one cycle later than in the attempt
  // before, against the tck edge that the start is timed from. The write is taken a fixed
  // lead ahead of the start, so both move across the sweep together and the start meets the
  // write's second step at every phase. The start is scanned six tck periods after that
  // edge, once the reset and the table initialization are over.
  task automatic bist_against_write_step();
    int source = source_at(40, 13);
    longint base;
    int lead;
    int ahead;
    int delay;
    int early;
    int held;
    int late;
    int march_span;
    longint margin;
    string what;
    axi_access access;
    bit [25:0] status;
    bit [31:0] data;
    bit [21:0] written;
    bit [3:0] captured;
    bit [63:0] unused;
    watchdog_cycles = cycle + 200000;
    early = 0;
    held = 0;
    late = 0;
    margin = NEVER;
    wait_ready();
    tap_ir(IR_MBIST_START, captured);

    // Lead from a tck edge to the hold
    @(posedge tck);
    base = cycle;
    repeat (6) @(posedge tck);
    bist_window = 1;
    bist_began = -1;
    tap_dr(1, 1, unused);
    while (bist_began < 0) @(negedge clk);
    lead = int'(bist_began - base);
    while (bist_window) @(negedge clk);
    cycles(SETTLE + 2);

    // A write answered in the hold has been answered before the March, so the March, its drain
    // and the table initialization all follow the answer. Their length is the hold of this clean
    // run less its 16 quiet cycles.
    march_span = int'(bist_ended - bist_began) - 16;

    // Two attempts with the start at the write's first step, then the start swept over a whole sweep
    for (int attempt = 0; attempt < 66; attempt++) begin
      ahead = attempt == 0 ? 6 : (attempt == 1 ? 14 : 107);
      delay = attempt < 2 ? 0 : attempt - 2;
      written = entry(8'h10 + attempt, attempt % CORES, 0, 0, attempt);
      @(posedge tck);
      base = cycle;
      fork
        begin
          cycles(delay);
          core_reset(2);
        end
        begin
          repeat (6) @(posedge tck);
          bist_window = 1;
          bist_began = -1;
          tap_dr(1, 1, unused);
        end
        begin
          cycles(lead - ahead);
          access = axi_post_write(ADDR_TABLE + 16'(4 * source), {10'h0, written});
        end
      join
      while (bist_window || !access.done) @(negedge clk);
      cycles(SETTLE + 2);
      expect_equal($sformatf("response to a write taken %0d cycles ahead of a BIST", bist_began - access.taken),
                   access.response, OKAY);
      table_read(source, data);
      if (access.answered < bist_began) begin
        early++;
        expect_equal($sformatf("entry of a write answered %0d cycles ahead of a BIST", bist_began - access.answered),
                     data[21:0], RESET_DATA);
      end else if (access.answered < bist_ended) begin
        held++;
        expect_equal($sformatf("entry of a write answered %0d cycles into a BIST hold", access.answered - bist_began),
                     data[21:0], RESET_DATA);
        if (bist_ended - access.answered < margin) margin = bist_ended - access.answered;
        if (bist_ended - access.answered < march_span) begin
          what = $sformatf("write answered %0d cycles before the end of a BIST hold, within the %0d cycles of March,",
                           bist_ended - access.answered, march_span);
          fail({what, " drain and initialization (a write answered in the hold is answered before the March)"});
        end
      end else begin
        if (attempt >= 2) late++;
        expect_equal($sformatf("entry of a write taken %0d cycles ahead of a BIST and answered after it",
                               bist_began - access.taken), data[21:0], {written[21:16], 1'b0, written[14:0]});
      end
    end
    $display("bist-write-step: %0d writes answered ahead of the BIST, %0d in its hold, %0d after it", early, held, late);
    if (held != 0)
      $display("bist-write-step: answers in the hold came at least %0d cycles before its end, March span %0d", margin,
               march_span);
    if (early == 0 || held == 0 || late == 0)
      fail($sformatf("bist-write-step missed a window: %0d ahead, %0d in the hold, %0d after", early, held, late));
    bist_status(status);
    expect_equal("MBIST_STATUS after the write-step attempts", status, {2'b01, 24'h0});
  endtask

  // ------------------------------------------------------------------------------------------
  // Test access port
  task automatic test_tap();
    bit [3:0] captured;
    bit [63:0] data;
    bit [25:0] status;
    bit unused;
    bit [3:0] codes [] = '{4'h0, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'ha, 4'hb, 4'hc, 4'hd, 4'he, 4'hf};
    watchdog_cycles = 60000;

    // Case F7: reset with tck held low, then Shift-IR in the first edges after trst_n rises
    tck_run = 0;
    #45;
    trst_n = 0;
    #40;
    trst_n = 1;
    #7;
    tms = 0;
    tdi = 0;
    tck_run = 1;
    @(posedge tck);
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_clock(i == 3, IR_IDCODE[i], captured[i]);
    expect_equal("IR captured in the first Shift-IR", captured, 4'b0001);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_dr(32, 0, data);
    expect_equal("IDCODE after the first Shift-IR", data[31:0], IDCODE_VALUE);

    // Case tap-idcode: Test-Logic-Reset selects IDCODE
    tap_ir(IR_BYPASS, captured);
    tap_reset();
    tap_dr(32, 64'h1234_5678, data);
    expect_equal("IDCODE after Test-Logic-Reset", data[31:0], IDCODE_VALUE);
    tap_dr(40, 64'hab_cdef_0123, data);
    expect_equal("IDCODE then tdi", data[39:0], {8'h23, IDCODE_VALUE});

    // Case tap-bypass: BYPASS and every code without a register, one bit that captures 0
    foreach (codes[i]) begin
      tap_ir(codes[i], captured);
      expect_equal("IR capture", captured, 4'b0001);
      tap_dr(9, 64'h1b5, data);
      expect_equal($sformatf("bypass of code %0x", codes[i]), data[8:0], 9'h16a);
    end

    // Case tap-pause: an IDCODE read through Pause-DR and Exit2-DR
    tap_ir(IR_IDCODE, captured);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < 10; i++) tap_clock(i == 9, 0, data[i]);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 10; i < 32; i++) tap_clock(i == 31, 0, data[i]);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    expect_equal("IDCODE through Pause-DR", data[31:0], IDCODE_VALUE);

    // Case tap-pause-ir: an IR scan through Pause-IR and Exit2-IR, then Capture-DR straight to Exit1-DR
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, IR_BYPASS[0], captured[0]);
    tap_clock(1, IR_BYPASS[1], captured[1]);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, IR_BYPASS[2], captured[2]);
    tap_clock(1, IR_BYPASS[3], captured[3]);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    expect_equal("IR captured through Pause-IR", captured, 4'b0001);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_dr(9, 64'h0a5, data);
    expect_equal("bypass after Pause-IR", data[8:0], 9'h14a);
    tap_reset();

    // Case tap-status: MBIST_STATUS after reset, and a start with 0 does nothing
    bist_status(status);
    expect_equal("MBIST_STATUS after reset", status, 0);
    tap_ir(IR_MBIST_START, captured);
    tap_dr(1, 0, data);
    cycles(200);
    bist_status(status);
    expect_equal("MBIST_STATUS after a start with 0", status, 0);

    // Case tap-trst-during-bist: trst_n clears the TAP, the BIST runs on
    bist_start();
    cycles(150);
    trst_n = 0;
    #30;
    trst_n = 1;
    tap_reset();
    for (int i = 0; i < 20; i++) begin
      bist_status(status);
      if (status[24]) break;
    end
    expect_equal("MBIST_STATUS after trst_n during BIST", status, {2'b01, 24'h0});
    while (!(!bist_window)) @(negedge clk);

    // Case tap-start-while-running: a second start during a BIST is ignored
    bist_start();
    cycles(100);
    tap_ir(IR_MBIST_START, captured);
    tap_dr(1, 1, data);
    for (int i = 0; i < 20; i++) begin
      bist_status(status);
      if (status[24]) break;
    end
    while (!(!bist_window)) @(negedge clk);
    cycles(1500);
    expect_equal("MBIST_STATUS after a start during a run", status, {2'b01, 24'h0});

    // Case tap-trst-async: trst_n in Shift-DR with tck running returns to IDCODE
    tap_ir(IR_BYPASS, captured);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 1, unused);
    #3;
    trst_n = 0;
    #13;
    trst_n = 1;
    tap_clock(0, 0, unused);
    tap_dr(32, 0, data);
    expect_equal("IDCODE after trst_n in Shift-DR", data[31:0], IDCODE_VALUE);

    // Case tap-ir-no-shift: Capture-IR straight to Exit1-IR and Update-IR loads the captured
    // 0001, which selects IDCODE
    tap_ir(IR_BYPASS, captured);
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_dr(32, 0, data);
    expect_equal("IDCODE after an IR path without Shift-IR", data[31:0], IDCODE_VALUE);
  endtask
