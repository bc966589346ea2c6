module txs_merge
  import txs_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           reset,
  input  logic                                           scan_en,
  input  logic                                           merge_strobe,
  input  logic                                           pending_strobe,
  input  logic [KEY_WIDTH-1:0]                           tree_key,
  input  logic [STREAM_BITS-1:0]                         tree_index,
  input  logic [STREAMS_PER_SLICE-1:0]                   eligible,
  input  logic [STREAMS_PER_SLICE-1:0][PRIORITY_WIDTH-1:0] priority_value,
  input  logic [STREAMS_PER_SLICE-1:0][RANK_WIDTH-1:0]   rank,
  output logic                                           cand_valid,
  output logic [STREAM_BITS-1:0]                         cand_stream,
  output logic [PRIORITY_WIDTH-1:0]                      cand_priority,
  output logic [STREAMS_PER_SLICE-1:0]                   pending
);

  logic                         cand_valid_q;
  logic [STREAM_BITS-1:0]       cand_stream_q;
  logic [PRIORITY_WIDTH-1:0]    cand_priority_q;
  logic [STREAMS_PER_SLICE-1:0] pending_q;

  logic [KEY_WIDTH-1:0]         held_key;
  logic                         take_held;
  logic [KEY_WIDTH-1:0]         merged_key;
  logic [STREAM_BITS-1:0]       merged_index;
  logic                         merge_clk;
  logic                         pending_clk;

  // The stream offered in the previous pick left the tree masked. Its key
  // is taken here from the engine's own registers, which already hold the
  // outcome of that pick.
  always_comb begin
    held_key = '0;
    for (int index = 0; index < STREAMS_PER_SLICE; index++) begin
      held_key = held_key | ({KEY_WIDTH{pending_q[index]}} & {eligible[index], priority_value[index], rank[index]});
    end
  end

  assign take_held = held_key > tree_key;
  assign merged_key = take_held ? held_key : tree_key;
  assign merged_index = take_held ? cand_stream_q : tree_index;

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
      cand_valid_q <= merged_key[KEY_WIDTH-1];
      cand_stream_q <= merged_index;
      cand_priority_q <= merged_key[KEY_WIDTH-2:RANK_WIDTH];
    end
  end

  // pending stream, one-hot
  txs_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (reset || pending_strobe),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_q <= '0;
    end else begin
      for (int index = 0; index < STREAMS_PER_SLICE; index++) begin
        pending_q[index] <= cand_valid_q && (cand_stream_q == STREAM_BITS'(index));
      end
    end
  end

  assign cand_valid = cand_valid_q;
  assign cand_stream = cand_stream_q;
  assign cand_priority = cand_priority_q;
  assign pending = pending_q;

endmodule
