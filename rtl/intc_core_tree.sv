// Compare tree of one core.
//
// Each lane whose target is not CORE is forced to priority 0xFF, and a min tree reduces the
// lanes of one candidate row to its best entry, two compare levels per register stage. An
// accumulator keeps the best entry from cand_first to cand_last, and the result registers are
// that accumulator, valid for the one cycle after the sweep's last row. Ties go to the lower
// source number: the lower lane wins inside a row, and the accumulator replaces only on a
// strictly lower priority, so an earlier row (or half) keeps its place.

module intc_core_tree
  import intc_pkg::*;
#(
  parameter int LANES = 24,
  parameter int CORE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cand_valid,
  input  logic        cand_first,
  input  logic        cand_last,
  input  logic [5:0]  cand_row,
  // Always 0 when a row is read in one cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        cand_half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  cand_priority [LANES],
  input  logic [4:0]  cand_target [LANES],
  output logic        result_valid,
  output logic [7:0]  result_priority,
  output logic [10:0] result_source,
  output logic [5:0]  result_row,
  output logic [4:0]  result_bank
);

  localparam int PAIRS = LANES / 2;
  localparam int GROUPS = LANES / 4;
  localparam logic [4:0] TARGET = 5'(CORE);

  // Stage 1, first level: lane pairs with the target filter
  // The filter is applied beside the compare rather than before it, to keep it off the compare's
  // path. A pair whose lanes both miss the target comes out as 0xFF, and where the winner is
  // 0xFF its lane number does not matter.
  logic [LANES-1:0] lane_match;
  logic [7:0]       pair_priority [PAIRS];
  logic             pair_lane [PAIRS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_filter
    assign lane_match[lane] = cand_target[lane] == TARGET;
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic       odd_lower;
    logic       odd_wins;
    logic [7:0] even_priority;

    assign odd_lower = cand_priority[2 * pair + 1] < cand_priority[2 * pair];
    assign odd_wins = lane_match[2 * pair + 1] & (~lane_match[2 * pair] | odd_lower);
    assign even_priority = cand_priority[2 * pair] | {8{~lane_match[2 * pair]}};
    assign pair_priority[pair] = odd_wins ? cand_priority[2 * pair + 1] : even_priority;
    assign pair_lane[pair] = odd_wins;
  end

  // Stage 1, second level: groups of four lanes
  logic [7:0] group_priority [GROUPS];
  logic [1:0] group_lane [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic odd_wins;

    assign odd_wins = pair_priority[2 * group + 1] < pair_priority[2 * group];

    always_ff @(posedge clk) begin
      group_priority[group] <= odd_wins ? pair_priority[2 * group + 1] : pair_priority[2 * group];
      group_lane[group] <= odd_wins ? {1'b1, pair_lane[2 * group + 1]} : {1'b0, pair_lane[2 * group]};
    end
  end

  // Row information along the tree
  logic       stage1_valid;
  logic       stage1_first;
  logic       stage1_last;
  logic [5:0] stage1_row;
  logic       stage2_valid;
  logic       stage2_first;
  logic       stage2_last;
  logic [5:0] stage2_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= cand_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= cand_first;
    stage1_last <= cand_last;
    stage1_row <= cand_row;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_row <= stage1_row;
  end

  // Stage 2 and the last tree level, best of the row in row_priority and row_bank
  logic [7:0] row_priority;
  logic [4:0] row_bank;

  if (LANES == 24) begin : g_full_row
    // Lanes 0..15 and lanes 16..23
    logic [7:0] octet_priority [3];
    logic [2:0] octet_lane [3];
    logic       low_odd_wins;
    logic [7:0] low_priority;
    logic [3:0] low_lane;
    logic [7:0] high_priority;
    logic [2:0] high_lane;
    logic       high_wins;

    for (genvar octet = 0; octet < 3; octet++) begin : g_octet
      logic odd_wins;

      assign odd_wins = group_priority[2 * octet + 1] < group_priority[2 * octet];
      assign octet_priority[octet] = odd_wins ? group_priority[2 * octet + 1] : group_priority[2 * octet];
      assign octet_lane[octet] = odd_wins ? {1'b1, group_lane[2 * octet + 1]} : {1'b0, group_lane[2 * octet]};
    end

    assign low_odd_wins = octet_priority[1] < octet_priority[0];

    always_ff @(posedge clk) begin
      low_priority <= low_odd_wins ? octet_priority[1] : octet_priority[0];
      low_lane <= low_odd_wins ? {1'b1, octet_lane[1]} : {1'b0, octet_lane[0]};
      high_priority <= octet_priority[2];
      high_lane <= octet_lane[2];
    end

    assign high_wins = high_priority < low_priority;
    assign row_priority = high_wins ? high_priority : low_priority;
    assign row_bank = high_wins ? {2'b10, high_lane} : {1'b0, low_lane};
  end else if (LANES == 12) begin : g_half_row
    // Lanes 0..7 against lanes 8..11; lane i of half h is bank 12h + i
    logic       octet_odd_wins;
    logic [7:0] octet_priority;
    logic [2:0] octet_lane;
    logic       last_group_wins;
    logic [7:0] best_priority;
    logic [3:0] best_lane;
    logic       stage1_half;
    logic       stage2_half;

    assign octet_odd_wins = group_priority[1] < group_priority[0];
    assign octet_priority = octet_odd_wins ? group_priority[1] : group_priority[0];
    assign octet_lane = octet_odd_wins ? {1'b1, group_lane[1]} : {1'b0, group_lane[0]};
    assign last_group_wins = group_priority[2] < octet_priority;

    always_ff @(posedge clk) begin
      best_priority <= last_group_wins ? group_priority[2] : octet_priority;
      best_lane <= last_group_wins ? {2'b10, group_lane[2]} : {1'b0, octet_lane};
      stage1_half <= cand_half;
      stage2_half <= stage1_half;
    end

    assign row_priority = best_priority;
    assign row_bank = stage2_half ? {1'b0, best_lane} + 5'd12 : {1'b0, best_lane};
  end

  // Stage 3: sweep accumulator
  logic [10:0] row_source;
  logic        replace;

  assign row_source = {1'b0, stage2_row, 4'b0000} + {2'b00, stage2_row, 3'b000} + {6'b000000, row_bank};
  assign replace = stage2_valid & (stage2_first | (row_priority < result_priority));

  always_ff @(posedge clk) begin
    if (replace) begin
      result_priority <= row_priority;
      result_source <= row_source;
      result_row <= stage2_row;
      result_bank <= row_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage2_valid & stage2_last;
    end
  end

endmodule
