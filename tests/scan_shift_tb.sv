`timescale 1ns/1ps

// Scan shift through every chain: a pattern must reach each scan_out after exactly the chain's length

`ifndef SCAN_TOP
`define SCAN_TOP adapazari_intc
`endif

module scan_shift_tb;

  localparam real SHIFT_HALF_NS = 5.0;
  localparam int PATTERN = 64;
  localparam int FLUSH_MARGIN = 8;

  `include "chains.svh"
  localparam int WINDOW = LONGEST + PATTERN + FLUSH_MARGIN;

  `include "check_ports.svh"
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (.*);

  // Shift mode: both core-side clocks at 100 MHz in phase
  task automatic shift_cycle();
    #(SHIFT_HALF_NS);
    clk = 1'b1;
    cfg_clk = 1'b1;
    #(SHIFT_HALF_NS);
    clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  // A different pseudo-random pattern for each chain, so that crossed chains show
  function automatic bit pattern_bit(int chain, int index);
    logic [15:0] state = 16'hace1 ^ 16'(chain * 16'h9e37);
    for (int step = 0; step <= index; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  bit pattern [CHAINS][PATTERN];
  logic seen [CHAINS][WINDOW];

  function automatic logic expected_bit(int chain, int cycle, int length, bit invert);
    if (cycle >= length && cycle < length + PATTERN) begin
      return pattern[chain][cycle - length] ^ invert;
    end
    return invert;
  endfunction

  // Length and polarity at which the pattern shows, for the report of a failing chain
  function automatic string measured(int chain);
    for (int length = 0; length + PATTERN <= WINDOW; length++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1'b1;
        for (int index = 0; index < PATTERN && match; index++) begin
          match = seen[chain][length + index] === (pattern[chain][index] ^ 1'(invert));
        end
        if (match) begin
          return $sformatf("pattern seen after %0d cycles%s", length, invert ? ", inverted" : "");
        end
      end
    end
    return "pattern not seen";
  endfunction

  int failures = 0;
  int total_flops = 0;
  int inverting = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < PATTERN; index++) begin
        pattern[chain][index] = pattern_bit(chain, index);
      end
    end

    // Scan mode; the TAP stays in reset and tck low
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b0;

    // Flush with zeros, so that every chain holds known values
    scan_in = '0;
    repeat (LONGEST + FLUSH_MARGIN) shift_cycle();

    // Pattern, sampled ahead of each rising edge
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      #(SHIFT_HALF_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #(SHIFT_HALF_NS / 2);
      shift_cycle();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int first = -1;
      total_flops += CHAIN_FLOPS[chain];
      inverting += CHAIN_INVERTS[chain];
      for (int cycle = 0; cycle < WINDOW; cycle++) begin
        if (seen[chain][cycle] !== expected_bit(chain, cycle, CHAIN_FLOPS[chain], CHAIN_INVERTS[chain])) begin
          mismatches++;
          if (first < 0) first = cycle;
        end
      end
      if (mismatches != 0) begin
        failures++;
        $display("scan: chain %0d (%0d flops%s): %0d mismatches from cycle %0d; %s", chain,
                 CHAIN_FLOPS[chain], CHAIN_INVERTS[chain] ? ", inverting" : "", mismatches, first,
                 measured(chain));
      end
    end

    if (failures == 0) begin
      $display("CHECK PASS scan_shift: %0d chains, %0d flops, %0d-bit pattern seen after each chain's length (%0d inverting)",
               CHAINS, total_flops, PATTERN, inverting);
    end else begin
      $display("CHECK FAIL scan_shift: %0d of %0d chains wrong", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1ms);
    $display("CHECK FAIL scan_shift: watchdog at %.1f ns", $realtime);
    $error("scan shift watchdog");
    $finish;
  end

endmodule
