`timescale 1ns/1ps

// Self-checking top-level testbench of adapazari_intc
module adapazari_intc_tb;

  localparam int SOURCES = 1536;
  localparam int CORES = 32;
  localparam int BANKS = 24;
  localparam int ROWS = 64;

  // Allowances in core cycles
  localparam longint ORDER_SLACK = 3;
  localparam longint WITHDRAW_WINDOW = 230;
  localparam longint STABLE_WINDOW = 180;
  localparam longint QUIET_WINDOW = 260;
  localparam longint SETTLE = 6;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int LATENCY_LIMIT = 140;

  // Configuration registers
  localparam bit [15:0] ADDR_INFO = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_ERRORS = 16'h0008;
  localparam bit [15:0] ADDR_ECC_SOURCE = 16'h000c;
  localparam bit [15:0] ADDR_ECC_INJECT = 16'h0010;
  localparam bit [15:0] ADDR_PENDING = 16'h0100;
  localparam bit [15:0] ADDR_PENDING_CLEAR = 16'h0200;
  localparam bit [15:0] ADDR_ACTIVE = 16'h0300;
  localparam bit [15:0] ADDR_TABLE = 16'h2000;
  localparam bit [31:0] INFO_VALUE = 32'h181f_0600;

  // Presenter registers
  localparam bit [2:0] REG_POLL = 3'd0;
  localparam bit [2:0] REG_XIRR = 3'd1;
  localparam bit [2:0] REG_CPPR = 3'd2;
  localparam bit [2:0] REG_MFRR = 3'd3;
  localparam bit [2:0] REG_REJECT = 3'd4;

  // AXI responses
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_MBIST_START = 4'h8;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h9;
  localparam bit [3:0] IR_BYPASS = 4'hf;
  localparam bit [31:0] IDCODE_VALUE = 32'h10a1_c001;

  typedef struct {
    int source;
    bit assert_bit;
  } event_t;

  typedef struct {
    int core;
    bit [2:0] index;
    bit write;
    bit [31:0] data;
    longint taken;
    int tag;
    bit keep;
  } request_t;

  class axi_access;
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_lag;
    int data_lag;
    bit address_sent;
    bit data_sent;
    longint taken;
    longint answered;
    bit [1:0] response;
    bit [31:0] rdata;
    bit done;
    bit aborted;
    int tag;
  endclass

  // Ports
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic ev0_valid;
  logic ev0_ready;
  logic [10:0] ev0_source;
  logic ev0_assert;
  logic ev1_valid;
  logic ev1_ready;
  logic [10:0] ev1_source;
  logic ev1_assert;
  logic link_req_valid;
  logic link_req_ready;
  logic [4:0] link_req_core;
  logic [2:0] link_req_reg;
  logic link_req_write;
  logic [31:0] link_req_data;
  logic link_rsp_valid;
  logic link_rsp_ready;
  logic [4:0] link_rsp_core;
  logic [31:0] link_rsp_data;
  logic [31:0] irq;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic [23:0] scan_in;
  logic [23:0] scan_out;
  logic scan_en;
  logic test_mode;

  adapazari_intc dut (.*);

  // Run control
  longint cycle;
  int errors;
  real period_ns;
  bit tck_run;
  bit read_checks;
  longint watchdog_cycles;
  string test_name;
  bit bist_window;
  longint bist_began;
  longint bist_ended;

  `include "intc_tb_model.svh"
  `include "intc_tb_ports.svh"
  `include "intc_tb_tests.svh"

  // clk and cfg_clk from one process, so every other clk rising edge is a cfg_clk rising edge
  initial begin
    real high_ns;
    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    clk = 0;
    cfg_clk = 0;
    cycle = 0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      cfg_clk = ~cfg_clk;
      cycle = cycle + 1;
      #(high_ns);
      clk = 0;
    end
  end

  // tck is free running at 20 ns, off the core clock's grid, and stops low when tck_run is 0
  initial begin
    tck = 0;
    #3.3;
    forever begin
      #10.0;
      tck = tck_run ? ~tck : 1'b0;
    end
  end

  // Armed only once a test has set its limit, after the start-up assignments
  initial begin
    #1;
    wait (watchdog_cycles > 0);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  function automatic void finish_run();
    $display("cycles %0d, deliveries %0d, IPI deliveries %0d, events %0d", cycle, deliveries, ipi_deliveries,
             events_taken[0] + events_taken[1]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  initial begin
    int seed;
    ecc_setup();
    errors = 0;
    read_checks = 1;
    watchdog_cycles = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    tck_run = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ev0_valid = 0;
    ev0_source = '0;
    ev0_assert = 0;
    ev1_valid = 0;
    ev1_source = '0;
    ev1_assert = 0;
    link_req_valid = 0;
    link_req_core = '0;
    link_req_reg = '0;
    link_req_write = 0;
    link_req_data = '0;
    link_rsp_ready = 1;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    core_reset_on = 0;
    core_reset_off = NEVER;
    cfg_reset_on = 0;
    cfg_reset_off = NEVER;
    checks_on = 0;
    reset_axi_driver = 0;
    ports_driver = 0;
    ports_pause = 0;
    bist_window = 0;
    bist_began = -1;
    bist_ended = -1000;
    event_generate = 0;
    link_generate = 0;
    rsp_on_time = 1;
    rsp_ready_run = 0;
    rsp_stall_percent = 0;
    rsp_hold = 0;
    bready_stall_percent = 0;
    rready_stall_percent = 0;
    request_busy = 0;
    request_tag = 0;
    axi_tag = 0;
    irq_seen = '0;
    gen_core = 0;
    gen_second = 0;
    deliveries = 0;
    ipi_deliveries = 0;
    events_to_pending = 0;
    for (int port = 0; port < 2; port++) begin
      event_busy[port] = 0;
      event_taken[port] = -1;
      events_taken[port] = 0;
      events_posted[port] = 0;
    end
    for (int c = 0; c < CORES; c++) begin
      delivered[c] = 0;
      for (int n = 0; n < SOURCES; n++) listed[c][n] = 0;
    end
    for (int n = 0; n < SOURCES; n++) begin
      unsure_entry[n] = 0;
      workload_member[n] = 0;
      random_level[n] = 0;
    end
    traffic_on = 0;
    latency_max = 0;
    latency_min = 0;
    model_reset(0);

    if (!$value$plusargs("test=%s", test_name)) test_name = "regs";
    trace_source = -1;
    void'($value$plusargs("trace=%d", trace_source));
    events_in_window = 0;
    window_cycles = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // Both resets held for several cycles of the running clock
    cycles(12);
    trst_n = 1;
    @(negedge clk);
    rst_n = 1;
    core_reset_off = cycle;
    model_reset(cycle);
    cycles(3);
    @(negedge clk);
    cfg_rst_n = 1;
    cfg_reset_off = cycle;
    wait_ready();

    case (test_name)
      "regs": test_regs();
      "present": test_present();
      "trees": test_trees();
      "random": test_random(seed);
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": begin
        test_reset_core();
        test_reset_axi();
        test_reset_ports();
        test_reset_test_mode();
      end
      "reset_cfg": test_reset_cfg();
      "ecc": test_ecc();
      "bist": test_bist();
      "tap": test_tap();
      "reset_axi": test_reset_axi();
      "reset_ports": test_reset_ports();
      "reset_test_mode": test_reset_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    finish_run();
  end

endmodule
