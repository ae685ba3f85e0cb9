// AXI4-Lite slave on the configuration clock, serving one access at a time. Write data is
// taken first and the write address only once data is held, so an address handshake always
// starts a complete access. The read address is taken only in answer to a read that waited
// a cycle with no write data offered, so a write that arrives with a read is served first.

module intc_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_early,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic [1:0]  access_resp,
  input  logic        core_available
);

  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic data_held;
  logic data_held_next;
  logic access_next;
  logic bvalid_next;
  logic rvalid_next;
  logic idle_next;
  logic port_open;

  assign aw_fire = axi_awvalid && axi_awready;
  assign w_fire = axi_wvalid && axi_wready;
  assign ar_fire = axi_arvalid && axi_arready;

  // Next state
  assign data_held_next = (data_held || w_fire) && !aw_fire;
  assign access_next = (access_valid && !access_done) || aw_fire || ar_fire;
  assign bvalid_next = (axi_bvalid && !axi_bready) || (access_done && access_write);
  assign rvalid_next = (axi_rvalid && !axi_rready) || (access_done && !access_write);
  assign idle_next = !access_next && !bvalid_next && !rvalid_next;

  // Closed a cycle ahead of the configuration reset, so that no handshake completes on its
  // first edge
  assign port_open = core_available && rst_n_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_held <= 1'b0;
      access_valid <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      data_held <= data_held_next;
      access_valid <= access_next;
      axi_bvalid <= bvalid_next;
      axi_rvalid <= rvalid_next;
      axi_wready <= idle_next && !data_held_next && port_open;
      axi_awready <= idle_next && data_held_next && port_open;
      axi_arready <= idle_next && !data_held_next && port_open && axi_arvalid && !axi_wvalid;
    end
  end

  // Access to the bridge
  always_ff @(posedge clk) begin
    if (w_fire) begin
      access_wdata <= axi_wdata;
      access_strb <= axi_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      access_write <= 1'b1;
      access_addr <= axi_awaddr;
    end else if (ar_fire) begin
      access_write <= 1'b0;
      access_addr <= axi_araddr;
    end
  end

  // Responses
  always_ff @(posedge clk) begin
    if (access_done) begin
      axi_bresp <= access_resp;
      axi_rdata <= access_rdata;
      axi_rresp <= access_resp;
    end
  end

endmodule
