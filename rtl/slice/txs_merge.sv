module txs_merge
  import txs_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           reset,
  input  logic                                           scan_en,
  input  logic                                           merge_strobe,
  input  logic                                           pending_strobe,
  input  logic                                           served,

  // tree result
  input  logic                                           tree_valid,
  input  logic [PRIORITY_WIDTH-1:0]                      tree_priority,
  input  logic                                           tree_skipped,
  input  logic [STREAM_BITS-1:0]                         tree_index,
  input  logic                                           tree_order,

  // engine state
  input  logic [STREAMS_PER_SLICE-1:0]                   eligible,
  input  logic [STREAMS_PER_SLICE-1:0][PRIORITY_WIDTH-1:0] priority_value,

  // slice winner
  output logic                                           cand_valid,
  output logic [STREAM_BITS-1:0]                         cand_stream,
  output logic [PRIORITY_WIDTH-1:0]                      cand_priority,
  output logic [STREAMS_PER_SLICE-1:0]                   pending,
  output logic                                           offer_valid,
  output logic [RANK_WIDTH-1:0]                          offer_rank
);

  logic                         cand_valid_q;
  logic [STREAM_BITS-1:0]       cand_stream_q;
  logic [PRIORITY_WIDTH-1:0]    cand_priority_q;
  logic [STREAMS_PER_SLICE-1:0] pending_q;
  logic [STREAM_BITS-1:0]       last_served_q;
  logic                         offer_valid_q;
  logic [RANK_WIDTH-1:0]        offer_rank_q;

  logic [PRIORITY_WIDTH:0]      held_key;
  logic [PRIORITY_WIDTH:0]      tree_key;
  logic                         take_held;
  logic                         merge_clk;
  logic                         pending_clk;

  // The stream offered in the previous pick left the tree masked. Its key
  // is taken here from the engine's own registers, which already hold the
  // outcome of that pick. Served, it goes after every stream of equal key.
  // Not served, it goes before them, except before the streams that lie
  // between it and the last served stream.
  always_comb begin
    held_key = '0;
    for (int index = 0; index < STREAMS_PER_SLICE; index++) begin
      held_key = held_key | ({(PRIORITY_WIDTH + 1){pending_q[index]}} & {eligible[index], priority_value[index]});
    end
  end

  assign tree_key = {tree_valid, tree_priority};
  assign take_held = (held_key > tree_key) || ((held_key == tree_key) && !tree_order && !tree_skipped);

  // slice winner
  txs_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (reset || merge_strobe),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (reset) begin
      cand_valid_q <= 1'b0;
      cand_stream_q <= '0;
      cand_priority_q <= '0;
    end else begin
      cand_valid_q <= take_held ? held_key[PRIORITY_WIDTH] : tree_valid;
      cand_stream_q <= take_held ? cand_stream_q : tree_index;
      cand_priority_q <= take_held ? held_key[PRIORITY_WIDTH-1:0] : tree_priority;
    end
  end

  // last served stream, the base of the rotating order
  always_ff @(posedge clk) begin
    if (reset) begin
      last_served_q <= '1;
    end else if (served) begin
      last_served_q <= cand_stream_q;
    end
  end

  // pending stream, one-hot, and its distance from the last served stream
  txs_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (reset || pending_strobe),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_q <= '0;
      offer_valid_q <= 1'b0;
      offer_rank_q <= '0;
    end else begin
      for (int index = 0; index < STREAMS_PER_SLICE; index++) begin
        pending_q[index] <= cand_valid_q && (cand_stream_q == STREAM_BITS'(index));
      end
      offer_valid_q <= cand_valid_q;
      offer_rank_q <= RANK_WIDTH'(last_served_q - cand_stream_q);
    end
  end

  assign cand_valid = cand_valid_q;
  assign cand_stream = cand_stream_q;
  assign cand_priority = cand_priority_q;
  assign pending = pending_q;
  assign offer_valid = offer_valid_q;
  assign offer_rank = offer_rank_q;

endmodule
