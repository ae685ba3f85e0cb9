// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST instructions.
// Every flop here is cleared asynchronously by trst_n, so the TAP resets with tck stopped,
// and none of them is scanned. One data shift register serves all instructions, its length
// set by the instruction, and tdo is driven from a register on the falling edge of tck.

module intc_tap
  import intc_pkg::*;
(
  input  logic             tck,
  input  logic             trst_n,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,
  output logic             start_pulse,
  input  logic             status_done,
  input  logic             status_running,
  input  logic [BANKS-1:0] status_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam int DR_BITS = 32;

  tap_state_t                 state;
  tap_state_t                 state_next;
  logic [TAP_IR_BITS-1:0]     ir_shift;
  logic [TAP_IR_BITS-1:0]     instruction;
  logic [DR_BITS-1:0]         dr_shift;
  logic [DR_BITS-1:0]         dr_capture;
  logic [DR_BITS-1:0]         dr_shifted;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= TAP_IR_BITS'(1);
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[TAP_IR_BITS-1:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Data registers; the fail bits are stable only while done is set, so they are captured then alone
  always_comb begin
    case (instruction)
      IR_IDCODE:       dr_capture = TAP_IDCODE;
      IR_MBIST_STATUS: dr_capture = DR_BITS'({status_running, status_done, status_fail & {BANKS{status_done}}});
      default:         dr_capture = '0;
    endcase
  end

  always_comb begin
    case (instruction)
      IR_IDCODE:       dr_shifted = {tdi, dr_shift[DR_BITS-1:1]};
      IR_MBIST_STATUS: dr_shifted = DR_BITS'({tdi, dr_shift[MBIST_STATUS_BITS-1:1]});
      default:         dr_shifted = DR_BITS'(tdi);
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // BIST start: high for one tck period from the falling edge in Update-DR. A pulse rather
  // than a toggle, because trst_n clearing a toggle would look like a start to the core
  // side, which acts on the rising edge alone.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= state == UPDATE_DR && instruction == IR_MBIST_START && dr_shift[0];
    end
  end

  // Serial output on the falling edge, low outside the shift states
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
