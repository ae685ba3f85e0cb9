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

  // Bypass built from kit cells. A behavioural mux lets synthesis add a
  // consensus term that carries the raw port reset into the domain in
  // functional mode, past the synchronizer.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (second_stage),
    .Y  (rst_n_out)
  );

endmodule
