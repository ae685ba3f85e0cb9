// Interrupt presenter of one core.
//
// The presenter holds the sweep's best source for its core as the candidate (priority 0xFF is
// none), the core's CPPR and MFRR, and drives irq from a registered compare of the three. A
// link request is answered in its own cycle from the present state, so an accept updates CPPR,
// the candidate and the source's active bit at once and the next request already sees them.
// A sweep result that names a source this core accepted in the current or the previous load
// interval is dropped, because the sweep may have sampled that source before its active bit
// was set.

module intc_presenter
  import intc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [7:0]  result_priority,
  input  logic [10:0] result_source,
  input  logic [5:0]  result_row,
  input  logic [4:0]  result_bank,
  input  logic        flush,
  input  logic        request_valid,
  input  logic [2:0]  request_register,
  input  logic        request_write,
  // The EOI source field is decoded in the link
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        irq,
  output logic [31:0] response_data,
  output logic        accept_valid,
  output logic [5:0]  accept_row,
  output logic [4:0]  accept_bank
);

  logic [7:0]  cand_priority;
  logic [10:0] cand_source;
  logic [5:0]  cand_row;
  logic [4:0]  cand_bank;
  logic [7:0]  cppr;
  logic [7:0]  mfrr;
  logic        accepted_current;
  logic        accepted_previous;
  logic [10:0] previous_source;

  // Presentation
  logic source_presented;
  logic ipi_presented;

  assign source_presented = (cand_priority < cppr) & (cand_priority < mfrr);
  assign ipi_presented = (mfrr < cppr) & (mfrr <= cand_priority);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= source_presented | ipi_presented;
    end
  end

  // Request decode
  logic read_xirr;
  logic write_xirr;
  logic write_cppr;
  logic write_mfrr;
  logic write_reject;
  logic accept_source;
  logic accept_ipi;

  assign read_xirr = request_valid & ~request_write & (request_register == LINK_XIRR);
  assign write_xirr = request_valid & request_write & (request_register == LINK_XIRR);
  assign write_cppr = request_valid & request_write & (request_register == LINK_CPPR);
  assign write_mfrr = request_valid & request_write & (request_register == LINK_MFRR);
  assign write_reject = request_valid & request_write & (request_register == LINK_REJECT);
  assign accept_source = read_xirr & source_presented;
  assign accept_ipi = read_xirr & ipi_presented;

  assign accept_valid = accept_source;
  assign accept_row = cand_row;
  assign accept_bank = cand_bank;

  // Response
  logic [10:0] xisr;

  always_comb begin
    if (source_presented) begin
      xisr = cand_source + 11'(XISR_BASE);
    end else if (ipi_presented) begin
      xisr = 11'(XISR_IPI);
    end else begin
      xisr = 11'd0;
    end
  end

  always_comb begin
    response_data = 32'd0;
    if (!request_write) begin
      case (request_register)
        LINK_XIRR_POLL, LINK_XIRR: response_data = {cppr, 13'd0, xisr};
        LINK_CPPR: response_data = {24'd0, cppr};
        LINK_MFRR: response_data = {24'd0, mfrr};
        default: response_data = 32'd0;
      endcase
    end
  end

  // Stale result check
  // An accept between two loads can leave the source pending in the two sweeps that follow,
  // since they may have read its row before the active bit was set. Two intervals are enough
  // while the delay from a row's read to its load, plus the delay until the active bit is set,
  // stays under one sweep. The candidate's source field is written only by a load, so after an
  // accept it still holds the accepted source, and accepted_current marks it as taken. An
  // accept in the load cycle itself counts for the interval that this load ends.
  logic load;
  logic stale;

  assign load = result_valid;
  assign stale = ((accepted_current | accept_source) & (result_source == cand_source))
               | (accepted_previous & (result_source == previous_source));

  // State clock
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = request_valid | load | flush | ~rst_n;

  intc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Candidate
  // A load in the cycle of a request replaces whatever the request left, so REJECT and accept
  // act on the old candidate and the new result still arrives.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cand_priority <= 8'hff;
    end else if (flush) begin
      cand_priority <= 8'hff;
    end else if (load) begin
      cand_priority <= stale ? 8'hff : result_priority;
    end else if (accept_source | write_reject) begin
      cand_priority <= 8'hff;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      cand_source <= result_source;
      cand_row <= result_row;
      cand_bank <= result_bank;
    end
  end

  // Accepted sources of this and the previous load interval
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      accepted_current <= 1'b0;
      accepted_previous <= 1'b0;
    end else if (load) begin
      accepted_current <= 1'b0;
      accepted_previous <= accepted_current | accept_source;
    end else if (accept_source) begin
      accepted_current <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      previous_source <= cand_source;
    end
  end

  // CPPR and MFRR
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cppr <= CPPR_RESET;
    end else if (accept_source) begin
      cppr <= cand_priority;
    end else if (accept_ipi) begin
      cppr <= mfrr;
    end else if (write_xirr) begin
      cppr <= request_data[31:24];
    end else if (write_cppr) begin
      cppr <= request_data[7:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mfrr <= MFRR_RESET;
    end else if (write_mfrr) begin
      mfrr <= request_data[7:0];
    end
  end

endmodule
