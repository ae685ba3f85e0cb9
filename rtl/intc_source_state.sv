// Pending (P), active (A) and trigger copy (T) of every source, in flops of 64 rows by 24 banks.
// All requests of a cycle are applied together in a fixed order: accept, EOI, pending register
// set then clear, event port 0, event port 1. Each row has its own clock gate, enabled when a
// request touches the row, and the sweep and the configuration side each read one row.

module intc_source_state
  import intc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              event0_valid,
  input  logic [5:0]        event0_row,
  input  logic [4:0]        event0_bank,
  input  logic              event0_assert,
  input  logic              event1_valid,
  input  logic [5:0]        event1_row,
  input  logic [4:0]        event1_bank,
  input  logic              event1_assert,
  input  logic              accept_valid,
  input  logic [5:0]        accept_row,
  input  logic [4:0]        accept_bank,
  input  logic              eoi_valid,
  input  logic [5:0]        eoi_row,
  input  logic [4:0]        eoi_bank,
  input  logic              pending_write,
  input  logic [5:0]        pending_row,
  input  logic [BANKS-1:0]  pending_set,
  input  logic [BANKS-1:0]  pending_clear,
  input  logic              trigger_write,
  input  logic [5:0]        trigger_row,
  input  logic [4:0]        trigger_bank,
  input  logic              trigger_value,
  input  logic              trigger_reset_all,
  input  logic [5:0]        sweep_row,
  input  logic [5:0]        config_row,
  output logic [BANKS-1:0]  sweep_pending,
  output logic [BANKS-1:0]  sweep_active,
  output logic [BANKS-1:0]  config_pending,
  output logic [BANKS-1:0]  config_active
);

  logic [BANKS-1:0] pending [ROWS];
  logic [BANKS-1:0] active [ROWS];

  logic [BANKS-1:0] accept_banks;
  logic [BANKS-1:0] eoi_banks;
  logic [BANKS-1:0] trigger_banks;
  logic [BANKS-1:0] event0_set_banks;
  logic [BANKS-1:0] event0_clear_banks;
  logic [BANKS-1:0] event1_set_banks;
  logic [BANKS-1:0] event1_clear_banks;
  logic [BANKS-1:0] register_set_banks;

  // Bank decode, shared by all rows
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      accept_banks[bank] = accept_bank == 5'(bank);
      eoi_banks[bank] = eoi_bank == 5'(bank);
      trigger_banks[bank] = trigger_bank == 5'(bank);
      event0_set_banks[bank] = event0_bank == 5'(bank) && event0_assert;
      event0_clear_banks[bank] = event0_bank == 5'(bank) && !event0_assert;
      event1_set_banks[bank] = event1_bank == 5'(bank) && event1_assert;
      event1_clear_banks[bank] = event1_bank == 5'(bank) && !event1_assert;
    end
  end

  // A bit that is both set and cleared by one register access ends up cleared
  assign register_set_banks = pending_set & ~pending_clear;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic             accept_here;
    logic             eoi_here;
    logic             register_here;
    logic             event0_here;
    logic             event1_here;
    logic             trigger_here;
    logic             row_enable;
    logic             row_clock;
    logic [BANKS-1:0] accept_hits;
    logic [BANKS-1:0] eoi_hits;
    logic [BANKS-1:0] trigger_hits;
    logic [BANKS-1:0] event0_sets;
    logic [BANKS-1:0] event1_sets;
    logic [BANKS-1:0] event0_clears;
    logic [BANKS-1:0] event1_clears;
    logic [BANKS-1:0] register_sets;
    logic [BANKS-1:0] register_clears;
    logic [BANKS-1:0] pending_next;
    logic [BANKS-1:0] active_next;
    logic [BANKS-1:0] trigger_next;
    logic [BANKS-1:0] row_pending;
    logic [BANKS-1:0] row_active;
    logic [BANKS-1:0] row_trigger;

    assign pending[row] = row_pending;
    assign active[row] = row_active;

    // Row decode
    assign accept_here = accept_valid && accept_row == 6'(row);
    assign eoi_here = eoi_valid && eoi_row == 6'(row);
    assign register_here = pending_write && pending_row == 6'(row);
    assign event0_here = event0_valid && event0_row == 6'(row);
    assign event1_here = event1_valid && event1_row == 6'(row);
    assign trigger_here = trigger_write && trigger_row == 6'(row);

    assign accept_hits = accept_here ? accept_banks : '0;
    assign eoi_hits = eoi_here ? eoi_banks : '0;
    assign trigger_hits = trigger_here ? trigger_banks : '0;

    // Pending in request order
    assign event0_sets = event0_here ? event0_set_banks : '0;
    assign event1_sets = event1_here ? event1_set_banks : '0;
    assign event0_clears = (event0_here ? event0_clear_banks : '0) & row_trigger;
    assign event1_clears = (event1_here ? event1_clear_banks : '0) & row_trigger;
    assign register_sets = register_here ? register_set_banks : '0;
    assign register_clears = register_here ? pending_clear : '0;
    assign pending_next = event1_sets | ~event1_clears & (event0_sets | ~event0_clears & (register_sets | ~register_clears & ~(accept_hits & ~row_trigger) & row_pending));

    // Active and trigger
    assign active_next = (row_active | accept_hits) & ~eoi_hits;
    assign trigger_next = trigger_reset_all ? '0 : (row_trigger & ~trigger_hits) | (trigger_value ? trigger_hits : '0);

    // The row clock also runs in reset, so that the synchronous clear reaches every row
    assign row_enable = !rst_n || trigger_reset_all || accept_here || eoi_here || register_here || event0_here || event1_here || trigger_here;

    intc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (!rst_n) begin
        row_pending <= '0;
        row_active <= '0;
        row_trigger <= '0;
      end else begin
        row_pending <= pending_next;
        row_active <= active_next;
        row_trigger <= trigger_next;
      end
    end
  end

  // Row read ports
  assign sweep_pending = pending[sweep_row];
  assign sweep_active = active[sweep_row];
  assign config_pending = pending[config_row];
  assign config_active = active[config_row];

endmodule
