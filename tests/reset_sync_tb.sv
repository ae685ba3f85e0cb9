// Unit bench of the reset synchronizer: in test mode every output is the reset pin, and
// outside it each output follows the pin through its flops. Random pin and mode changes,
// both chain lengths that the block uses.

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b1;
  logic test_mode = 1'b0;
  int errors = 0;

  always #1 clk = !clk;

  logic [1:0] out_n, ahead_n, early_n;

  intc_reset_sync #(.HOLD_CYCLES (1)) u_config (
    .clk (clk), .rst_n_in (rst_n_in), .test_mode (test_mode),
    .rst_n_out (out_n[0]), .rst_n_ahead (ahead_n[0]), .rst_n_early (early_n[0])
  );

  intc_reset_sync #(.HOLD_CYCLES (2)) u_core (
    .clk (clk), .rst_n_in (rst_n_in), .test_mode (test_mode),
    .rst_n_out (out_n[1]), .rst_n_ahead (ahead_n[1]), .rst_n_early (early_n[1])
  );

  // Reference chains: first stage, hold flops, last stage
  logic first_stage;
  logic [1:0] hold_one;
  logic [1:0] hold_two;
  logic [1:0] last_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    hold_one <= {hold_one[0], first_stage};
    hold_two <= {hold_two[0], first_stage};
    last_stage <= {hold_two[1], hold_one[0]};
  end

  task automatic expect_equal(string name, logic value, logic expected);
    if (value !== expected) begin
      errors++;
      if (errors <= 20)
        $display("BENCH FAIL cycle %0t: reset_sync_unit: %s is %b, expected %b (test_mode %b, pin %b)",
                 $time, name, value, expected, test_mode, rst_n_in);
    end
  endtask

  // Outputs are compared half a cycle after each rising edge
  always @(negedge clk) begin
    if ($time > 20) begin
      if (test_mode) begin
        for (int unit = 0; unit < 2; unit++) begin
          expect_equal($sformatf("rst_n_out of hold %0d", unit + 1), out_n[unit], rst_n_in);
          expect_equal($sformatf("rst_n_ahead of hold %0d", unit + 1), ahead_n[unit], rst_n_in);
          expect_equal($sformatf("rst_n_early of hold %0d", unit + 1), early_n[unit], rst_n_in);
        end
      end else begin
        expect_equal("rst_n_out of hold 1", out_n[0], last_stage[0]);
        expect_equal("rst_n_ahead of hold 1", ahead_n[0], hold_one[0]);
        expect_equal("rst_n_early of hold 1", early_n[0], hold_one[0]);
        expect_equal("rst_n_out of hold 2", out_n[1], last_stage[1]);
        expect_equal("rst_n_ahead of hold 2", ahead_n[1], hold_two[0] & hold_two[1]);
        expect_equal("rst_n_early of hold 2", early_n[1], hold_two[1]);
      end
    end
  end

  // In test mode the outputs follow the pin at once, not at the next clock edge
  always @(rst_n_in) begin
    #0.1;
    if (test_mode && $time > 20) begin
      for (int unit = 0; unit < 2; unit++) begin
        expect_equal($sformatf("rst_n_out of hold %0d after the pin", unit + 1), out_n[unit], rst_n_in);
        expect_equal($sformatf("rst_n_ahead of hold %0d after the pin", unit + 1), ahead_n[unit], rst_n_in);
        expect_equal($sformatf("rst_n_early of hold %0d after the pin", unit + 1), early_n[unit], rst_n_in);
      end
    end
  end

  // The pin changes a quarter cycle after a falling edge, the mode only with the pin high
  // and then after ten cycles of settling
  initial begin
    int seed = 1;
    void'($urandom(seed));
    repeat (10) @(posedge clk);
    for (int block = 0; block < 400; block++) begin
      @(negedge clk);
      #0.5;
      if (block % 40 == 0) begin
        rst_n_in = 1'b1;
        test_mode = !test_mode;
        repeat (10) @(posedge clk);
      end else begin
        rst_n_in = $urandom_range(0, 3) != 0;
        repeat ($urandom_range(0, 4)) @(posedge clk);
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: reset_sync_unit: %0d mismatches", errors);
    $finish;
  end

endmodule
