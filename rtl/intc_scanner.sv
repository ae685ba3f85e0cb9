// Sweep of the source table. Each cycle we issue a read of one row in every bank (half a row at
// LANES = 12), rows 0 to 63 and then again, and turn what comes back into a candidate priority and
// target per lane. A row issued in cycle c is in the banks' read registers in c + 2, where the ECC
// decode and the mask with the row's P and A lead to the candidate registers, valid in c + 3. The
// update engine takes the banks in at most one cycle in eight, and that cycle issues no read.

module intc_scanner
  import intc_pkg::*;
#(
  parameter int LANES = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  engine_request,
  input  logic [ENTRY_BITS-1:0] bank_data [BANKS],
  input  logic [BANKS-1:0]      sweep_pending,
  input  logic [BANKS-1:0]      sweep_active,
  output logic [BANKS-1:0]      read_enable,
  output logic [5:0]            read_row,
  output logic                  engine_grant,
  output logic [5:0]            sweep_row,
  output logic                  cand_valid,
  output logic                  cand_first,
  output logic                  cand_last,
  output logic [5:0]            cand_row,
  output logic                  cand_half,
  output logic [7:0]            cand_priority [LANES],
  output logic [4:0]            cand_target [LANES],
  output logic                  sweep_start,
  output logic                  ecc_valid,
  output logic                  ecc_uncorrectable,
  output logic                  ecc_claim,
  output logic [5:0]            ecc_row,
  output logic [4:0]            ecc_bank
);

  localparam int HALVES = BANKS / LANES;
  localparam logic [2:0] ENGINE_GAP = 3'd7;
  // Report slots between claim slots: more cycles than a scrub can last, and prime to LANES
  localparam int CLAIM_SLOTS = 17;

  logic                  issue;
  logic                  row_step;
  logic [5:0]            issue_row;
  logic                  issue_half;
  logic [2:0]            slot_wait;
  logic                  macro_valid;
  logic [5:0]            macro_row;
  logic                  data_valid;
  logic [5:0]            data_row;
  logic                  data_half;
  logic [ENTRY_BITS-1:0] lane_word [LANES];
  logic [LANES-1:0]      lane_pending;
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0]      lane_error;
  logic [LANES-1:0]      lane_uncorrectable;
  logic [LANES-1:0]      error_lanes;
  logic [LANES-1:0]      error_uncorrectable;
  logic                  error_valid;
  logic [4:0]            claim_phase;
  logic [5:0]            error_row;
  logic                  error_half;
  logic [4:0]            report_start;
  logic                  report_down;
  logic [4:0]            report_lane;
  logic                  report_uncorrectable;

  // Engine slot: after a grant the next seven cycles belong to the sweep
  assign engine_grant = engine_request && slot_wait == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= 3'd0;
    end else if (engine_grant) begin
      slot_wait <= ENGINE_GAP;
    end else if (slot_wait != 3'd0) begin
      slot_wait <= slot_wait - 3'd1;
    end
  end

  // Row counter
  assign issue = run && !engine_grant;

  if (HALVES == 2) begin : g_half_counter
    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        issue_half <= 1'b0;
      end else if (issue) begin
        issue_half <= !issue_half;
      end
    end

    assign row_step = issue && issue_half;
  end else begin : g_no_half_counter
    assign issue_half = 1'b0;
    assign row_step = issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      issue_row <= 6'd0;
    end else if (row_step) begin
      issue_row <= issue_row + 6'd1;
    end
  end

  assign read_row = issue_row;
  assign sweep_start = issue && issue_row == 6'd0 && !issue_half;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_enable[bank] = issue && (bank / LANES) == int'(issue_half);
    end
  end

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      macro_valid <= issue;
      data_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_row <= issue_row;
    data_row <= macro_row;
  end

  assign sweep_row = data_row;

  if (HALVES == 2) begin : g_half_select
    logic macro_half;

    always_ff @(posedge clk) begin
      macro_half <= issue_half;
      data_half <= macro_half;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_word
      assign lane_word[lane] = data_half ? bank_data[lane + LANES] : bank_data[lane];
    end

    assign lane_pending = data_half ? sweep_pending[BANKS-1:LANES] : sweep_pending[LANES-1:0];
    assign lane_active = data_half ? sweep_active[BANKS-1:LANES] : sweep_active[LANES-1:0];
  end else begin : g_full_row
    assign data_half = 1'b0;
    assign lane_word = bank_data;
    assign lane_pending = sweep_pending;
    assign lane_active = sweep_active;
  end

  // ECC decode, mask and candidate registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [CHECK_BITS-1:0] syndrome;
    logic [DATA_BITS-1:0]  flip;
    logic                  check_error;
    logic [DATA_BITS-1:0]  entry;
    logic [7:0]            entry_priority;
    logic [4:0]            entry_target;
    logic                  entry_mask;
    logic                  candidate;

    assign syndrome = ecc_check(lane_word[lane][DATA_BITS-1:0]) ^ lane_word[lane][ENTRY_BITS-1:DATA_BITS];

    always_comb begin
      for (int column = 0; column < DATA_BITS; column++) begin
        flip[column] = syndrome == ECC_COLUMN[column];
      end
    end

    always_comb begin
      check_error = 1'b0;
      for (int check = 0; check < CHECK_BITS; check++) begin
        check_error = check_error || syndrome == CHECK_BITS'(1 << check);
      end
    end

    assign lane_error[lane] = data_valid && syndrome != '0;
    assign lane_uncorrectable[lane] = syndrome != '0 && flip == '0 && !check_error;

    assign entry = lane_word[lane][DATA_BITS-1:0] ^ flip;
    assign entry_priority = entry[ENTRY_PRIORITY_LSB +: ENTRY_PRIORITY_WIDTH];
    assign entry_target = entry[ENTRY_TARGET_LSB +: ENTRY_TARGET_WIDTH];
    assign entry_mask = entry[ENTRY_MASK_LSB];

    assign candidate = data_valid && lane_pending[lane] && !lane_active[lane] && !entry_mask && entry_priority != 8'hff && !lane_uncorrectable[lane];

    always_ff @(posedge clk) begin
      cand_priority[lane] <= candidate ? entry_priority : 8'hff;
      cand_target[lane] <= data_valid ? entry_target : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_last <= 1'b0;
    end else begin
      cand_valid <= data_valid;
      cand_first <= data_valid && data_row == 6'd0 && !data_half;
      cand_last <= data_valid && data_row == 6'(ROWS - 1) && int'(data_half) == HALVES - 1;
    end
  end

  always_ff @(posedge clk) begin
    cand_row <= data_row;
  end

  if (HALVES == 2) begin : g_cand_half
    always_ff @(posedge clk) begin
      cand_half <= data_half;
    end
  end else begin : g_no_cand_half
    assign cand_half = 1'b0;
  end

  // Error report, one cycle after the candidates to keep the bank search off the decode path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_lanes <= '0;
      error_valid <= 1'b0;
    end else begin
      error_lanes <= lane_error;
      error_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_uncorrectable <= lane_uncorrectable;
    error_row <= data_row;
  end

  if (HALVES == 2) begin : g_error_half
    always_ff @(posedge clk) begin
      error_half <= data_half;
    end
  end else begin : g_no_error_half
    assign error_half = 1'b0;
  end

  // Report order. One error is reported for the banks read in a cycle, and the order turns
  // from sweep to sweep so that no entry whose error outlasts its rewrite, such as one with a
  // stuck bit, wins every sweep. Sweep k after reset searches from lane k mod LANES: upwards
  // when that lane is even, downwards when it is odd, wrapping round. Each lane is thus the
  // first searched in one sweep of every LANES, and of two errors each is reported at least
  // once in three sweeps. The start steps as row 0 enters the report stage, so every row of a
  // sweep sees the same start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_start <= 5'(LANES - 1);
    end else if (data_valid && data_row == 6'd0 && !data_half) begin
      report_start <= report_start == 5'(LANES - 1) ? 5'd0 : report_start + 5'd1;
    end
  end

  assign report_down = report_start[0];

  // The first loop gives the lane where the search wraps round, the second overrides it with
  // the first lane from the start in the search direction
  always_comb begin
    report_lane = 5'd0;
    report_uncorrectable = 1'b0;
    if (!report_down) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (error_lanes[lane]) begin
          report_lane = 5'(lane);
          report_uncorrectable = error_uncorrectable[lane];
        end
      end
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (error_lanes[lane] && 5'(lane) >= report_start) begin
          report_lane = 5'(lane);
          report_uncorrectable = error_uncorrectable[lane];
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (error_lanes[lane]) begin
          report_lane = 5'(lane);
          report_uncorrectable = error_uncorrectable[lane];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (error_lanes[lane] && 5'(lane) <= report_start) begin
          report_lane = 5'(lane);
          report_uncorrectable = error_uncorrectable[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_valid <= 1'b0;
    end else begin
      ecc_valid <= error_lanes != '0;
    end
  end

  // Claim slots. The report slots, one per cycle that the report stage holds banks read, are
  // numbered from 0 after reset, across sweeps and their stops, and every CLAIM_SLOTS-th is a
  // claim slot, whose correctable report the update engine keeps in a hold of its own. The
  // slots of a sweep (64, or 128 at LANES = 12) are not a multiple of CLAIM_SLOTS, so a slot
  // is a claim slot once in CLAIM_SLOTS sweeps, and since CLAIM_SLOTS is prime to LANES, once
  // in CLAIM_SLOTS * LANES sweeps in a sweep that searches from any given lane first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_phase <= '0;
    end else if (error_valid) begin
      claim_phase <= claim_phase == 5'(CLAIM_SLOTS - 1) ? 5'd0 : claim_phase + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    ecc_claim <= claim_phase == 5'd0;
    ecc_uncorrectable <= report_uncorrectable;
    ecc_row <= error_row;
    ecc_bank <= report_lane + (error_half ? 5'(LANES) : 5'd0);
  end

endmodule
