module txs_engine_group
  import txs_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic                                          reset_request,

  // slice boundary registers
  input  logic                                          tick_frame,
  input  logic                                          tick_round,
  input  logic                                          tree_strobe,
  input  logic                                          merge_strobe,
  input  logic                                          serve,
  input  logic                                          credit_valid,
  input  logic [STREAM_BITS-1:0]                        credit_stream,
  input  logic [CREDIT_COUNT_WIDTH-1:0]                 credit_count,
  input  logic [STREAM_BITS:0]                          discard_count,

  // slice state
  input  logic [GROUP_STREAMS-1:0]                      pending,
  input  logic [STREAM_BITS-1:0]                        offered_stream,
  input  logic                                          cfg_valid,
  input  logic                                          cfg_write,
  input  logic [STREAM_BITS+1:0]                        cfg_addr,
  input  logic [23:0]                                   cfg_wdata,
  input  logic                                          stored_valid,
  input  logic                                          refused_valid,
  input  logic [STREAM_BITS-1:0]                        ingress_stream,
  input  logic                                          read_done_valid,
  input  logic [STREAM_BITS-1:0]                        read_done_stream,
  input  logic                                          report_taken_valid,
  input  logic [STREAM_BITS-1:0]                        report_taken_stream,

  // engine state
  output logic [GROUP_STREAMS-1:0]                      eligible,
  output logic [GROUP_STREAMS-1:0]                      offered,
  output logic [GROUP_STREAMS-1:0][PRIORITY_WIDTH-1:0]  priority_value,
  output logic [GROUP_STREAMS-1:0][RANK_WIDTH-1:0]      rank,
  output logic [GROUP_STREAMS-1:0]                      enabled,
  output logic [GROUP_STREAMS-1:0]                      full,
  output logic [GROUP_STREAMS-1:0]                      almost_full,
  output logic [GROUP_STREAMS-1:0]                      slots_full,
  output logic [GROUP_STREAMS-1:0]                      slots_almost_full,
  output logic [GROUP_STREAMS-1:0][1:0]                 head,
  output logic [GROUP_STREAMS-1:0][1:0]                 tail,
  output logic [GROUP_STREAMS-1:0]                      owes_report,
  output logic [GROUP_STREAMS-1:0][31:0]                ctrl_word,
  output logic [GROUP_STREAMS-1:0][31:0]                resv_word,
  output logic [GROUP_STREAMS-1:0][31:0]                stat_word,
  output logic [GROUP_STREAMS-1:0][31:0]                prio_word,
  output logic                                          credit_overflow
);

  localparam int FIRST = GROUP * GROUP_STREAMS;

  logic                          reset_q;
  logic                          tick_frame_q;
  logic                          tick_round_q;
  logic                          tree_strobe_q;
  logic                          merge_strobe_q;
  logic                          serve_q;
  logic                          credit_valid_q;
  logic [STREAM_BITS-1:0]        credit_stream_q;
  logic [CREDIT_COUNT_WIDTH-1:0] credit_count_q;
  logic [STREAM_BITS:0]          discard_count_q;
  logic                          credit_overflow_q;
  logic [GROUP_STREAMS-1:0][RANK_WIDTH-1:0] rank_q;

  logic [GROUP_STREAMS-1:0]      engine_overflow;
  logic                          rank_clk;

  // Ticks, grants and credit returns are registered again here to keep the
  // fanout of each copy to eight engines. The keep attribute stops synthesis
  // from merging the reset copies of the groups back into one register.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= reset_request;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tick_frame_q <= 1'b0;
      tick_round_q <= 1'b0;
      tree_strobe_q <= 1'b0;
      merge_strobe_q <= 1'b0;
      serve_q <= 1'b0;
      credit_valid_q <= 1'b0;
      credit_stream_q <= '0;
      credit_count_q <= '0;
      discard_count_q <= '0;
      credit_overflow_q <= 1'b0;
    end else begin
      tick_frame_q <= tick_frame;
      tick_round_q <= tick_frame && tick_round;
      tree_strobe_q <= tree_strobe;
      merge_strobe_q <= merge_strobe;
      serve_q <= serve;
      credit_valid_q <= credit_valid;
      credit_stream_q <= credit_stream;
      credit_count_q <= credit_count;
      discard_count_q <= discard_count;
      credit_overflow_q <= |engine_overflow;
    end
  end

  // Rank moves with the service, so the served stream ranks last from the
  // next merge on. The tree of that pick keeps the basis it captured.
  txs_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (reset_q || serve_q),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  for (genvar slot = 0; slot < GROUP_STREAMS; slot++) begin : g_rank
    localparam logic [RANK_WIDTH-1:0] INDEX = RANK_WIDTH'(FIRST + slot);

    always_ff @(posedge rank_clk) begin
      if (reset_q) begin
        rank_q[slot] <= ~INDEX;
      end else begin
        rank_q[slot] <= offered_stream - INDEX;
      end
    end
  end

  assign rank = rank_q;

  // engines
  for (genvar slot = 0; slot < GROUP_STREAMS; slot++) begin : g_engine
    if (FIRST + slot < STREAMS_PER_SLICE) begin : g_present
      txs_engine #(
        .INDEX (FIRST + slot)
      ) u_engine (
        .clk                 (clk),
        .reset               (reset_q),
        .scan_en             (scan_en),
        .tick_frame          (tick_frame_q),
        .tick_round          (tick_round_q),
        .tree_strobe         (tree_strobe_q),
        .merge_strobe        (merge_strobe_q),
        .pending             (pending[slot]),
        .served              (serve_q && pending[slot]),
        .credit_valid        (credit_valid_q),
        .credit_stream       (credit_stream_q),
        .credit_count        (credit_count_q),
        .cfg_valid           (cfg_valid),
        .cfg_write           (cfg_write),
        .cfg_addr            (cfg_addr),
        .cfg_wdata           (cfg_wdata),
        .stored_valid        (stored_valid),
        .refused_valid       (refused_valid),
        .ingress_stream      (ingress_stream),
        .read_done_valid     (read_done_valid),
        .read_done_stream    (read_done_stream),
        .report_taken_valid  (report_taken_valid),
        .report_taken_stream (report_taken_stream),
        .discard_turn        (discard_count_q == {STREAM_BITS'(FIRST + slot), 1'b1}),
        .eligible            (eligible[slot]),
        .offered             (offered[slot]),
        .priority_value      (priority_value[slot]),
        .enabled             (enabled[slot]),
        .full                (full[slot]),
        .almost_full         (almost_full[slot]),
        .slots_full          (slots_full[slot]),
        .slots_almost_full   (slots_almost_full[slot]),
        .head                (head[slot]),
        .tail                (tail[slot]),
        .owes_report         (owes_report[slot]),
        .credit_overflow     (engine_overflow[slot]),
        .ctrl_word           (ctrl_word[slot]),
        .resv_word           (resv_word[slot]),
        .stat_word           (stat_word[slot]),
        .prio_word           (prio_word[slot])
      );
    end else begin : g_absent
      assign eligible[slot] = 1'b0;
      assign offered[slot] = 1'b0;
      assign priority_value[slot] = '0;
      assign enabled[slot] = 1'b0;
      assign full[slot] = 1'b0;
      assign almost_full[slot] = 1'b0;
      assign slots_full[slot] = 1'b0;
      assign slots_almost_full[slot] = 1'b0;
      assign head[slot] = 2'd0;
      assign tail[slot] = 2'd0;
      assign owes_report[slot] = 1'b0;
      assign engine_overflow[slot] = 1'b0;
      assign ctrl_word[slot] = '0;
      assign resv_word[slot] = '0;
      assign stat_word[slot] = '0;
      assign prio_word[slot] = '0;
    end
  end

  assign credit_overflow = credit_overflow_q;

endmodule
