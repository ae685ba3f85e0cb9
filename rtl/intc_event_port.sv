// Event message port: input register, range check and source to row and bank.

module intc_event_port
  import intc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_early,
  input  logic        hold,
  input  logic        ev_valid,
  input  logic [10:0] ev_source,
  input  logic        ev_assert,
  output logic        ev_ready,
  output logic        update_valid,
  output logic [5:0]  update_row,
  output logic [4:0]  update_bank,
  output logic        update_assert,
  output logic        range_error
);

  logic        capture_valid;
  logic [10:0] capture_source;
  logic        capture_assert;
  logic        out_of_range;
  logic [7:0]  source_octet;
  logic [1:0]  octet_in_row;

  // Ready and input register. Ready falls a cycle ahead of the reset, so that no event
  // is taken on the edge where the input register is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_ready <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      ev_ready <= !hold && rst_n_early;
      capture_valid <= ev_valid && ev_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_source <= ev_source;
    capture_assert <= ev_assert;
  end

  // Source n is row n / 24, bank n mod 24. With n = 8x + y we get row = x / 3 and bank = 8 (x mod 3) + y.
  assign out_of_range = capture_source >= 11'(SOURCES);
  assign source_octet = capture_source[10:3];
  assign octet_in_row = 2'(source_octet % 8'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      range_error <= 1'b0;
    end else begin
      update_valid <= capture_valid && !out_of_range;
      range_error <= capture_valid && out_of_range;
    end
  end

  always_ff @(posedge clk) begin
    update_row <= 6'(source_octet / 8'd3);
    update_bank <= {octet_in_row, capture_source[2:0]};
    update_assert <= capture_assert;
  end

endmodule
