module txs_slice
  import txs_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          mbist_mode,

  // ingress
  input  logic                          ing_valid,
  input  logic [BEAT_WIDTH-1:0]         ing_data,
  input  logic [STREAM_BITS-1:0]        ing_stream,
  input  logic [1:0]                    ing_beat,
  output logic                          ing_credit,
  output logic                          ing_free_valid,
  input  logic                          ing_free_ready,
  output logic [STREAM_BITS-1:0]        ing_free_stream,

  // pick
  output logic                          cand_valid,
  output logic [STREAM_BITS-1:0]        cand_stream,
  output logic [PRIORITY_WIDTH-1:0]     cand_priority,
  input  logic                          gnt_valid,
  input  logic                          gnt_win,
  input  logic                          gnt_read,
  output logic [BEAT_WIDTH-1:0]         pay_data,

  // credit return and frame ticks
  input  logic                          crd_valid,
  input  logic [STREAM_BITS-1:0]        crd_stream,
  input  logic [CREDIT_COUNT_WIDTH-1:0] crd_count,
  input  logic                          tick_frame,
  input  logic                          tick_round,

  // configuration
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [STREAM_BITS+1:0]        cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,
  output logic [2:0]                    cfg_err,

  // memory test
  input  logic                          mbist_start,
  output logic                          mbist_done,
  output logic [PAYLOAD_BANKS-1:0]      mbist_fail,

  // scan
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [5:0]                    scan_in,
  output logic [5:0]                    scan_out
);

  localparam int GROUPS = (STREAMS_PER_SLICE + GROUP_STREAMS - 1) / GROUP_STREAMS;
  localparam int ENGINES = GROUPS * GROUP_STREAMS;

  // boundary
  logic                          rst_q;
  logic                          mbist_q;
  logic                          mbist_start_q;
  logic                          reset_request;
  logic                          reset_port_q;
  logic                          reset_tree_q;
  logic                          tick_frame_q;
  logic                          tick_round_q;
  logic [5:0]                    tick_delay_q;
  logic                          gnt_valid_q;
  logic                          gnt_win_q;
  logic                          gnt_read_q;
  logic                          serve_q;
  logic                          crd_valid_q;
  logic [STREAM_BITS-1:0]        crd_stream_q;
  logic [CREDIT_COUNT_WIDTH-1:0] crd_count_q;
  logic [STREAM_BITS:0]          discard_count_q;
  logic [2:0]                    cfg_err_q;

  logic                          serve;
  logic                          credit_drop;

  // engine state, padded to whole groups
  logic [ENGINES-1:0]                                 eligible;
  logic [ENGINES-1:0]                                 offered;
  logic [ENGINES-1:0][PRIORITY_WIDTH-1:0]             priority_value;
  logic [ENGINES-1:0][RANK_WIDTH-1:0]                 rank;
  logic [ENGINES-1:0]                                 enabled;
  logic [ENGINES-1:0]                                 full;
  logic [ENGINES-1:0]                                 almost_full;
  logic [ENGINES-1:0]                                 slots_full;
  logic [ENGINES-1:0]                                 slots_almost_full;
  logic [ENGINES-1:0][1:0]                            head;
  logic [ENGINES-1:0][1:0]                            tail;
  logic [ENGINES-1:0]                                 owes_report;
  logic [ENGINES-1:0][31:0]                           ctrl_word;
  logic [ENGINES-1:0][31:0]                           resv_word;
  logic [ENGINES-1:0][31:0]                           stat_word;
  logic [ENGINES-1:0][31:0]                           prio_word;
  logic [GROUPS-1:0]                                  group_overflow;
  logic [ENGINES-1:0]                                 pending;
  logic                                               offer_valid;
  logic [RANK_WIDTH-1:0]                              offer_rank;
  logic                                               tree_valid;
  logic [PRIORITY_WIDTH-1:0]                          tree_priority;
  logic                                               tree_skipped;
  logic [STREAM_BITS-1:0]                             tree_index;
  logic                                               tree_order;
  logic [1:0]                                         pending_head;

  // configuration request
  logic                          request_valid;
  logic                          request_write;
  logic [STREAM_BITS+1:0]        request_addr;
  logic [23:0]                   request_wdata;

  // slot events
  logic                          stored_valid;
  logic                          refused_valid;
  logic [STREAM_BITS-1:0]        ingress_stream;
  logic                          ingress_discard;
  logic                          read_done_valid;
  logic [STREAM_BITS-1:0]        read_done_stream;
  logic                          report_taken_valid;
  logic [STREAM_BITS-1:0]        report_taken_stream;

  // payload memory
  logic                          write_valid;
  logic                          write_pair;
  logic [PAYLOAD_ADDR_WIDTH-1:0] write_addr;
  logic [BEAT_WIDTH-1:0]         write_data;
  logic                          read_valid;
  logic                          read_pair;
  logic [PAYLOAD_ADDR_WIDTH-1:0] read_addr;
  logic [1:0]                    read_busy;
  logic [BEAT_WIDTH-1:0]         pair0_data;
  logic [BEAT_WIDTH-1:0]         pair1_data;
  logic                          bist_ce;
  logic                          bist_we;
  logic [PAYLOAD_ADDR_WIDTH-1:0] bist_addr;
  logic [PAYLOAD_DATA_WIDTH-1:0] bist_wdata;
  logic [PAYLOAD_BANKS*PAYLOAD_DATA_WIDTH-1:0] bist_rdata;

  // Reset and test mode are sampled here, then each unit registers the
  // functional reset once more, so the logic takes its inputs from the
  // second edge after the first one that sees rst_n high.
  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
    mbist_q <= mbist_mode;
  end

  assign reset_request = !rst_q || mbist_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_port_q <= reset_request;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_tree_q <= reset_request;
  end

  // boundary registers
  assign serve = gnt_valid_q && gnt_win_q && cand_valid;

  always_ff @(posedge core_clk) begin
    if (reset_port_q) begin
      tick_frame_q <= 1'b0;
      tick_round_q <= 1'b0;
      tick_delay_q <= '0;
      gnt_valid_q <= 1'b0;
      gnt_win_q <= 1'b0;
      gnt_read_q <= 1'b0;
      serve_q <= 1'b0;
      crd_valid_q <= 1'b0;
      crd_stream_q <= '0;
      crd_count_q <= '0;
    end else begin
      tick_frame_q <= tick_frame;
      tick_round_q <= tick_round;
      tick_delay_q <= {tick_delay_q[4:0], tick_frame_q};
      gnt_valid_q <= gnt_valid;
      gnt_win_q <= gnt_win;
      gnt_read_q <= gnt_read;
      serve_q <= serve;
      crd_valid_q <= crd_valid;
      crd_stream_q <= crd_stream;
      crd_count_q <= crd_count;
    end
  end

  // engines in groups of eight
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP_STREAMS;

    txs_engine_group #(
      .GROUP (group)
    ) u_group (
      .clk                 (core_clk),
      .scan_en             (scan_en),
      .reset_request       (reset_request),
      .tick_frame          (tick_frame_q),
      .tick_round          (tick_round_q),
      .tree_strobe         (tick_delay_q[0]),
      .merge_strobe        (tick_delay_q[4]),
      .serve               (serve),
      .credit_valid        (crd_valid_q),
      .credit_stream       (crd_stream_q),
      .credit_count        (crd_count_q),
      .discard_count       (discard_count_q),
      .pending             (pending[FIRST +: GROUP_STREAMS]),
      .offered_stream      (cand_stream),
      .cfg_valid           (request_valid),
      .cfg_write           (request_write),
      .cfg_addr            (request_addr),
      .cfg_wdata           (request_wdata),
      .stored_valid        (stored_valid),
      .refused_valid       (refused_valid),
      .ingress_stream      (ingress_stream),
      .read_done_valid     (read_done_valid),
      .read_done_stream    (read_done_stream),
      .report_taken_valid  (report_taken_valid),
      .report_taken_stream (report_taken_stream),
      .eligible            (eligible[FIRST +: GROUP_STREAMS]),
      .offered             (offered[FIRST +: GROUP_STREAMS]),
      .priority_value      (priority_value[FIRST +: GROUP_STREAMS]),
      .rank                (rank[FIRST +: GROUP_STREAMS]),
      .enabled             (enabled[FIRST +: GROUP_STREAMS]),
      .full                (full[FIRST +: GROUP_STREAMS]),
      .almost_full         (almost_full[FIRST +: GROUP_STREAMS]),
      .slots_full          (slots_full[FIRST +: GROUP_STREAMS]),
      .slots_almost_full   (slots_almost_full[FIRST +: GROUP_STREAMS]),
      .head                (head[FIRST +: GROUP_STREAMS]),
      .tail                (tail[FIRST +: GROUP_STREAMS]),
      .owes_report         (owes_report[FIRST +: GROUP_STREAMS]),
      .ctrl_word           (ctrl_word[FIRST +: GROUP_STREAMS]),
      .resv_word           (resv_word[FIRST +: GROUP_STREAMS]),
      .stat_word           (stat_word[FIRST +: GROUP_STREAMS]),
      .prio_word           (prio_word[FIRST +: GROUP_STREAMS]),
      .credit_overflow     (group_overflow[group])
    );
  end

  // max tree, the pending stream is masked out in its engine
  if (ENGINES > STREAMS_PER_SLICE) begin : g_pending_pad
    assign pending[ENGINES-1:STREAMS_PER_SLICE] = '0;
  end

  txs_max_tree u_tree (
    .clk             (core_clk),
    .reset           (reset_tree_q),
    .scan_en         (scan_en),
    .stage1_strobe   (tick_delay_q[1]),
    .stage2_strobe   (tick_delay_q[2]),
    .stage3_strobe   (tick_delay_q[3]),
    .offered         (offered[STREAMS_PER_SLICE-1:0]),
    .priority_value  (priority_value[STREAMS_PER_SLICE-1:0]),
    .rank            (rank[STREAMS_PER_SLICE-1:0]),
    .offer_valid     (offer_valid),
    .offer_rank      (offer_rank),
    .served          (serve),
    .winner_valid    (tree_valid),
    .winner_priority (tree_priority),
    .winner_skipped  (tree_skipped),
    .winner_index    (tree_index),
    .winner_order    (tree_order)
  );

  txs_merge u_merge (
    .clk            (core_clk),
    .reset          (reset_tree_q),
    .scan_en        (scan_en),
    .merge_strobe   (tick_delay_q[4]),
    .pending_strobe (tick_delay_q[5]),
    .served         (serve_q),
    .tree_valid     (tree_valid),
    .tree_priority  (tree_priority),
    .tree_skipped   (tree_skipped),
    .tree_index     (tree_index),
    .tree_order     (tree_order),
    .eligible       (eligible[STREAMS_PER_SLICE-1:0]),
    .priority_value (priority_value[STREAMS_PER_SLICE-1:0]),
    .cand_valid     (cand_valid),
    .cand_stream    (cand_stream),
    .cand_priority  (cand_priority),
    .pending        (pending[STREAMS_PER_SLICE-1:0]),
    .offer_valid    (offer_valid),
    .offer_rank     (offer_rank)
  );

  // slot of the served flit
  always_comb begin
    pending_head = 2'd0;
    for (int index = 0; index < STREAMS_PER_SLICE; index++) begin
      pending_head = pending_head | ({2{pending[index]}} & head[index]);
    end
  end

  // payload path
  txs_ingress_writer u_writer (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .reset_request     (reset_request),
    .ing_valid         (ing_valid),
    .ing_data          (ing_data),
    .ing_stream        (ing_stream),
    .ing_beat          (ing_beat),
    .ing_credit        (ing_credit),
    .enabled           (enabled[STREAMS_PER_SLICE-1:0]),
    .full              (full[STREAMS_PER_SLICE-1:0]),
    .almost_full       (almost_full[STREAMS_PER_SLICE-1:0]),
    .slots_full        (slots_full[STREAMS_PER_SLICE-1:0]),
    .slots_almost_full (slots_almost_full[STREAMS_PER_SLICE-1:0]),
    .tail              (tail[STREAMS_PER_SLICE-1:0]),
    .read_busy         (read_busy),
    .read_done_valid   (read_done_valid),
    .read_done_stream  (read_done_stream),
    .write_valid       (write_valid),
    .write_pair        (write_pair),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .stored_valid      (stored_valid),
    .refused_valid     (refused_valid),
    .event_stream      (ingress_stream),
    .discard_pulse     (ingress_discard)
  );

  txs_payload_reader u_reader (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .reset_request    (reset_request),
    .serve            (serve_q),
    .serve_stream     (cand_stream),
    .serve_slot       (pending_head),
    .gnt_read         (gnt_read_q),
    .read_valid       (read_valid),
    .read_pair        (read_pair),
    .read_addr        (read_addr),
    .read_busy        (read_busy),
    .pair0_data       (pair0_data),
    .pair1_data       (pair1_data),
    .pay_data         (pay_data),
    .read_done_valid  (read_done_valid),
    .read_done_stream (read_done_stream)
  );

  txs_payload_memory u_memory (
    .clk         (core_clk),
    .mbist_mode  (mbist_q),
    .write_valid (write_valid),
    .write_pair  (write_pair),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .pair0_data  (pair0_data),
    .pair1_data  (pair1_data),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata)
  );

  // memory test, reset by rst_n alone and stopped when mbist_mode falls
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= mbist_start;
    end
  end

  txs_march #(
    .ADDR_WIDTH (PAYLOAD_ADDR_WIDTH),
    .DATA_WIDTH (PAYLOAD_DATA_WIDTH),
    .MEMORIES   (PAYLOAD_BANKS)
  ) u_march (
    .clk       (core_clk),
    .rst_n     (rst_q),
    .abort     (!mbist_q),
    .start     (mbist_start_q),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (bist_rdata)
  );

  // slot credit reports
  txs_free_arbiter u_free (
    .clk             (core_clk),
    .reset           (reset_port_q),
    .owes_report     (owes_report[STREAMS_PER_SLICE-1:0]),
    .ing_free_valid  (ing_free_valid),
    .ing_free_ready  (ing_free_ready),
    .ing_free_stream (ing_free_stream),
    .taken_valid     (report_taken_valid),
    .taken_stream    (report_taken_stream)
  );

  // configuration
  txs_config_port u_config (
    .clk           (core_clk),
    .reset         (reset_port_q),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .ctrl_word     (ctrl_word[STREAMS_PER_SLICE-1:0]),
    .resv_word     (resv_word[STREAMS_PER_SLICE-1:0]),
    .stat_word     (stat_word[STREAMS_PER_SLICE-1:0]),
    .prio_word     (prio_word[STREAMS_PER_SLICE-1:0])
  );

  assign credit_drop = crd_valid_q && ({1'b0, crd_stream_q} >= (STREAM_BITS + 1)'(STREAMS_PER_SLICE));

  always_ff @(posedge core_clk) begin
    if (reset_port_q) begin
      discard_count_q <= '0;
      cfg_err_q <= 3'd0;
    end else begin
      discard_count_q <= discard_count_q + 1'b1;
      cfg_err_q[ERR_DISCARD] <= ingress_discard;
      cfg_err_q[ERR_CREDIT_OVF] <= |group_overflow;
      cfg_err_q[ERR_CREDIT_DROP] <= credit_drop;
    end
  end

  assign cfg_err = cfg_err_q;

  // chains are stitched in the layout
  assign scan_out = 6'd0;

endmodule
