// Memory BIST: March C- on all banks at once, at the core clock, with a sticky fail flag per bank.
// A start raises bist_active at once, which holds the ports and stops the sweep; the March
// begins once the update engine has been idle long enough for the sweep pipeline to drain.
// Reads are compared in the banks' read registers two cycles after issue, and the end pulse
// has the engine write the reset value back into every entry.

module intc_mbist
  import intc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  engine_idle,
  input  logic [ENTRY_BITS-1:0] bank_data [BANKS],
  output logic                  bist_active,
  output logic                  bist_select,
  output logic                  bist_enable,
  output logic                  bist_write,
  output logic [5:0]            bist_addr,
  output logic [ENTRY_BITS-1:0] bist_wdata,
  output logic                  bist_end,
  output logic                  done,
  output logic                  running,
  output logic [BANKS-1:0]      fail
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_WAIT,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_END
  } bist_state_t;

  // A stopped sweep still delivers results and ECC reports for about ten cycles, and each
  // can start an engine operation, so the engine must stay idle this long before the March.
  localparam int QUIET_CYCLES = 16;
  localparam int ELEMENTS = 6;

  bist_state_t      state;
  logic [3:0]       quiet_count;
  logic [2:0]       element;
  logic [5:0]       address;
  logic             second_op;
  logic             two_ops;
  logic             descending;
  logic             read_op;
  logic             background;
  logic             last_op;
  logic             compare_valid [2];
  logic             compare_value [2];
  logic [BANKS-1:0] mismatch;

  // March C- elements:
  //   0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 up(r0)
  assign two_ops = element != 3'd0 && element != 3'(ELEMENTS - 1);
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_op = element != 3'd0 && !second_op;
  assign background = element == 3'd2 || element == 3'd4;
  assign last_op = element == 3'(ELEMENTS - 1) && address == 6'd63;

  // Controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (start) begin
            state <= BIST_WAIT;
          end
        end
        BIST_WAIT: begin
          if (engine_idle && quiet_count == 4'(QUIET_CYCLES - 1)) begin
            state <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          if (last_op) begin
            state <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          if (!compare_valid[0]) begin
            state <= BIST_END;
          end
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != BIST_WAIT || !engine_idle) begin
      quiet_count <= '0;
    end else begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  // Element, address and operation counters
  always_ff @(posedge clk) begin
    if (state != BIST_MARCH) begin
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      address <= address + 6'd1;
      if (address == 6'd63) begin
        element <= element + 3'd1;
      end
    end
  end

  // Bank port, common to all banks
  assign bist_select = state == BIST_MARCH;
  assign bist_enable = bist_select;
  assign bist_write = !read_op;
  assign bist_addr = descending ? ~address : address;
  assign bist_wdata = {ENTRY_BITS{second_op ? !background : background}};

  // Compare two cycles after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid[0] <= 1'b0;
      compare_valid[1] <= 1'b0;
    end else begin
      compare_valid[0] <= bist_select && read_op;
      compare_valid[1] <= compare_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    compare_value[0] <= background;
    compare_value[1] <= compare_value[0];
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      mismatch[bank] = compare_value[1] ? !(&bank_data[bank]) : |bank_data[bank];
    end
  end

  // Status; running is a register because it crosses into tck
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= bist_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end else if (state == BIST_IDLE && start) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      if (compare_valid[1]) begin
        fail <= fail | mismatch;
      end
      if (state == BIST_END) begin
        done <= 1'b1;
      end
    end
  end

  // bist_active falls one cycle after the end pulse, when the engine has raised init_busy,
  // so the ports and the sweep never see a free cycle between the March and the table init
  assign bist_active = state != BIST_IDLE;
  assign bist_end = state == BIST_END;

endmodule
