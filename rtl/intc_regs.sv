// Configuration registers on the core clock, reached from the AXI port through the bridge.
// Each access is decoded in its first cycle and answered in the next, except a table access,
// which goes to the update engine with the entry number turned into row and bank and is
// answered when the engine is done. Table accesses wait while a BIST runs.

module intc_regs
  import intc_pkg::*;
#(
  parameter int LANES = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  request_valid,
  input  logic                  request_write,
  input  logic [15:0]           request_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]            request_strb,
  output logic                  response_valid,
  output logic [31:0]           response_rdata,
  output logic [1:0]            response_resp,
  input  logic                  init_busy,
  input  logic                  bist_active,
  input  logic                  table_busy,
  output logic                  pending_write,
  output logic [5:0]            pending_row,
  output logic [BANKS-1:0]      pending_set,
  output logic [BANKS-1:0]      pending_clear,
  output logic [5:0]            config_row,
  input  logic [BANKS-1:0]      config_pending,
  input  logic [BANKS-1:0]      config_active,
  output logic                  table_request,
  output logic                  table_write,
  output logic [5:0]            table_row,
  output logic [4:0]            table_bank,
  output logic [DATA_BITS-1:0]  table_data,
  output logic [ENTRY_BITS-1:0] inject,
  input  logic                  table_response,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_BITS-1:0] table_response_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  table_response_uncorrectable,
  input  logic                  event_range_error,
  input  logic                  sweep_ecc_valid,
  input  logic                  sweep_ecc_uncorrectable,
  input  logic [5:0]            sweep_ecc_row,
  input  logic [4:0]            sweep_ecc_bank,
  input  logic                  engine_ecc_valid,
  input  logic                  engine_ecc_uncorrectable,
  input  logic [5:0]            engine_ecc_row,
  input  logic [4:0]            engine_ecc_bank
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [15:0] PENDING_END = REG_PENDING + 16'(4 * REG_PENDING_COUNT);
  localparam logic [15:0] PENDING_CLEAR_END = REG_PENDING_CLEAR + 16'(4 * REG_PENDING_CLEAR_COUNT);
  localparam logic [15:0] ACTIVE_END = REG_ACTIVE + 16'(4 * REG_ACTIVE_COUNT);
  localparam logic [15:0] TABLE_END = REG_TABLE + 16'(4 * REG_TABLE_COUNT);

  typedef enum logic [1:0] {
    REGS_IDLE,
    REGS_DECODE,
    REGS_TABLE_ISSUE,
    REGS_TABLE_WAIT
  } regs_state_t;

  regs_state_t           state;
  logic                  hit_info;
  logic                  hit_status;
  logic                  hit_errors;
  logic                  hit_ecc_source;
  logic                  hit_ecc_inject;
  logic                  hit_pending;
  logic                  hit_pending_clear;
  logic                  hit_active;
  logic                  hit_table;
  logic                  mapped;
  logic                  write_ok;
  logic [10:0]           table_entry;
  logic [4:0]            entry_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]           octet_scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]            entry_row;
  logic [1:0]            octet_in_row;
  logic [31:0]           read_data;
  logic [2:0]            errors;
  logic [2:0]            errors_set;
  logic [2:0]            errors_clear;
  logic                  ecc_report;
  logic                  report_uncorrectable;
  logic [5:0]            report_row;
  logic [4:0]            report_bank;
  logic [5:0]            ecc_source_row;
  logic [4:0]            ecc_source_bank;
  logic [10:0]           ecc_source;
  logic                  ecc_source_uncorrectable;
  logic                  queued;

  // Decode, in the cycle of the request
  assign table_entry = 11'((request_addr - REG_TABLE) >> 2);
  assign octet_scaled = 15'(table_entry[10:3]) * 15'd171;

  always_ff @(posedge clk) begin
    if (request_valid) begin
      hit_info <= request_addr[15:2] == REG_INFO[15:2];
      hit_status <= request_addr[15:2] == REG_STATUS[15:2];
      hit_errors <= request_addr[15:2] == REG_ERRORS[15:2];
      hit_ecc_source <= request_addr[15:2] == REG_ECC_SOURCE[15:2];
      hit_ecc_inject <= request_addr[15:2] == REG_ECC_INJECT[15:2];
      hit_pending <= request_addr >= REG_PENDING && request_addr < PENDING_END;
      hit_pending_clear <= request_addr >= REG_PENDING_CLEAR && request_addr < PENDING_CLEAR_END;
      hit_active <= request_addr >= REG_ACTIVE && request_addr < ACTIVE_END;
      hit_table <= request_addr >= REG_TABLE && request_addr < TABLE_END;
      entry_low <= table_entry[4:0];
      // Entry n = 8x + y lies in row x / 3; x * 171 / 512 is exactly x / 3 for every x below 192
      entry_row <= octet_scaled[14:9];
    end
  end

  assign mapped = hit_info || hit_status || hit_errors || hit_ecc_source || hit_ecc_inject || hit_pending || hit_pending_clear || hit_active || hit_table;
  assign write_ok = request_strb == 4'b1111;
  assign octet_in_row = entry_low[4:3] - 2'(entry_row * 2'd3);

  // Access sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REGS_IDLE;
    end else begin
      case (state)
        REGS_IDLE: begin
          if (request_valid) begin
            state <= REGS_DECODE;
          end
        end
        REGS_DECODE: begin
          if (hit_table && (write_ok || !request_write)) begin
            state <= REGS_TABLE_ISSUE;
          end else begin
            state <= REGS_IDLE;
          end
        end
        REGS_TABLE_ISSUE: begin
          if (!bist_active) begin
            state <= REGS_TABLE_WAIT;
          end
        end
        default: begin
          if (table_response) begin
            state <= REGS_IDLE;
          end
        end
      endcase
    end
  end

  // Row of P and A read back; for a table access the row of the entry, for its queued bit
  always_ff @(posedge clk) begin
    if (request_valid) begin
      config_row <= request_addr[7:2];
    end else if (state == REGS_TABLE_ISSUE) begin
      config_row <= entry_row;
    end
  end

  // Read data of the plain registers
  always_comb begin
    read_data = '0;
    if (hit_info) begin
      read_data[INFO_SOURCES_LSB +: 11] = 11'(SOURCES);
      read_data[INFO_CORES_MINUS_ONE_LSB +: 5] = 5'(CORES - 1);
      read_data[INFO_LANES_LSB +: 5] = 5'(LANES);
    end
    if (hit_status) begin
      read_data[STATUS_INIT_BUSY_LSB] = init_busy;
      read_data[STATUS_BIST_ACTIVE_LSB] = bist_active;
      read_data[STATUS_TABLE_BUSY_LSB] = table_busy;
    end
    if (hit_errors) begin
      read_data[ERRORS_ECC_CORRECTED_LSB +: 3] = errors;
    end
    if (hit_ecc_source) begin
      read_data[ECC_SOURCE_SOURCE_LSB +: 11] = ecc_source;
      read_data[ECC_SOURCE_UNCORRECTABLE_LSB] = ecc_source_uncorrectable;
    end
    if (hit_ecc_inject) begin
      read_data[ECC_INJECT_FLIP_LSB +: ENTRY_BITS] = inject;
    end
    if (hit_pending || hit_pending_clear) begin
      read_data[BANKS-1:0] = config_pending;
    end
    if (hit_active) begin
      read_data[BANKS-1:0] = config_active;
    end
  end

  assign queued = |(config_pending & config_active & (BANKS'(1) << table_bank));

  // Responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= (state == REGS_DECODE && !(hit_table && (write_ok || !request_write))) || (state == REGS_TABLE_WAIT && table_response);
    end
  end

  always_ff @(posedge clk) begin
    if (state == REGS_DECODE) begin
      response_rdata <= request_write ? '0 : read_data;
      if (!mapped) begin
        response_resp <= RESP_DECERR;
      end else if (request_write && !write_ok) begin
        response_resp <= RESP_SLVERR;
      end else begin
        response_resp <= RESP_OKAY;
      end
    end else if (table_response) begin
      response_rdata <= request_write ? '0 : {4'b0, table_response_data[ENTRY_BITS-1:ENTRY_QUEUED_LSB+1], queued, table_response_data[ENTRY_QUEUED_LSB-1:0]};
      response_resp <= !request_write && table_response_uncorrectable ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Register writes
  logic register_write;

  assign register_write = state == REGS_DECODE && request_write && write_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
    end else if (register_write && hit_ecc_inject) begin
      inject <= request_wdata[ECC_INJECT_FLIP_LSB +: ENTRY_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= register_write && (hit_pending || hit_pending_clear);
    end
  end

  always_ff @(posedge clk) begin
    pending_row <= config_row;
    pending_set <= hit_pending ? request_wdata[BANKS-1:0] : '0;
    pending_clear <= hit_pending_clear ? request_wdata[BANKS-1:0] : '0;
  end

  // Table access to the update engine, held back while a BIST runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request <= 1'b0;
    end else begin
      table_request <= state == REGS_TABLE_ISSUE && !bist_active;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REGS_TABLE_ISSUE) begin
      table_write <= request_write;
      table_row <= entry_row;
      table_bank <= {octet_in_row, entry_low[2:0]};
      table_data <= request_wdata[DATA_BITS-1:0];
    end
  end

  // Sticky errors: a new error in the cycle of a clearing write stays set
  assign errors_set[ERRORS_ECC_CORRECTED_LSB] = (sweep_ecc_valid && !sweep_ecc_uncorrectable) || (engine_ecc_valid && !engine_ecc_uncorrectable);
  assign errors_set[ERRORS_ECC_UNCORRECTABLE_LSB] = (sweep_ecc_valid && sweep_ecc_uncorrectable) || (engine_ecc_valid && engine_ecc_uncorrectable);
  assign errors_set[ERRORS_EVENT_RANGE_LSB] = event_range_error;
  assign errors_clear = register_write && hit_errors ? request_wdata[ERRORS_ECC_CORRECTED_LSB +: 3] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~errors_clear) | errors_set;
    end
  end

  // Last reported ECC error. The sweep's report wins when both come in one cycle: a scrub's
  // read-back comes a fixed time after its own sweep report, so with an entry scrubbed in
  // every sweep it would otherwise hide the same later report in every sweep.
  assign ecc_report = engine_ecc_valid || sweep_ecc_valid;
  assign report_uncorrectable = sweep_ecc_valid ? sweep_ecc_uncorrectable : engine_ecc_uncorrectable;
  assign report_row = sweep_ecc_valid ? sweep_ecc_row : engine_ecc_row;
  assign report_bank = sweep_ecc_valid ? sweep_ecc_bank : engine_ecc_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_source_row <= '0;
      ecc_source_bank <= '0;
      ecc_source_uncorrectable <= 1'b0;
    end else if (ecc_report) begin
      ecc_source_row <= report_row;
      ecc_source_bank <= report_bank;
      ecc_source_uncorrectable <= report_uncorrectable;
    end
  end

  assign ecc_source = 11'(ecc_source_row * 5'd24) + 11'(ecc_source_bank);

endmodule
