module txs_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic [1:0]  mbist_ctrl,
  input  logic        mbist_done,
  input  logic [17:0] mbist_fail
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
  } state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1A51_C001;

  state_t      state_q;
  state_t      state_next;
  state_t      state_high;
  state_t      state_low;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_shift_q;
  logic [1:0]  mbist_ctrl_q;
  logic        tdo_q;
  logic        done_sync;

  // controller, next state for tms high and low
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: begin
        state_high = TEST_LOGIC_RESET;
        state_low = RUN_TEST_IDLE;
      end
      RUN_TEST_IDLE: begin
        state_high = SELECT_DR;
        state_low = RUN_TEST_IDLE;
      end
      SELECT_DR: begin
        state_high = SELECT_IR;
        state_low = CAPTURE_DR;
      end
      CAPTURE_DR: begin
        state_high = EXIT1_DR;
        state_low = SHIFT_DR;
      end
      SHIFT_DR: begin
        state_high = EXIT1_DR;
        state_low = SHIFT_DR;
      end
      EXIT1_DR: begin
        state_high = UPDATE_DR;
        state_low = PAUSE_DR;
      end
      PAUSE_DR: begin
        state_high = EXIT2_DR;
        state_low = PAUSE_DR;
      end
      EXIT2_DR: begin
        state_high = UPDATE_DR;
        state_low = SHIFT_DR;
      end
      UPDATE_DR: begin
        state_high = SELECT_DR;
        state_low = RUN_TEST_IDLE;
      end
      SELECT_IR: begin
        state_high = TEST_LOGIC_RESET;
        state_low = CAPTURE_IR;
      end
      CAPTURE_IR: begin
        state_high = EXIT1_IR;
        state_low = SHIFT_IR;
      end
      SHIFT_IR: begin
        state_high = EXIT1_IR;
        state_low = SHIFT_IR;
      end
      EXIT1_IR: begin
        state_high = UPDATE_IR;
        state_low = PAUSE_IR;
      end
      PAUSE_IR: begin
        state_high = EXIT2_IR;
        state_low = PAUSE_IR;
      end
      EXIT2_IR: begin
        state_high = UPDATE_IR;
        state_low = SHIFT_IR;
      end
      default: begin
        state_high = SELECT_DR;
        state_low = RUN_TEST_IDLE;
      end
    endcase
  end

  always_comb begin
    if (tms) begin
      state_next = state_high;
    end else begin
      state_next = state_low;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_IDCODE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // parallel outputs change on the falling edge in their state
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // status crosses from core_clk: done through a synchronizer, the fail bits
  // are stable while done is high
  txs_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE: dr_shift_q <= IDCODE;
        IR_MBIST_CTRL: dr_shift_q <= {30'd0, mbist_ctrl_q};
        IR_MBIST_STATUS: dr_shift_q <= {13'd0, mbist_fail & {18{done_sync}}, done_sync};
        default: dr_shift_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IR_IDCODE: dr_shift_q <= {tdi, dr_shift_q[31:1]};
        IR_MBIST_CTRL: dr_shift_q <= {30'd0, tdi, dr_shift_q[1]};
        IR_MBIST_STATUS: dr_shift_q <= {13'd0, tdi, dr_shift_q[18:1]};
        default: dr_shift_q <= {31'd0, tdi};
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_ctrl_q <= '0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      mbist_ctrl_q <= '0;
    end else if ((state_q == UPDATE_DR) && (ir_q == IR_MBIST_CTRL)) begin
      mbist_ctrl_q <= dr_shift_q[1:0];
    end
  end

  assign mbist_ctrl = mbist_ctrl_q;

  // test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
