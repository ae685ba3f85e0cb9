// Adapazari-INTC: interrupt source and presentation controller of one 32-core quadrant.
// Events set pending bits in flops, a sweep reads LANES banks a cycle through ECC into 32
// per-core compare trees, and each core's presenter holds the most favored pending source
// and answers accept, EOI and reject over the link. See doc/spec.rst.
module adapazari_intc
  import intc_pkg::*;
#(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        ev0_valid,
  output logic        ev0_ready,
  input  logic [10:0] ev0_source,
  input  logic        ev0_assert,
  input  logic        ev1_valid,
  output logic        ev1_ready,
  input  logic [10:0] ev1_source,
  input  logic        ev1_assert,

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

  output logic [31:0] irq,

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

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int TREE_ROWS = 4;
  localparam int TREES_PER_ROW = CORES / TREE_ROWS;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic core_rst_n_ahead;
  logic core_rst_n_early;
  logic config_rst_n;
  logic config_rst_n_early;

  // The core reset takes effect two cycles after the AXI port has seen it
  intc_reset_sync #(
    .HOLD_CYCLES (2)
  ) u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n),
    .rst_n_ahead (core_rst_n_ahead),
    .rst_n_early (core_rst_n_early)
  );

  // One flop more, so that the AXI port closes a cycle before the configuration reset
  intc_reset_sync #(
    .HOLD_CYCLES (1)
  ) u_config_reset (
    .clk         (cfg_clk),
    .rst_n_in    (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (config_rst_n),
    .rst_n_ahead (),
    .rst_n_early (config_rst_n_early)
  );

  // Event ports
  logic       bist_active;
  logic       event0_valid;
  logic [5:0] event0_row;
  logic [4:0] event0_bank;
  logic       event0_assert;
  logic       event0_range_error;
  logic       event1_valid;
  logic [5:0] event1_row;
  logic [4:0] event1_bank;
  logic       event1_assert;
  logic       event1_range_error;

  intc_event_port u_event_port0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_early   (core_rst_n_early),
    .hold          (bist_active),
    .ev_valid      (ev0_valid),
    .ev_ready      (ev0_ready),
    .ev_source     (ev0_source),
    .ev_assert     (ev0_assert),
    .update_valid  (event0_valid),
    .update_row    (event0_row),
    .update_bank   (event0_bank),
    .update_assert (event0_assert),
    .range_error   (event0_range_error)
  );

  intc_event_port u_event_port1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_early   (core_rst_n_early),
    .hold          (bist_active),
    .ev_valid      (ev1_valid),
    .ev_ready      (ev1_ready),
    .ev_source     (ev1_source),
    .ev_assert     (ev1_assert),
    .update_valid  (event1_valid),
    .update_row    (event1_row),
    .update_bank   (event1_bank),
    .update_assert (event1_assert),
    .range_error   (event1_range_error)
  );

  // Source state
  logic        accept_valid;
  logic [5:0]  accept_row;
  logic [4:0]  accept_bank;
  logic        eoi_valid;
  logic [5:0]  eoi_row;
  logic [4:0]  eoi_bank;
  logic        pending_write;
  logic [5:0]  pending_row;
  logic [23:0] pending_set;
  logic [23:0] pending_clear;
  logic        trigger_write;
  logic [5:0]  trigger_row;
  logic [4:0]  trigger_bank;
  logic        trigger_value;
  logic        trigger_reset_all;
  logic [5:0]  sweep_row;
  logic [23:0] sweep_pending;
  logic [23:0] sweep_active;
  logic [5:0]  config_row;
  logic [23:0] config_pending;
  logic [23:0] config_active;

  intc_source_state u_source_state (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .event0_valid      (event0_valid),
    .event0_row        (event0_row),
    .event0_bank       (event0_bank),
    .event0_assert     (event0_assert),
    .event1_valid      (event1_valid),
    .event1_row        (event1_row),
    .event1_bank       (event1_bank),
    .event1_assert     (event1_assert),
    .accept_valid      (accept_valid),
    .accept_row        (accept_row),
    .accept_bank       (accept_bank),
    .eoi_valid         (eoi_valid),
    .eoi_row           (eoi_row),
    .eoi_bank          (eoi_bank),
    .pending_write     (pending_write),
    .pending_row       (pending_row),
    .pending_set       (pending_set),
    .pending_clear     (pending_clear),
    .trigger_write     (trigger_write),
    .trigger_row       (trigger_row),
    .trigger_bank      (trigger_bank),
    .trigger_value     (trigger_value),
    .trigger_reset_all (trigger_reset_all),
    .sweep_row         (sweep_row),
    .sweep_pending     (sweep_pending),
    .sweep_active      (sweep_active),
    .config_row        (config_row),
    .config_pending    (config_pending),
    .config_active     (config_active)
  );

  // Source banks
  logic [BANKS-1:0] read_enable;
  logic [5:0]       read_row;
  logic [BANKS-1:0] engine_select;
  logic             engine_write;
  logic [5:0]       engine_addr;
  logic [27:0]      engine_wdata;
  logic             bist_select;
  logic             bist_enable;
  logic             bist_write;
  logic [5:0]       bist_addr;
  logic [27:0]      bist_wdata;
  logic [27:0]      bank_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    intc_source_bank u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .sweep_read    (read_enable[bank]),
      .sweep_addr    (read_row),
      .engine_select (engine_select[bank]),
      .engine_write  (engine_write),
      .engine_addr   (engine_addr),
      .engine_wdata  (engine_wdata),
      .bist_select   (bist_select),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .read_data     (bank_data[bank])
    );
  end

  // Scanner
  logic       init_busy;
  logic       engine_request;
  logic       engine_grant;
  logic       sweep_start;
  logic       cand_valid;
  logic       cand_first;
  logic       cand_last;
  logic [5:0] cand_row;
  logic       cand_half;
  logic [7:0] cand_priority [LANES];
  logic [4:0] cand_target [LANES];
  logic       sweep_ecc_valid;
  logic       sweep_ecc_uncorrectable;
  logic       sweep_ecc_claim;
  logic [5:0] sweep_ecc_row;
  logic [4:0] sweep_ecc_bank;

  intc_scanner #(
    .LANES (LANES)
  ) u_scanner (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .run               (!init_busy && !bist_active),
    .engine_request    (engine_request),
    .engine_grant      (engine_grant),
    .bank_data         (bank_data),
    .sweep_pending     (sweep_pending),
    .sweep_active      (sweep_active),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .sweep_row         (sweep_row),
    .cand_valid        (cand_valid),
    .cand_first        (cand_first),
    .cand_last         (cand_last),
    .cand_row          (cand_row),
    .cand_half         (cand_half),
    .cand_priority     (cand_priority),
    .cand_target       (cand_target),
    .sweep_start       (sweep_start),
    .ecc_valid         (sweep_ecc_valid),
    .ecc_uncorrectable (sweep_ecc_uncorrectable),
    .ecc_claim         (sweep_ecc_claim),
    .ecc_row           (sweep_ecc_row),
    .ecc_bank          (sweep_ecc_bank)
  );

  // Broadcast to the four rows of trees
  logic       copy_valid [TREE_ROWS];
  logic       copy_first [TREE_ROWS];
  logic       copy_last [TREE_ROWS];
  logic [5:0] copy_row [TREE_ROWS];
  logic       copy_half [TREE_ROWS];
  logic [7:0] copy_priority [TREE_ROWS][LANES];
  logic [4:0] copy_target [TREE_ROWS][LANES];

  intc_broadcast #(
    .LANES  (LANES),
    .COPIES (TREE_ROWS)
  ) u_broadcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cand_valid    (cand_valid),
    .cand_first    (cand_first),
    .cand_last     (cand_last),
    .cand_row      (cand_row),
    .cand_half     (cand_half),
    .cand_priority (cand_priority),
    .cand_target   (cand_target),
    .copy_valid    (copy_valid),
    .copy_first    (copy_first),
    .copy_last     (copy_last),
    .copy_row      (copy_row),
    .copy_half     (copy_half),
    .copy_priority (copy_priority),
    .copy_target   (copy_target)
  );

  // Trees and presenters
  logic        result_valid [CORES];
  logic [7:0]  result_priority [CORES];
  logic [10:0] result_source [CORES];
  logic [5:0]  result_row [CORES];
  logic [4:0]  result_bank [CORES];
  logic        request_valid [CORES];
  logic [2:0]  request_register;
  logic        request_write;
  logic [31:0] request_data;
  logic [31:0] response_data [CORES];
  logic        presenter_accept_valid [CORES];
  logic [5:0]  presenter_accept_row [CORES];
  logic [4:0]  presenter_accept_bank [CORES];

  for (genvar core = 0; core < CORES; core++) begin : gen_core
    intc_core_tree #(
      .LANES (LANES),
      .CORE  (core)
    ) u_tree (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .cand_valid      (copy_valid[core / TREES_PER_ROW]),
      .cand_first      (copy_first[core / TREES_PER_ROW]),
      .cand_last       (copy_last[core / TREES_PER_ROW]),
      .cand_row        (copy_row[core / TREES_PER_ROW]),
      .cand_half       (copy_half[core / TREES_PER_ROW]),
      .cand_priority   (copy_priority[core / TREES_PER_ROW]),
      .cand_target     (copy_target[core / TREES_PER_ROW]),
      .result_valid    (result_valid[core]),
      .result_priority (result_priority[core]),
      .result_source   (result_source[core]),
      .result_row      (result_row[core]),
      .result_bank     (result_bank[core])
    );

    intc_presenter u_presenter (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .result_valid     (result_valid[core]),
      .result_priority  (result_priority[core]),
      .result_source    (result_source[core]),
      .result_row       (result_row[core]),
      .result_bank      (result_bank[core]),
      .flush            (bist_active),
      .request_valid    (request_valid[core]),
      .request_register (request_register),
      .request_write    (request_write),
      .request_data     (request_data),
      .irq              (irq[core]),
      .response_data    (response_data[core]),
      .accept_valid     (presenter_accept_valid[core]),
      .accept_row       (presenter_accept_row[core]),
      .accept_bank      (presenter_accept_bank[core])
    );
  end

  // Link front end
  intc_link u_link (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .rst_n_early         (core_rst_n_early),
    .link_req_valid      (link_req_valid),
    .link_req_ready      (link_req_ready),
    .link_req_core       (link_req_core),
    .link_req_reg        (link_req_reg),
    .link_req_write      (link_req_write),
    .link_req_data       (link_req_data),
    .link_rsp_valid      (link_rsp_valid),
    .link_rsp_ready      (link_rsp_ready),
    .link_rsp_core       (link_rsp_core),
    .link_rsp_data       (link_rsp_data),
    .request_valid       (request_valid),
    .request_register    (request_register),
    .request_write       (request_write),
    .request_data        (request_data),
    .response_data       (response_data),
    .presenter_accept_valid (presenter_accept_valid),
    .presenter_accept_row   (presenter_accept_row),
    .presenter_accept_bank  (presenter_accept_bank),
    .accept_valid        (accept_valid),
    .accept_row          (accept_row),
    .accept_bank         (accept_bank),
    .eoi_valid           (eoi_valid),
    .eoi_row             (eoi_row),
    .eoi_bank            (eoi_bank)
  );

  // Update engine
  logic        table_request;
  logic        table_write;
  logic [5:0]  table_row;
  logic [4:0]  table_bank;
  logic [21:0] table_data;
  logic [27:0] ecc_inject;
  logic        table_busy;
  logic        engine_idle;
  logic        table_response;
  logic [27:0] table_response_data;
  logic        table_response_uncorrectable;
  logic        engine_ecc_valid;
  logic        engine_ecc_uncorrectable;
  logic [5:0]  engine_ecc_row;
  logic [4:0]  engine_ecc_bank;
  logic        bist_end;

  intc_update_engine #(
    .LANES (LANES)
  ) u_update_engine (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .bist_end                     (bist_end),
    .table_request                (table_request),
    .table_write                  (table_write),
    .table_row                    (table_row),
    .table_bank                   (table_bank),
    .table_data                   (table_data),
    .inject                       (ecc_inject),
    .scrub_valid                  (sweep_ecc_valid && !sweep_ecc_uncorrectable && !bist_active),
    .scrub_claim                  (sweep_ecc_claim),
    .scrub_row                    (sweep_ecc_row),
    .scrub_bank                   (sweep_ecc_bank),
    .engine_grant                 (engine_grant),
    .bank_data                    (bank_data),
    .sweep_start                  (sweep_start),
    .sweep_load                   (result_valid[0]),
    .engine_request               (engine_request),
    .engine_select                (engine_select),
    .engine_write                 (engine_write),
    .engine_addr                  (engine_addr),
    .engine_wdata                 (engine_wdata),
    .init_busy                    (init_busy),
    .table_busy                   (table_busy),
    .idle                         (engine_idle),
    .table_response               (table_response),
    .table_response_data          (table_response_data),
    .table_response_uncorrectable (table_response_uncorrectable),
    .ecc_valid                    (engine_ecc_valid),
    .ecc_uncorrectable            (engine_ecc_uncorrectable),
    .ecc_row                      (engine_ecc_row),
    .ecc_bank                     (engine_ecc_bank),
    .trigger_write                (trigger_write),
    .trigger_row                  (trigger_row),
    .trigger_bank                 (trigger_bank),
    .trigger_value                (trigger_value),
    .trigger_reset_all            (trigger_reset_all)
  );

  // Configuration: AXI slave on cfg_clk, bridge, registers on clk
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [1:0]  access_resp;
  logic        core_available;
  logic        config_request_valid;
  logic        config_request_write;
  logic [15:0] config_request_addr;
  logic [31:0] config_request_wdata;
  logic [3:0]  config_request_strb;
  logic        config_response_valid;
  logic [31:0] config_response_rdata;
  logic [1:0]  config_response_resp;

  intc_axi_slave u_axi_slave (
    .clk            (cfg_clk),
    .rst_n          (config_rst_n),
    .rst_n_early    (config_rst_n_early),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_strb    (access_strb),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_resp    (access_resp),
    .core_available (core_available)
  );

  intc_cfg_bridge u_cfg_bridge (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (config_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_n_ahead      (core_rst_n_ahead),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_strb      (access_strb),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_resp      (access_resp),
    .core_available   (core_available),
    .bist_active      (bist_active),
    .init_busy        (init_busy),
    .request_valid    (config_request_valid),
    .request_write    (config_request_write),
    .request_addr     (config_request_addr),
    .request_wdata    (config_request_wdata),
    .request_strb     (config_request_strb),
    .response_valid   (config_response_valid),
    .response_rdata   (config_response_rdata),
    .response_resp    (config_response_resp)
  );

  intc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .request_valid                (config_request_valid),
    .request_write                (config_request_write),
    .request_addr                 (config_request_addr),
    .request_wdata                (config_request_wdata),
    .request_strb                 (config_request_strb),
    .response_valid               (config_response_valid),
    .response_rdata               (config_response_rdata),
    .response_resp                (config_response_resp),
    .init_busy                    (init_busy),
    .bist_active                  (bist_active),
    .table_busy                   (table_busy),
    .pending_write                (pending_write),
    .pending_row                  (pending_row),
    .pending_set                  (pending_set),
    .pending_clear                (pending_clear),
    .config_row                   (config_row),
    .config_pending               (config_pending),
    .config_active                (config_active),
    .table_request                (table_request),
    .table_write                  (table_write),
    .table_row                    (table_row),
    .table_bank                   (table_bank),
    .table_data                   (table_data),
    .inject                       (ecc_inject),
    .table_response               (table_response),
    .table_response_data          (table_response_data),
    .table_response_uncorrectable (table_response_uncorrectable),
    .event_range_error            (event0_range_error || event1_range_error),
    .sweep_ecc_valid              (sweep_ecc_valid),
    .sweep_ecc_uncorrectable      (sweep_ecc_uncorrectable),
    .sweep_ecc_row                (sweep_ecc_row),
    .sweep_ecc_bank               (sweep_ecc_bank),
    .engine_ecc_valid             (engine_ecc_valid),
    .engine_ecc_uncorrectable     (engine_ecc_uncorrectable),
    .engine_ecc_row               (engine_ecc_row),
    .engine_ecc_bank              (engine_ecc_bank)
  );

  // Memory BIST start from the TAP: a one-tck pulse synchronized into clk
  logic start_pulse;
  logic start_pulse_sync;
  logic start_pulse_seen;
  logic bist_start;
  logic bist_done;
  logic bist_running;
  logic [BANKS-1:0] bist_fail;

  intc_sync u_start_sync (
    .clk (clk),
    .d   (start_pulse),
    .q   (start_pulse_sync)
  );

  // Only the rising edge starts a BIST. The edge register has no reset, so a
  // pulse that rises during reset is never acted on after release.
  always_ff @(posedge clk) begin
    start_pulse_seen <= start_pulse_sync;
  end

  assign bist_start = start_pulse_sync && !start_pulse_seen && core_rst_n && !bist_active;

  intc_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .engine_idle (engine_idle),
    .bank_data   (bank_data),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_end    (bist_end),
    .done        (bist_done),
    .running     (bist_running),
    .fail        (bist_fail)
  );

  // TAP
  logic [1:0] status_tck;

  intc_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (tck),
    .d   ({bist_running, bist_done}),
    .q   (status_tck)
  );

  intc_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .start_pulse   (start_pulse),
    .status_done    (status_tck[0]),
    .status_running (status_tck[1]),
    .status_fail    (bist_fail)
  );

endmodule
