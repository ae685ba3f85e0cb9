// Design under test with idle inputs, and the core clocks

  `include "check_ports.svh"
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  adapazari_intc dut (.*);

  localparam real CLK_HALF_NS = 0.4255;

  // Core clocks: cfg_clk rises with every other clk rising edge, in the same step
  initial begin
    forever begin
      #(CLK_HALF_NS);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end
