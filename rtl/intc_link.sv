// Presenter link front end.
//
// A request is taken into the input register and handled in the next cycle: the core number
// selects one presenter, which answers at once, and the answer is pushed into a short response
// queue whose head register drives the response port. An accept found by the presenter and an
// EOI decoded from an XIRR write go to the source state through one register stage. The request
// port stays ready only while the queue has room for every request that could still arrive.

module intc_link
  import intc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_early,
  input  logic        link_req_valid,
  output logic        link_req_ready,
  input  logic [4:0]  link_req_core,
  input  logic [2:0]  link_req_reg,
  input  logic        link_req_write,
  input  logic [31:0] link_req_data,
  output logic        link_rsp_valid,
  input  logic        link_rsp_ready,
  output logic [4:0]  link_rsp_core,
  output logic [31:0] link_rsp_data,
  output logic        request_valid [CORES],
  output logic [2:0]  request_register,
  output logic        request_write,
  output logic [31:0] request_data,
  // Bits 23:11 of every response are 0, since XISR never exceeds 1551
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] response_data [CORES],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        presenter_accept_valid [CORES],
  input  logic [5:0]  presenter_accept_row [CORES],
  input  logic [4:0]  presenter_accept_bank [CORES],
  output logic        accept_valid,
  output logic [5:0]  accept_row,
  output logic [4:0]  accept_bank,
  output logic        eoi_valid,
  output logic [5:0]  eoi_row,
  output logic [4:0]  eoi_bank
);

  localparam int RESPONSE_DEPTH = 3;

  // Input register
  logic       request_pending;
  logic [4:0] request_core;
  logic       request_taken;

  assign request_taken = link_req_valid & link_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else begin
      request_pending <= request_taken;
    end
  end

  always_ff @(posedge clk) begin
    request_core <= link_req_core;
    request_register <= link_req_reg;
    request_write <= link_req_write;
    request_data <= link_req_data;
  end

  // Core decode
  for (genvar core = 0; core < CORES; core++) begin : g_decode
    assign request_valid[core] = request_pending & (request_core == 5'(core));
  end

  // Accept and EOI to the source state
  logic        eoi_request;
  logic        eoi_in_range;
  logic [10:0] eoi_source;
  logic [7:0]  eoi_octet;
  logic [5:0]  eoi_octet_quotient;
  logic [1:0]  eoi_octet_remainder;

  assign eoi_request = request_pending & request_write & (request_register == LINK_XIRR);
  assign eoi_in_range = (request_data[23:11] == 13'd0)
                      & (request_data[10:0] >= 11'(XISR_BASE))
                      & (request_data[10:0] < 11'(XISR_BASE + SOURCES));
  assign eoi_source = request_data[10:0] - 11'(XISR_BASE);

  // Row and bank are source / 24 and source % 24, found from source / 8 divided by 3
  assign eoi_octet = eoi_source[10:3];
  assign eoi_octet_quotient = 6'(eoi_octet / 8'd3);
  assign eoi_octet_remainder = 2'(eoi_octet % 8'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      eoi_valid <= 1'b0;
    end else begin
      accept_valid <= request_pending & presenter_accept_valid[request_core];
      eoi_valid <= eoi_request & eoi_in_range;
    end
  end

  always_ff @(posedge clk) begin
    accept_row <= presenter_accept_row[request_core];
    accept_bank <= presenter_accept_bank[request_core];
    eoi_row <= eoi_octet_quotient;
    eoi_bank <= {eoi_octet_remainder, eoi_source[2:0]};
  end

  // Response queue
  // Entry 0 is the head and drives the port. Entries shift towards the head on a pop, and a
  // push writes every entry that is free after the shift, because only the occupancy bits say
  // which entries hold responses. An entry keeps the CPPR byte and the low 11 bits, the only
  // response bits that can be set.
  logic [RESPONSE_DEPTH-1:0] entry_valid;
  logic [RESPONSE_DEPTH-1:0] entry_valid_next;
  logic [4:0]                entry_core [RESPONSE_DEPTH];
  logic [18:0]               entry_data [RESPONSE_DEPTH];
  logic                      push;
  logic                      pop;
  logic [18:0]               push_data;

  assign push = request_pending;
  assign pop = entry_valid[0] & link_rsp_ready;
  assign push_data = {response_data[request_core][31:24], response_data[request_core][10:0]};

  always_comb begin
    entry_valid_next = entry_valid;
    if (push & ~pop) begin
      entry_valid_next = {entry_valid[RESPONSE_DEPTH-2:0], 1'b1};
    end else if (pop & ~push) begin
      entry_valid_next = {1'b0, entry_valid[RESPONSE_DEPTH-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  for (genvar entry = 0; entry < RESPONSE_DEPTH - 1; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (pop & entry_valid[entry + 1]) begin
        entry_core[entry] <= entry_core[entry + 1];
        entry_data[entry] <= entry_data[entry + 1];
      end else if (pop | ~entry_valid[entry]) begin
        entry_core[entry] <= request_core;
        entry_data[entry] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop | ~entry_valid[RESPONSE_DEPTH-1]) begin
      entry_core[RESPONSE_DEPTH-1] <= request_core;
      entry_data[RESPONSE_DEPTH-1] <= push_data;
    end
  end

  assign link_rsp_valid = entry_valid[0];
  assign link_rsp_core = entry_core[0];
  assign link_rsp_data = {entry_data[0][18:11], 13'd0, entry_data[0][10:0]};

  // Request ready
  // Ready for the next cycle only while the queue has room for what it holds after this cycle,
  // the request in the input register and one more request, and never on the reset's first edge.
  logic queue_room;

  assign queue_room = ~entry_valid_next[RESPONSE_DEPTH-1]
                    & ~(entry_valid_next[RESPONSE_DEPTH-2] & request_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_req_ready <= 1'b0;
    end else begin
      link_req_ready <= queue_room && rst_n_early;
    end
  end

endmodule
