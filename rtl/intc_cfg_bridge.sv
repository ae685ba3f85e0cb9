// Bridge between the AXI slave on cfg_clk and the registers on clk. The clocks share a source
// and are timed together, so each side reads the other's flops directly, and a request toggle
// and a response toggle carry one access at a time. A core reset answers the access in flight
// with SLVERR; a configuration reset lets the core side finish and drops its answer.

module intc_cfg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_strb,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic [1:0]  access_resp,
  output logic        core_available,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_ahead,
  input  logic        bist_active,
  input  logic        init_busy,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic [1:0]  response_resp
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        request_toggle;
  logic        outstanding;
  logic        response_seen;
  logic        response_arrived;
  logic        request_seen;
  logic        response_toggle;
  logic [31:0] response_data;
  logic [1:0]  response_code;
  logic        core_busy;
  logic        core_reset;

  // Configuration side
  assign response_arrived = response_toggle != response_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_toggle <= 1'b0;
      outstanding <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (outstanding) begin
        if (core_reset || response_arrived) begin
          outstanding <= 1'b0;
          access_done <= 1'b1;
        end
      end else if (access_valid && !access_done) begin
        if (core_reset) begin
          access_done <= 1'b1;
        end else begin
          request_toggle <= !request_toggle;
          outstanding <= 1'b1;
        end
      end
    end
  end

  // A change of the response toggle is an answer only while one is awaited, so a toggle
  // that a core reset cleared, or an answer dropped after a configuration reset, is ignored
  always_ff @(posedge cfg_clk) begin
    response_seen <= response_toggle;
  end

  always_ff @(posedge cfg_clk) begin
    if (core_reset) begin
      access_rdata <= '0;
      access_resp <= RESP_SLVERR;
    end else begin
      access_rdata <= response_data;
      access_resp <= response_code;
    end
  end

  // The AXI ready flops decide on one cfg_clk edge what the next one takes. rst_n_ahead
  // falls two clk cycles before the core reset takes effect, so they close in time at either
  // phase, even for a reset sampled on one edge alone; rst_n and then init_busy keep them
  // closed without a gap to the end of the table initialization.
  assign core_available = rst_n_ahead && rst_n && !init_busy && !bist_active && !core_busy;

  // Core side. The request toggle returns to 0 one cfg_clk edge into a configuration reset,
  // so the last-seen toggle is cleared while that reset is seen, or a reset of one cfg_clk
  // cycle would leave them apart. In a core reset it follows the toggle, which drops a
  // request that the configuration side answers with SLVERR.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      core_busy <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      request_valid <= cfg_rst_n && request_toggle != request_seen;
      if (response_valid) begin
        core_busy <= 1'b0;
        response_toggle <= !response_toggle;
      end else if (request_valid) begin
        core_busy <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_toggle != request_seen) begin
      request_write <= access_write;
      request_addr <= access_addr;
      request_wdata <= access_wdata;
      request_strb <= access_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      response_data <= response_rdata;
      response_code <= response_resp;
    end
  end

  // Set by a core reset and held until the table is initialized after it, so the
  // configuration side sees even the shortest reset and fails the access it had in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset <= 1'b1;
    end else if (!init_busy) begin
      core_reset <= 1'b0;
    end
  end

endmodule
