module txs_round_timer (
  input  logic        clk,
  input  logic        rst_n,
  output logic [2:0]  phase,
  output logic        tick_frame,
  output logic        tick_round,
  output logic [10:0] round_slot,
  output logic [15:0] round_count
);

  // phase k is the cycle after edge T+k, where T is the edge at which the
  // slices sample tick_frame. The reset value puts the first T at the
  // second live edge.
  localparam logic [2:0] TICK_PHASE = 3'd4;
  localparam logic [2:0] LAST_PHASE = 3'd5;

  logic [2:0]  phase_q;
  logic        tick_frame_q;
  logic        tick_round_q;
  logic [10:0] slot_q;
  logic [15:0] round_q;
  logic        tick;

  assign tick = (phase_q == TICK_PHASE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= TICK_PHASE;
    end else if (phase_q == LAST_PHASE) begin
      phase_q <= 3'd0;
    end else begin
      phase_q <= phase_q + 3'd1;
    end
  end

  // frame and round ticks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_frame_q <= 1'b0;
      tick_round_q <= 1'b0;
    end else begin
      tick_frame_q <= tick;
      tick_round_q <= tick && (slot_q == '1);
    end
  end

  // slot and round counters start at all ones, so the first tick is slot 0 of round 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '1;
      round_q <= '1;
    end else if (tick) begin
      slot_q <= slot_q + 11'd1;
      if (slot_q == '1) begin
        round_q <= round_q + 16'd1;
      end
    end
  end

  assign phase = phase_q;
  assign tick_frame = tick_frame_q;
  assign tick_round = tick_round_q;
  assign round_slot = slot_q;
  assign round_count = round_q;

endmodule
