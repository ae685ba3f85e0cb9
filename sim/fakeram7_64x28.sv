// Simulation model of the fakeram7_64x28 macro: one read or write a cycle, read data after the clock edge.

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [64];
  logic [27:0] read_word;

  // Stuck-at fault for the BIST test, selected by instance name
  string instance_path;
  string selected_instance;
  bit faulty;

  initial begin
    instance_path = $sformatf("%m");
    selected_instance = "";
    faulty = 1'b0;
  end

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (fakeram_fault_pkg::fault_instance != selected_instance) begin
      selected_instance = fakeram_fault_pkg::fault_instance;
      faulty = path_contains(instance_path, selected_instance);
    end
  end

  always_comb begin
    read_word = memory[addr_in];
    if (faulty) begin
      read_word[fakeram_fault_pkg::fault_bit] = fakeram_fault_pkg::fault_value;
    end
  end

  // A write cycle returns the word it replaces
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= read_word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
