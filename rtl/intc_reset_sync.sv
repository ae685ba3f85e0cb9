// Reset synchronizer: both edges of the port reset pass two plain flops, bypassed in test mode.
// HOLD_CYCLES more flops delay the domain's reset, and rst_n_ahead shows the synchronized reset
// that many cycles ahead of it, so that a port on a divided clock can close in time. rst_n_early
// is the domain's reset one cycle ahead, for ready flops that must be low on its first edge.
// In test mode all three outputs are the port reset itself, so that the ports close and open
// with the bypassed reset, as the logic behind them does.

module intc_reset_sync #(
  parameter int HOLD_CYCLES = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_ahead,
  output logic rst_n_early
);

  logic first_stage;
  logic synchronized_n;
  logic second_stage;
  logic ahead_n;
  logic early_n;

  // No asynchronous clear: assertion is synchronous too, so the clock must run
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
  end

  // second_stage stays the flop that drives the domain's reset, so the hold
  // flops go between the two synchronizer stages
  if (HOLD_CYCLES == 0) begin : g_direct
    assign synchronized_n = first_stage;
    assign ahead_n = second_stage;
    assign early_n = second_stage;
  end else begin : g_hold
    logic [HOLD_CYCLES-1:0] hold_stage;

    always_ff @(posedge clk) begin
      hold_stage[0] <= first_stage;
      for (int stage = 1; stage < HOLD_CYCLES; stage++) begin
        hold_stage[stage] <= hold_stage[stage-1];
      end
    end

    // Low while any hold flop is, so that a reset that the first stage sampled on one
    // edge alone still spans a cfg_clk edge before the domain's reset takes over
    assign synchronized_n = hold_stage[HOLD_CYCLES-1];
    assign ahead_n = &hold_stage;
    assign early_n = synchronized_n;
  end

  always_ff @(posedge clk) begin
    second_stage <= synchronized_n;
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

  // The copies that close the ports early are bypassed the same way: without these, in test
  // mode the ports would open only when the flops had passed the reset on, and the ready
  // registers would read flops that no scan chain sets
  AO22x1_ASAP7_75t_R u_bypass_ahead (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (ahead_n),
    .Y  (rst_n_ahead)
  );

  AO22x1_ASAP7_75t_R u_bypass_early (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (early_n),
    .Y  (rst_n_early)
  );

endmodule
