`timescale 1ns/1ps

// Four-state reset check: no control output of adapazari_intc is unknown once reset has acted
module reset_x_tb;

  localparam int RESET_CYCLES = 12;
  localparam int TRST_RELEASE_CYCLE = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 160;
  localparam int HANDSHAKE_LIMIT = 2000;

  `include "check_top.svh"

  // Unknown control outputs, checked at every falling clk edge once checking is on
  bit checking = 1'b0;
  bit tdo_checking = 1'b0;
  int cycles_checked = 0;
  int unknown_count = 0;
  int data_checked = 0;

  int unknown_by_port[string];
  realtime first_unknown[string];

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (!unknown_by_port.exists(name)) begin
      unknown_by_port[name] = 0;
      first_unknown[name] = $realtime;
      $display("reset_x: %s unknown (%s) first at %.3f ns", name, value, $realtime);
    end
    unknown_by_port[name]++;
  endtask

  always @(negedge clk) begin
    if (tdo_checking && $isunknown(tdo)) begin
      report_unknown("tdo", $sformatf("%b", tdo));
    end
    if (checking) begin
      cycles_checked++;
      if ($isunknown(ev0_ready)) report_unknown("ev0_ready", $sformatf("%b", ev0_ready));
      if ($isunknown(ev1_ready)) report_unknown("ev1_ready", $sformatf("%b", ev1_ready));
      if ($isunknown(link_req_ready)) report_unknown("link_req_ready", $sformatf("%b", link_req_ready));
      if ($isunknown(link_rsp_valid)) report_unknown("link_rsp_valid", $sformatf("%b", link_rsp_valid));
      if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq));
      if ($isunknown(axi_awready)) report_unknown("axi_awready", $sformatf("%b", axi_awready));
      if ($isunknown(axi_wready)) report_unknown("axi_wready", $sformatf("%b", axi_wready));
      if ($isunknown(axi_arready)) report_unknown("axi_arready", $sformatf("%b", axi_arready));
      if ($isunknown(axi_bvalid)) report_unknown("axi_bvalid", $sformatf("%b", axi_bvalid));
      if ($isunknown(axi_rvalid)) report_unknown("axi_rvalid", $sformatf("%b", axi_rvalid));

      // Data outputs only while their valid is high
      if (link_rsp_valid === 1'b1) begin
        data_checked++;
        if ($isunknown(link_rsp_core)) report_unknown("link_rsp_core", $sformatf("%b", link_rsp_core));
        if ($isunknown(link_rsp_data)) report_unknown("link_rsp_data", $sformatf("%b", link_rsp_data));
      end
      if (axi_bvalid === 1'b1) begin
        data_checked++;
        if ($isunknown(axi_bresp)) report_unknown("axi_bresp", $sformatf("%b", axi_bresp));
      end
      if (axi_rvalid === 1'b1) begin
        data_checked++;
        if ($isunknown(axi_rdata)) report_unknown("axi_rdata", $sformatf("%b", axi_rdata));
        if ($isunknown(axi_rresp)) report_unknown("axi_rresp", $sformatf("%b", axi_rresp));
      end
    end
  end

  // Stimulus changes on the falling clk edge, away from both clocks' rising edges
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Handshakes are sampled at the falling clk edge ahead of the clock that takes them
  bit stuck = 1'b0;

  task automatic cfg_sample();
    do begin
      @(negedge clk);
    end while (cfg_clk !== 1'b0);
  endtask

  task automatic give_up(string name);
    $display("reset_x: %s not seen in %0d cycles", name, HANDSHAKE_LIMIT);
    stuck = 1'b1;
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited = 0;
    cfg_sample();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      cfg_sample();
      waited++;
    end
    @(negedge clk);
    axi_arvalid = 1'b0;
    if (waited == HANDSHAKE_LIMIT) begin
      give_up("axi_arready");
      return;
    end
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      cfg_sample();
      waited++;
    end
    if (waited == HANDSHAKE_LIMIT) begin
      give_up("axi_rvalid");
    end
    wait_cycles(4);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_taken;
    bit data_taken;
    cfg_sample();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'b1111;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while ((axi_awvalid || axi_wvalid) && waited < HANDSHAKE_LIMIT) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      @(negedge clk);
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken) axi_wvalid = 1'b0;
      if (axi_awvalid || axi_wvalid) cfg_sample();
      waited++;
    end
    if (axi_awvalid || axi_wvalid) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      give_up("axi_awready and axi_wready");
      return;
    end
    waited = 0;
    while (axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      cfg_sample();
      waited++;
    end
    if (waited == HANDSHAKE_LIMIT) begin
      give_up("axi_bvalid");
    end
    wait_cycles(4);
  endtask

  task automatic link_read(input logic [4:0] core, input logic [2:0] register);
    int waited = 0;
    link_req_core = core;
    link_req_reg = register;
    link_req_write = 1'b0;
    link_req_valid = 1'b1;
    while (link_req_ready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    link_req_valid = 1'b0;
    if (waited == HANDSHAKE_LIMIT) begin
      give_up("link_req_ready");
      return;
    end
    waited = 0;
    while (link_rsp_valid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == HANDSHAKE_LIMIT) begin
      give_up("link_rsp_valid");
    end
    wait_cycles(4);
  endtask

  // Resets come up unknown and are asserted just after time zero, as at power-up. Declared low
  // from the start, trst_n would give the TAP's asynchronous clear no edge in an RTL simulation.
  // tck never toggles, and trst_n is released first.
  initial begin
    #(1ps);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_cycles(2);
    tdo_checking = 1'b1;
    wait_cycles(TRST_RELEASE_CYCLE - 2);
    trst_n = 1'b1;
    wait_cycles(RESET_CYCLES - TRST_RELEASE_CYCLE - SETTLE_CYCLES);
    checking = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(IDLE_CYCLES);

    // Data outputs on their first responses
    axi_read(16'h0000);
    axi_write(16'h0010, 32'h0000_0000);
    link_read(5'd0, 3'd0);
    link_read(5'd31, 3'd1);
    wait_cycles(16);

    if (stuck) begin
      $display("CHECK FAIL reset_x: a handshake never completed, %0d unknown output samples in %0d cycles",
               unknown_count, cycles_checked);
      $error("reset_x failed");
    end else if (unknown_count != 0 || data_checked == 0) begin
      automatic string names = "";
      foreach (unknown_by_port[name]) begin
        $display("reset_x: %s unknown in %0d samples from %.3f ns", name, unknown_by_port[name], first_unknown[name]);
        names = {names, names.len() == 0 ? "" : " ", name};
      end
      $display("CHECK FAIL reset_x: %0d unknown output samples (%s) in %0d cycles, %0d valid data samples",
               unknown_count, names, cycles_checked, data_checked);
      $error("reset_x failed");
    end else begin
      $display("CHECK PASS reset_x: 0 unknown control outputs in %0d cycles from reset, tdo known with tck never toggled, %0d valid data samples known",
               cycles_checked, data_checked);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200us);
    $display("CHECK FAIL reset_x: watchdog at %.1f ns", $realtime);
    $error("reset_x watchdog");
    $finish;
  end

endmodule
