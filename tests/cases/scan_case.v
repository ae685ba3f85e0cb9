// Small stitched netlist of kit cells, a test input of the scan shift harness
module scan_case (clk, cfg_clk, scan_in, scan_out, scan_en, test_mode);
  input clk;
  input cfg_clk;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input scan_en;
  input test_mode;

  wire low;
  wire clk_leaf;
  wire clk_trunk;
  wire gated_clk;
  wire gated_leaf;
  wire [2:0] chain0;
  wire [3:0] chain1;
  wire lockup1;
  wire [4:0] chain2;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // Clock tree: one buffered branch and a gated branch
  BUFx2_ASAP7_75t_R clk_buffer0 (.A(clk), .Y(clk_trunk));
  BUFx2_ASAP7_75t_R clk_buffer1 (.A(clk_trunk), .Y(clk_leaf));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_SL gated_buffer (.A(gated_clk), .Y(gated_leaf));

  // Chain 0: three flops, the first on the unbuffered clock
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(chain0[2]), .SE(scan_en), .SI(scan_in[0]), .QN(chain0[0]));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk_leaf), .D(chain0[0]), .SE(scan_en), .SI(chain0[0]), .QN(chain0[1]));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk_leaf), .D(low), .SE(scan_en), .SI(chain0[1]), .QN(chain0[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer0 (.A(chain0[2]), .Y(scan_out[0]));

  // Chain 1: two flops on clk, a lockup latch, two on cfg_clk
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk_leaf), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1[0]));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk_leaf), .D(chain1[0]), .SE(scan_en), .SI(chain1[0]), .QN(chain1[1]));
  DLLx1_ASAP7_75t_R chain1_lockup (.CLK(clk_leaf), .D(chain1[1]), .Q(lockup1));
  SDFHx1_ASAP7_75t_SL chain1_flop2 (.CLK(cfg_clk), .D(low), .SE(scan_en), .SI(lockup1), .QN(chain1[2]));
  SDFHx1_ASAP7_75t_R chain1_flop3 (.CLK(cfg_clk), .D(chain1[2]), .SE(scan_en), .SI(chain1[2]), .QN(chain1[3]));
  BUFx2_ASAP7_75t_R scan_out_buffer1 (.A(chain1[3]), .Y(scan_out[1]));

  // Chain 2: five flops behind the clock gate
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(gated_leaf), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2[0]));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(gated_leaf), .D(low), .SE(scan_en), .SI(chain2[0]), .QN(chain2[1]));
  SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(gated_leaf), .D(low), .SE(scan_en), .SI(chain2[1]), .QN(chain2[2]));
  SDFHx1_ASAP7_75t_R chain2_flop3 (.CLK(gated_leaf), .D(low), .SE(scan_en), .SI(chain2[2]), .QN(chain2[3]));
  SDFHx1_ASAP7_75t_R chain2_flop4 (.CLK(gated_leaf), .D(low), .SE(scan_en), .SI(chain2[3]), .QN(chain2[4]));
  BUFx2_ASAP7_75t_R scan_out_buffer2 (.A(chain2[4]), .Y(scan_out[2]));
endmodule
