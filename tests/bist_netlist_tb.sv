`timescale 1ns/1ps

// Memory BIST through the TAP pins: a clean run, then a run with one bank's model stuck
module bist_netlist_tb;

  localparam real TCK_HALF_NS = 10.0;
  localparam int BANKS = 24;
  localparam int STATUS_BITS = 26;
  localparam int DONE_BIT = 24;
  localparam int RUNNING_BIT = 25;
  localparam int POLL_LIMIT = 40;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE = 32'h10a1_c001;

  `include "check_top.svh"

  int failures = 0;
  string summary = "";

  task automatic fail(string message);
    failures++;
    $display("bist: %s", message);
  endtask

  // One tck period: tms and tdi change after the falling edge, tdo is sampled before the rising one
  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_idle(int count);
    logic ignored;
    repeat (count) tap_cycle(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through a scan of length bits and back; bits go in and come out LSB first
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic ignored;
    logic bit_out;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, ignored);
    if (instruction) begin
      tap_cycle(1'b1, 1'b0, ignored);
    end
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, 64'(code), captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, not 0001", captured[3:0]));
    end
  endtask

  // Start, then poll MBIST_STATUS until done. The first poll comes well inside the March, so
  // running must be seen once, which shows that the status read belongs to this run.
  task automatic run_bist(output logic [STATUS_BITS-1:0] status);
    logic [63:0] captured;
    int polls = 0;
    bit running_seen = 1'b0;
    load_instruction(IR_MBIST_START);
    tap_scan(1'b0, 1, 64'd1, captured);
    load_instruction(IR_MBIST_STATUS);
    do begin
      tap_scan(1'b0, STATUS_BITS, '0, captured);
      status = captured[STATUS_BITS-1:0];
      if (status[RUNNING_BIT] === 1'b1) begin
        running_seen = 1'b1;
      end
      polls++;
    end while ((status[DONE_BIT] !== 1'b1 || status[RUNNING_BIT] !== 1'b0) && polls < POLL_LIMIT);
    $display("bist: status %b after %0d polls at %.1f ns", status, polls, $realtime);
    if (!running_seen) begin
      fail("running never seen after the start");
    end
    if (status[DONE_BIT] !== 1'b1 || status[RUNNING_BIT] !== 1'b0) begin
      fail($sformatf("not done after %0d polls", POLL_LIMIT));
    end
  endtask

  function automatic string bank_list(logic [BANKS-1:0] mask);
    string text = "";
    for (int bank = 0; bank < BANKS; bank++) begin
      if (mask[bank] !== 1'b0) begin
        text = {text, text.len() == 0 ? "" : " ", $sformatf("%0d", bank)};
      end
    end
    return text.len() == 0 ? "none" : text;
  endfunction

  int fault_bank = 5;
  int fault_bit = 11;
  int fault_value = 1;
  string fault_instance;

  initial begin
    logic [63:0] captured;
    logic [STATUS_BITS-1:0] status;
    logic [BANKS-1:0] expected;

    void'($value$plusargs("fault_bank=%d", fault_bank));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    fault_instance = $sformatf("gen_bank[%0d].", fault_bank);

    // Resets, then the table initialization
    #(1ps);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(TCK_HALF_NS);
    trst_n = 1'b1;
    repeat (160) @(negedge clk);

    // TAP to Run-Test/Idle and IDCODE
    repeat (5) tap_cycle(1'b1, 1'b0, captured[0]);
    tap_idle(1);
    tap_scan(1'b0, 32, '0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE read %h, not %h", captured[31:0], IDCODE));
    end

    // Clean run: every bank passes
    fakeram_fault_pkg::fault_instance = "";
    run_bist(status);
    if (status[BANKS-1:0] !== '0) begin
      fail($sformatf("clean run: banks failing: %s", bank_list(status[BANKS-1:0])));
    end
    summary = $sformatf("clean run fail bits %s", bank_list(status[BANKS-1:0]));

    // One bank's model stuck: that bank alone fails
    fakeram_fault_pkg::fault_instance = fault_instance;
    fakeram_fault_pkg::fault_bit = fault_bit;
    fakeram_fault_pkg::fault_value = 1'(fault_value);
    expected = BANKS'(1) << fault_bank;
    run_bist(status);
    if (status[BANKS-1:0] !== expected) begin
      fail($sformatf("bit %0d of \"%s\" stuck at %0d: banks failing: %s, expected %0d alone",
                     fault_bit, fault_instance, fault_value, bank_list(status[BANKS-1:0]), fault_bank));
    end
    summary = $sformatf("%s; with bit %0d of \"%s\" stuck at %0d, fail bits %s", summary, fault_bit,
                        fault_instance, fault_value, bank_list(status[BANKS-1:0]));

    if (failures == 0) begin
      $display("CHECK PASS bist: done set, %s", summary);
    end else begin
      $display("CHECK FAIL bist: %0d errors; %s", failures, summary);
      $error("bist failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400us);
    $display("CHECK FAIL bist: watchdog at %.1f ns", $realtime);
    $error("bist watchdog");
    $finish;
  end

endmodule
