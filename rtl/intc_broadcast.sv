// Candidate bus copies, one register stage for each row of compare trees.

module intc_broadcast
  import intc_pkg::*;
#(
  parameter int LANES = 24,
  parameter int COPIES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cand_valid,
  input  logic       cand_first,
  input  logic       cand_last,
  input  logic [5:0] cand_row,
  input  logic       cand_half,
  input  logic [7:0] cand_priority [LANES],
  input  logic [4:0] cand_target [LANES],
  output logic       copy_valid [COPIES],
  output logic       copy_first [COPIES],
  output logic       copy_last [COPIES],
  output logic [5:0] copy_row [COPIES],
  output logic       copy_half [COPIES],
  output logic [7:0] copy_priority [COPIES][LANES],
  output logic [4:0] copy_target [COPIES][LANES]
);

  // Each copy is placed with its own row of trees, so the keep attribute stops synthesis from merging equal copies
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_valid[copy] <= 1'b0;
        copy_first[copy] <= 1'b0;
        copy_last[copy] <= 1'b0;
      end else begin
        copy_valid[copy] <= cand_valid;
        copy_first[copy] <= cand_first;
        copy_last[copy] <= cand_last;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      copy_row[copy] <= cand_row;
      copy_priority[copy] <= cand_priority;
      copy_target[copy] <= cand_target;
    end

    if (LANES < BANKS) begin : g_half
      (* keep *)
      always_ff @(posedge clk) begin
        copy_half[copy] <= cand_half;
      end
    end else begin : g_no_half
      // Held at 0 by the scanner when a row is read in one cycle
      assign copy_half[copy] = cand_half;
    end
  end

endmodule
