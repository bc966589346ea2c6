module txs_engine
  import txs_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // pick pipeline
  input  logic                          tick_frame,
  input  logic                          tick_round,
  input  logic                          tree_strobe,
  input  logic                          merge_strobe,
  input  logic                          pending,
  input  logic                          served,

  // credit return
  input  logic                          credit_valid,
  input  logic [STREAM_BITS-1:0]        credit_stream,
  input  logic [CREDIT_COUNT_WIDTH-1:0] credit_count,

  // configuration
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [STREAM_BITS+1:0]        cfg_addr,
  input  logic [23:0]                   cfg_wdata,

  // slot events
  input  logic                          stored_valid,
  input  logic                          refused_valid,
  input  logic [STREAM_BITS-1:0]        ingress_stream,
  input  logic                          read_done_valid,
  input  logic [STREAM_BITS-1:0]        read_done_stream,
  input  logic                          report_taken_valid,
  input  logic [STREAM_BITS-1:0]        report_taken_stream,
  input  logic                          discard_turn,

  // state seen by the slice
  output logic                          eligible,
  output logic                          offered,
  output logic [PRIORITY_WIDTH-1:0]     priority_value,
  output logic                          enabled,
  output logic                          full,
  output logic                          almost_full,
  output logic                          slots_full,
  output logic                          slots_almost_full,
  output logic [1:0]                    head,
  output logic [1:0]                    tail,
  output logic                          owes_report,
  output logic                          credit_overflow,
  output logic [31:0]                   ctrl_word,
  output logic [31:0]                   resv_word,
  output logic [31:0]                   stat_word,
  output logic [31:0]                   prio_word
);

  localparam logic [STREAM_BITS-1:0] STREAM = STREAM_BITS'(INDEX);

  logic                       en_q;
  logic                       qos_q;
  logic [WEIGHT_WIDTH-1:0]    weight_q;
  logic [PACE_WIDTH-1:0]      pace_q;
  logic [REMAINDER_WIDTH-1:0] resv_q;
  logic [CREDIT_WIDTH-1:0]    credit_q;
  logic [REMAINDER_WIDTH-1:0] remainder_q;
  logic [PACE_WIDTH-1:0]      pace_count_q;
  logic [PRIORITY_WIDTH-1:0]  priority_q;
  logic [2:0]                 flits_q;
  logic [2:0]                 occupied_q;
  logic [2:0]                 owed_q;
  logic [2:0]                 drop_q;
  logic [1:0]                 head_q;
  logic [1:0]                 tail_q;
  logic                       eligible_q;
  logic                       offered_q;
  logic                       in_tree_q;

  logic                       credit_hit;
  logic                       write_ctrl;
  logic                       write_resv;
  logic                       stored;
  logic                       refused;
  logic                       read_done;
  logic                       report_taken;
  logic                       discard;
  logic                       activity;
  logic                       gated_clk;

  logic                       en_next;
  logic                       qos_next;
  logic [WEIGHT_WIDTH-1:0]    weight_next;
  logic [PACE_WIDTH-1:0]      pace_next;
  logic [REMAINDER_WIDTH-1:0] resv_next;
  logic [CREDIT_WIDTH:0]      credit_sum;
  logic [CREDIT_WIDTH-1:0]    credit_next;
  logic [REMAINDER_WIDTH-1:0] resv_spent;
  logic [REMAINDER_WIDTH-1:0] remainder_spent;
  logic [REMAINDER_WIDTH-1:0] remainder_next;
  logic [PACE_WIDTH-1:0]      pace_count_next;
  logic [PRIORITY_WIDTH:0]    priority_sum;
  logic [PRIORITY_WIDTH-1:0]  priority_grown;
  logic [PRIORITY_WIDTH-1:0]  priority_next;
  logic [2:0]                 flits_next;
  logic [2:0]                 occupied_next;
  logic [2:0]                 owed_next;
  logic [2:0]                 drop_next;
  logic                       credit_left;
  logic                       remainder_left;
  logic                       pace_clear;
  logic                       flits_left;
  logic                       drop_clear;
  logic                       eligible_next;

  // events for this stream
  assign credit_hit = credit_valid && (credit_stream == STREAM);
  assign write_ctrl = cfg_valid && cfg_write && (cfg_addr == {STREAM, WORD_CTRL});
  assign write_resv = cfg_valid && cfg_write && (cfg_addr == {STREAM, WORD_RESV});
  assign stored = stored_valid && (ingress_stream == STREAM);
  assign refused = refused_valid && (ingress_stream == STREAM);
  assign read_done = read_done_valid && (read_done_stream == STREAM);
  assign report_taken = report_taken_valid && (report_taken_stream == STREAM);

  // Every flit held while the stream is disabled is dropped, one per turn,
  // even after EN is set again. A drop waits while a pick holds the stream,
  // because that pick may still serve the head flit.
  assign discard = (drop_q != 3'd0) && !pending && !in_tree_q && discard_turn;

  // configuration
  assign en_next = write_ctrl ? cfg_wdata[0] : en_q;
  assign qos_next = write_ctrl ? cfg_wdata[1] : qos_q;
  assign weight_next = write_ctrl ? cfg_wdata[15:8] : weight_q;
  assign pace_next = write_ctrl ? cfg_wdata[23:16] : pace_q;
  assign resv_next = write_resv ? cfg_wdata[11:0] : resv_q;

  // link credits
  assign credit_sum = {1'b0, credit_q} + (credit_hit ? (CREDIT_WIDTH + 1)'(credit_count) : '0) - (CREDIT_WIDTH + 1)'(served);
  assign credit_overflow = credit_sum[CREDIT_WIDTH];
  assign credit_next = credit_overflow ? '1 : credit_sum[CREDIT_WIDTH-1:0];

  // bandwidth remainder
  assign resv_spent = (resv_q != '0) ? resv_q - 1'b1 : '0;
  assign remainder_spent = (remainder_q != '0) ? remainder_q - 1'b1 : '0;

  always_comb begin
    if (tick_round) begin
      remainder_next = served ? resv_spent : resv_q;
    end else begin
      remainder_next = served ? remainder_spent : remainder_q;
    end
  end

  // pacing, counted in picks
  always_comb begin
    if (served) begin
      pace_count_next = (pace_q > PACE_WIDTH'(1)) ? pace_q - 1'b1 : '0;
    end else if (tick_frame && (pace_count_q != '0)) begin
      pace_count_next = pace_count_q - 1'b1;
    end else begin
      pace_count_next = pace_count_q;
    end
  end

  // priority
  assign priority_sum = {1'b0, priority_q} + (PRIORITY_WIDTH + 1)'(weight_q);
  assign priority_grown = priority_sum[PRIORITY_WIDTH] ? '1 : priority_sum[PRIORITY_WIDTH-1:0];

  always_comb begin
    if (served) begin
      priority_next = '0;
    end else if (tick_frame && (flits_q != 3'd0)) begin
      priority_next = priority_grown;
    end else begin
      priority_next = priority_q;
    end
  end

  // The slot credit of a served flit goes back at the service. Its slot
  // stays occupied until the read has ended, so that a refill waits for it.
  assign flits_next = flits_q + 3'(stored) - 3'(served) - 3'(discard);
  assign occupied_next = occupied_q + 3'(stored) - 3'(read_done) - 3'(discard);
  assign owed_next = owed_q + 3'(refused) + 3'(served) + 3'(discard) - 3'(report_taken);

  // held flits still to drop, which keep the stream out of the picks
  always_comb begin
    if (!en_next) begin
      drop_next = flits_next;
    end else if (drop_q != 3'd0) begin
      drop_next = drop_q - 3'(served || discard);
    end else begin
      drop_next = 3'd0;
    end
  end

  // The key register holds the state after this edge. A capture at this
  // edge, or a merge one cycle later, therefore sees every update. Each
  // term is taken from the registers directly rather than from the sums
  // above, to keep the path short.
  assign credit_left = (credit_q > CREDIT_WIDTH'(served)) || (credit_hit && (credit_count != '0));
  assign remainder_left = tick_round ? (resv_q > REMAINDER_WIDTH'(served)) : (remainder_q > REMAINDER_WIDTH'(served));
  assign flits_left = (flits_q > 3'(served || discard)) || stored;
  assign drop_clear = drop_q <= 3'(served || discard);

  always_comb begin
    if (served) begin
      pace_clear = pace_q <= PACE_WIDTH'(1);
    end else if (tick_frame) begin
      pace_clear = pace_count_q <= PACE_WIDTH'(1);
    end else begin
      pace_clear = pace_count_q == '0;
    end
  end

  assign eligible_next = en_next && drop_clear && flits_left && credit_left && (!qos_next || (remainder_left && pace_clear));

  // clock gate
  assign activity = reset || tick_frame || (tree_strobe && offered_q) || (merge_strobe && in_tree_q) ||
                    served || credit_hit || write_ctrl || write_resv ||
                    stored || refused || read_done || report_taken || discard;

  txs_clock_gate u_gate (
    .clk         (clk),
    .enable      (activity),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      en_q <= 1'b0;
      qos_q <= 1'b0;
      weight_q <= '0;
      pace_q <= '0;
      resv_q <= '0;
      credit_q <= '0;
      remainder_q <= '0;
      pace_count_q <= '0;
      priority_q <= '0;
      flits_q <= 3'd0;
      occupied_q <= 3'd0;
      owed_q <= 3'd0;
      drop_q <= 3'd0;
      head_q <= 2'd0;
      tail_q <= 2'd0;
      eligible_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      en_q <= en_next;
      qos_q <= qos_next;
      weight_q <= weight_next;
      pace_q <= pace_next;
      resv_q <= resv_next;
      credit_q <= credit_next;
      remainder_q <= remainder_next;
      pace_count_q <= pace_count_next;
      priority_q <= priority_next;
      flits_q <= flits_next;
      occupied_q <= occupied_next;
      owed_q <= owed_next;
      drop_q <= drop_next;
      head_q <= head_q + 2'(served || discard);
      tail_q <= tail_q + 2'(stored);
      eligible_q <= eligible_next;
      offered_q <= eligible_next && !pending;
    end
  end

  // offered to a pick between capture and merge
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      in_tree_q <= 1'b0;
    end else if (tree_strobe) begin
      in_tree_q <= offered_q;
    end else if (merge_strobe) begin
      in_tree_q <= 1'b0;
    end
  end

  assign eligible = eligible_q;
  assign offered = offered_q;
  assign priority_value = priority_q;
  assign enabled = en_q;
  assign full = flits_q[2];
  assign almost_full = flits_q == 3'd3;
  assign slots_full = occupied_q[2];
  assign slots_almost_full = occupied_q == 3'd3;
  assign head = head_q;
  assign tail = tail_q;
  assign owes_report = owed_q != 3'd0;

  // register words
  assign ctrl_word = {8'd0, pace_q, weight_q, 6'd0, qos_q, en_q};
  assign resv_word = {20'd0, resv_q};
  assign stat_word = {4'd0, remainder_q, 5'd0, flits_q, credit_q};
  assign prio_word = {16'd0, priority_q};

endmodule
