// Source table bank: port select in front of the SRAM and the read register beside it.

module intc_source_bank
  import intc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sweep_read,
  input  logic [5:0]            sweep_addr,
  input  logic                  engine_select,
  input  logic                  engine_write,
  input  logic [5:0]            engine_addr,
  input  logic [ENTRY_BITS-1:0] engine_wdata,
  input  logic                  bist_select,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [5:0]            bist_addr,
  input  logic [ENTRY_BITS-1:0] bist_wdata,
  output logic [ENTRY_BITS-1:0] read_data
);

  logic                  macro_enable;
  logic                  macro_write;
  logic [5:0]            macro_addr;
  logic [ENTRY_BITS-1:0] macro_wdata;
  logic [ENTRY_BITS-1:0] macro_rdata;
  logic                  read_issued;

  // Port select: BIST, then update engine, then sweep
  always_comb begin
    if (bist_select) begin
      macro_enable = bist_enable;
      macro_write = bist_write;
      macro_addr = bist_addr;
    end else if (engine_select) begin
      macro_enable = 1'b1;
      macro_write = engine_write;
      macro_addr = engine_addr;
    end else begin
      macro_enable = sweep_read;
      macro_write = 1'b0;
      macro_addr = sweep_addr;
    end
  end

  assign macro_wdata = bist_select ? bist_wdata : engine_wdata;

  intc_sram_64x28 u_sram (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // Read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= macro_enable && !macro_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= macro_rdata;
    end
  end

endmodule
