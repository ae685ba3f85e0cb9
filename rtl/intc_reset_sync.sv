// Reset synchronizer: both edges of the port reset pass two plain flops, bypassed in test mode.

module intc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // No asynchronous clear: assertion is synchronous too, so the clock must run
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
