// Update engine: the one writer of the source table besides the BIST. It serves one operation
// at a time (table read, table write, scrub, initialization) and takes a bank only in a cycle
// that the scanner grants, so the sweep never reads an entry in the cycle it is written. A
// scrub that finds the engine busy waits in a hold: a report in one of the scanner's claim
// slots in a claim hold, any other in the scrub hold. The engine takes the claim hold first,
// and a scrub lasts fewer cycles than the slots between two claim slots, so without table
// traffic every claim is rewritten, however many entries keep their errors through their
// rewrites and keep the engine busy. A write of an unmasked entry is stored masked first and
// as written after the next sweep has loaded its results; the engine counts as idle while it
// waits for that, so a BIST can run.

module intc_update_engine
  import intc_pkg::*;
#(
  // Banks are granted by the scanner whatever the lane count, so the engine does not use it
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANES = 24
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_end,
  input  logic                  table_request,
  input  logic                  table_write,
  input  logic [5:0]            table_row,
  input  logic [4:0]            table_bank,
  input  logic [DATA_BITS-1:0]  table_data,
  input  logic [ENTRY_BITS-1:0] inject,
  input  logic                  scrub_valid,
  input  logic                  scrub_claim,
  input  logic [5:0]            scrub_row,
  input  logic [4:0]            scrub_bank,
  input  logic                  engine_grant,
  input  logic [ENTRY_BITS-1:0] bank_data [BANKS],
  input  logic                  sweep_start,
  input  logic                  sweep_load,
  output logic                  engine_request,
  output logic [BANKS-1:0]      engine_select,
  output logic                  engine_write,
  output logic [5:0]            engine_addr,
  output logic [ENTRY_BITS-1:0] engine_wdata,
  output logic                  init_busy,
  output logic                  table_busy,
  output logic                  idle,
  output logic                  table_response,
  output logic [ENTRY_BITS-1:0] table_response_data,
  output logic                  table_response_uncorrectable,
  output logic                  ecc_valid,
  output logic                  ecc_uncorrectable,
  output logic [5:0]            ecc_row,
  output logic [4:0]            ecc_bank,
  output logic                  trigger_write,
  output logic [5:0]            trigger_row,
  output logic [4:0]            trigger_bank,
  output logic                  trigger_value,
  output logic                  trigger_reset_all
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_INIT,
    ENGINE_ACCESS,
    ENGINE_READ_WAIT,
    ENGINE_READ_CAPTURE,
    ENGINE_CHECK,
    ENGINE_CORRECT
  } engine_state_t;

  // Second write step: wait for a sweep start, then two loads, then four cycles
  typedef enum logic [2:0] {
    RETARGET_START,
    RETARGET_LOAD1,
    RETARGET_LOAD2,
    RETARGET_DELAY1,
    RETARGET_DELAY2,
    RETARGET_DELAY3,
    RETARGET_DELAY4,
    RETARGET_READY
  } retarget_step_t;

  engine_state_t         state;
  logic                  op_write;
  logic                  op_scrub;
  logic                  op_final;
  logic [5:0]            op_row;
  logic [4:0]            op_bank;
  logic [BANKS-1:0]      op_select;
  logic                  table_pending;
  logic                  pending_write;
  logic [5:0]            pending_row;
  logic [4:0]            pending_bank;
  logic [DATA_BITS-1:0]  pending_data;
  logic [ENTRY_BITS-1:0] pending_inject;
  logic                  retarget_wait;
  retarget_step_t        retarget_step;
  logic [DATA_BITS-1:0]  store_data;
  logic [ENTRY_BITS-1:0] store_word;
  logic [ENTRY_BITS-1:0] selected_word;
  logic [ENTRY_BITS-1:0] read_word;
  logic [CHECK_BITS-1:0] syndrome;
  logic [ENTRY_BITS-1:0] flip;
  logic [ENTRY_BITS-1:0] corrected_word;
  logic                  uncorrectable;
  logic                  granted;
  logic                  retarget_ready;
  logic                  table_start;
  logic                  scrub_take;
  logic                  scrub_start;
  logic                  scrub_held;
  logic                  scrub_held_next;
  logic [5:0]            held_row;
  logic [4:0]            held_bank;
  logic                  claim_held;
  logic                  claim_held_next;
  logic [5:0]            claim_row;
  logic [4:0]            claim_bank;
  logic                  take_claim;
  logic                  take_held;
  logic                  take_report;
  logic                  to_claim;
  logic                  to_held;
  logic [5:0]            next_scrub_row;
  logic [4:0]            next_scrub_bank;
  logic                  scrub_end;
  logic                  access_busy;
  logic                  access_busy_next;
  logic                  scrub_busy;
  logic                  scrub_busy_next;

  assign granted = state == ENGINE_ACCESS && engine_grant;
  assign retarget_ready = retarget_wait && retarget_step == RETARGET_READY;
  assign table_start = table_pending || retarget_ready;

  // Table request, held until the engine takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (table_request) begin
      table_pending <= 1'b1;
    end else if (state == ENGINE_IDLE && !init_busy && !retarget_ready) begin
      table_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      pending_write <= table_write;
      pending_row <= table_row;
      pending_bank <= table_bank;
      pending_data <= table_data & ~(DATA_BITS'(1) << ENTRY_QUEUED_LSB);
      pending_inject <= inject;
    end
  end

  // Word to store: the first step of a table write always has the mask set
  assign store_data = retarget_wait ? pending_data : pending_data | (DATA_BITS'(1) << ENTRY_MASK_LSB);
  assign store_word = {ecc_check(store_data), store_data} ^ pending_inject;

  // Operation sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_INIT;
    end else begin
      case (state)
        ENGINE_IDLE: begin
          if (init_busy) begin
            state <= ENGINE_INIT;
          end else if (table_start || scrub_valid || scrub_held || claim_held) begin
            state <= ENGINE_ACCESS;
          end
        end
        ENGINE_INIT: begin
          if (engine_addr == 6'd63) begin
            state <= ENGINE_IDLE;
          end
        end
        ENGINE_ACCESS: begin
          if (engine_grant) begin
            state <= op_write ? ENGINE_IDLE : ENGINE_READ_WAIT;
          end
        end
        ENGINE_READ_WAIT: begin
          state <= ENGINE_READ_CAPTURE;
        end
        ENGINE_READ_CAPTURE: begin
          state <= ENGINE_CHECK;
        end
        ENGINE_CHECK: begin
          state <= ENGINE_CORRECT;
        end
        default: begin
          state <= op_scrub && flip != '0 ? ENGINE_ACCESS : ENGINE_IDLE;
        end
      endcase
    end
  end

  // Operation registers and bank port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_addr <= '0;
      engine_wdata <= ENTRY_RESET_WORD;
    end else if (state == ENGINE_INIT) begin
      engine_addr <= engine_addr + 6'd1;
    end else if (state == ENGINE_IDLE) begin
      if (init_busy) begin
        engine_addr <= '0;
        engine_wdata <= ENTRY_RESET_WORD;
      end else if (table_start) begin
        engine_addr <= pending_row;
        engine_wdata <= store_word;
      end else begin
        engine_addr <= next_scrub_row;
      end
    end else if (state == ENGINE_CORRECT) begin
      engine_wdata <= corrected_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_write <= 1'b0;
    end else if (state == ENGINE_IDLE) begin
      op_write <= pending_write && table_start;
    end else if (state == ENGINE_CORRECT) begin
      op_write <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENGINE_IDLE) begin
      if (table_start) begin
        op_scrub <= 1'b0;
        op_final <= retarget_wait || pending_data[ENTRY_MASK_LSB];
        op_row <= pending_row;
        op_bank <= pending_bank;
      end else begin
        op_scrub <= 1'b1;
        op_final <= 1'b1;
        op_row <= next_scrub_row;
        op_bank <= next_scrub_bank;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      op_select[bank] = op_bank == 5'(bank);
    end
  end

  assign engine_request = state == ENGINE_ACCESS;
  assign engine_select = state == ENGINE_INIT ? '1 : op_select & {BANKS{granted}};
  assign engine_write = state == ENGINE_INIT || op_write;

  // Scrub holds. The engine takes a scrub when idle with no table access due and the
  // initialization over: the claim hold first, then the scrub hold, then a report arriving in
  // that cycle. A report not taken goes to the claim hold if it comes in a claim slot and that
  // hold is free after the cycle, and otherwise to the scrub hold if that one is; one that
  // finds both full leads to no rewrite. A claim waits at most for the scrub under way, which
  // ends within 16 cycles because the scanner grants the banks at most one cycle in eight, and
  // the next claim slot is 17 report slots later, so without table traffic the claim hold is
  // always free for it. The engine is not idle while a scrub is held, so none is held when a
  // BIST starts, and the sweep makes no report during a BIST or the initialization after it.
  assign scrub_take = state == ENGINE_IDLE && !init_busy && !table_start;
  assign take_claim = scrub_take && claim_held;
  assign take_held = scrub_take && !claim_held && scrub_held;
  assign take_report = scrub_take && !claim_held && !scrub_held && scrub_valid;
  assign scrub_start = take_claim || take_held || take_report;
  assign to_claim = scrub_valid && !take_report && scrub_claim && (!claim_held || take_claim);
  assign to_held = scrub_valid && !take_report && !to_claim && (!scrub_held || take_held);
  assign claim_held_next = (claim_held && !take_claim) || to_claim;
  assign scrub_held_next = (scrub_held && !take_held) || to_held;
  assign next_scrub_row = claim_held ? claim_row : scrub_held ? held_row : scrub_row;
  assign next_scrub_bank = claim_held ? claim_bank : scrub_held ? held_bank : scrub_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_held <= 1'b0;
      scrub_held <= 1'b0;
    end else begin
      claim_held <= claim_held_next;
      scrub_held <= scrub_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (to_claim) begin
      claim_row <= scrub_row;
      claim_bank <= scrub_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (to_held) begin
      held_row <= scrub_row;
      held_bank <= scrub_bank;
    end
  end

  // Initialization after reset and after each BIST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
    end else if (bist_end) begin
      init_busy <= 1'b1;
    end else if (state == ENGINE_INIT && engine_addr == 6'd63) begin
      init_busy <= 1'b0;
    end
  end

  assign trigger_reset_all = state == ENGINE_INIT;

  // Wait between the two steps of an unmasked write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retarget_wait <= 1'b0;
    end else if (granted && op_write && !op_scrub) begin
      retarget_wait <= !op_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!retarget_wait) begin
      retarget_step <= RETARGET_START;
    end else begin
      case (retarget_step)
        RETARGET_START: begin
          if (sweep_start) begin
            retarget_step <= RETARGET_LOAD1;
          end
        end
        RETARGET_LOAD1: begin
          if (sweep_load) begin
            retarget_step <= RETARGET_LOAD2;
          end
        end
        RETARGET_LOAD2: begin
          if (sweep_load) begin
            retarget_step <= RETARGET_DELAY1;
          end
        end
        RETARGET_READY: begin
          retarget_step <= RETARGET_READY;
        end
        default: begin
          retarget_step <= retarget_step_t'(retarget_step + 3'd1);
        end
      endcase
    end
  end

  // Read path: the bank's read register holds the word two cycles after the granted read
  always_comb begin
    selected_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected_word = selected_word | (bank_data[bank] & {ENTRY_BITS{op_select[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENGINE_READ_CAPTURE) begin
      read_word <= selected_word;
    end
  end

  always_ff @(posedge clk) begin
    syndrome <= ecc_check(read_word[DATA_BITS-1:0]) ^ read_word[ENTRY_BITS-1:DATA_BITS];
  end

  always_comb begin
    for (int column = 0; column < DATA_BITS; column++) begin
      flip[column] = syndrome == ECC_COLUMN[column];
    end
    for (int check = 0; check < CHECK_BITS; check++) begin
      flip[DATA_BITS + check] = syndrome == CHECK_BITS'(1 << check);
    end
  end

  assign corrected_word = read_word ^ flip;
  assign uncorrectable = syndrome != '0 && flip == '0;

  // Busy: a table access from its request to its response, and a scrub from the cycle it is
  // held or taken to its last cycle, which is the granted rewrite, or the check when the word
  // read back needs none
  assign scrub_end = op_scrub && ((granted && op_write) || (state == ENGINE_CORRECT && flip == '0));
  assign access_busy_next = (access_busy || table_request) && !table_response;
  assign scrub_busy_next = scrub_start || (scrub_busy && !scrub_end);

  // Responses, error reports and trigger copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      scrub_busy <= 1'b0;
      table_busy <= 1'b0;
      table_response <= 1'b0;
      ecc_valid <= 1'b0;
      trigger_write <= 1'b0;
    end else begin
      access_busy <= access_busy_next;
      scrub_busy <= scrub_busy_next;
      table_busy <= access_busy_next || scrub_busy_next || scrub_held_next || claim_held_next;
      table_response <= (granted && op_write && !op_scrub && op_final) || (state == ENGINE_CORRECT && !op_scrub);
      ecc_valid <= state == ENGINE_CORRECT && syndrome != '0;
      trigger_write <= granted && op_write && !op_scrub;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENGINE_CORRECT) begin
      table_response_data <= {read_word[ENTRY_BITS-1:DATA_BITS], corrected_word[DATA_BITS-1:0]};
      table_response_uncorrectable <= uncorrectable;
      ecc_uncorrectable <= uncorrectable;
      ecc_row <= op_row;
      ecc_bank <= op_bank;
    end
  end

  always_ff @(posedge clk) begin
    trigger_row <= op_row;
    trigger_bank <= op_bank;
    trigger_value <= pending_data[ENTRY_TRIGGER_LSB];
  end

  // Idle while nothing runs or waits to run, a held scrub included; a write waiting for its sweep loads counts as idle
  assign idle = state == ENGINE_IDLE && !init_busy && !table_pending && !scrub_held && !claim_held
                && !(retarget_wait && retarget_step >= RETARGET_DELAY1);

endmodule
