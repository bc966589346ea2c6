module txs_max_tree
  import txs_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,
  input  logic                                          stage1_strobe,
  input  logic                                          stage2_strobe,
  input  logic                                          stage3_strobe,
  input  logic [STREAMS_PER_SLICE-1:0]                  offered,
  input  logic [STREAMS_PER_SLICE-1:0][PRIORITY_WIDTH-1:0] priority_value,
  input  logic [STREAMS_PER_SLICE-1:0][RANK_WIDTH-1:0]  rank,
  input  logic                                          offer_valid,
  input  logic [RANK_WIDTH-1:0]                         offer_rank,
  input  logic                                          served,
  output logic                                          winner_valid,
  output logic [PRIORITY_WIDTH-1:0]                     winner_priority,
  output logic                                          winner_skipped,
  output logic [STREAM_BITS-1:0]                        winner_index,
  output logic                                          winner_order
);

  localparam int LEAF_GROUPS = (STREAMS_PER_SLICE + 3) / 4;
  localparam int LEAVES = 4 * LEAF_GROUPS;

  // A node carries {eligible, priority} for the comparison, the rank from
  // the last served stream, and whether it lies between that stream and
  // the stream offered in the pick in flight ("skipped").
  typedef struct packed {
    logic                      valid;
    logic [PRIORITY_WIDTH-1:0] priority_value;
    logic                      skipped;
    logic [RANK_WIDTH-1:0]     rank;
    logic [STREAM_BITS-1:0]    index;
  } node_t;

  // The tree of a pick is built before the outcome of the pick in flight
  // is known. Order 0 ranks from the last served stream, which holds if
  // the stream in flight loses. Order 1 ranks from the stream in flight,
  // which holds if it wins: the skipped streams then go after all others.
  function automatic logic above(input node_t left, input node_t right, input logic order);
    logic [PRIORITY_WIDTH:0] left_key;
    logic [PRIORITY_WIDTH:0] right_key;
    logic                    later;

    left_key = {left.valid, left.priority_value};
    right_key = {right.valid, right.priority_value};
    if (order && (left.skipped != right.skipped)) begin
      later = right.skipped;
    end else begin
      later = left.rank > right.rank;
    end
    return (left_key > right_key) || ((left_key == right_key) && later);
  endfunction

  // Two tree levels in one step: all six pairs of four nodes are compared
  // at once, so a stage holds one comparator delay instead of two in series.
  function automatic node_t largest(input node_t [3:0] nodes, input logic order);
    logic       above_1_0;
    logic       above_2_0;
    logic       above_3_0;
    logic       above_2_1;
    logic       above_3_1;
    logic       above_3_2;
    logic [3:0] winner;
    node_t      result;

    above_1_0 = above(nodes[1], nodes[0], order);
    above_2_0 = above(nodes[2], nodes[0], order);
    above_3_0 = above(nodes[3], nodes[0], order);
    above_2_1 = above(nodes[2], nodes[1], order);
    above_3_1 = above(nodes[3], nodes[1], order);
    above_3_2 = above(nodes[3], nodes[2], order);

    winner[0] = !above_1_0 && !above_2_0 && !above_3_0;
    winner[1] = above_1_0 && !above_2_1 && !above_3_1;
    winner[2] = above_2_0 && above_2_1 && !above_3_2;
    winner[3] = above_3_0 && above_3_1 && above_3_2;

    result = ({$bits(node_t){winner[0]}} & nodes[0]) |
             ({$bits(node_t){winner[1]}} & nodes[1]) |
             ({$bits(node_t){winner[2]}} & nodes[2]) |
             ({$bits(node_t){winner[3]}} & nodes[3]);
    return result;
  endfunction

  node_t [LEAVES-1:0]      leaf;
  node_t [LEAF_GROUPS-1:0] level2_kept;
  node_t [LEAF_GROUPS-1:0] level2_moved;
  node_t [7:0]             level2;
  node_t [1:0]             level4;
  node_t                   level5;
  node_t [LEAF_GROUPS-1:0] stage1_kept_q;
  node_t [LEAF_GROUPS-1:0] stage1_moved_q;
  node_t [1:0]             stage2_q;
  logic                    stage2_order_q;
  node_t                   stage3_q;
  logic                    stage3_order_q;

  logic                    stage1_clk;
  logic                    stage2_clk;
  logic                    stage3_clk;

  // leaves
  for (genvar index = 0; index < LEAVES; index++) begin : g_leaf
    if (index < STREAMS_PER_SLICE) begin : g_stream
      assign leaf[index].valid = offered[index];
      assign leaf[index].priority_value = priority_value[index];
      assign leaf[index].skipped = offer_valid && (rank[index] > offer_rank);
      assign leaf[index].rank = rank[index];
      assign leaf[index].index = STREAM_BITS'(index);
    end else begin : g_empty
      assign leaf[index] = '0;
    end
  end

  // stage 1, levels 1 and 2 in both orders
  for (genvar node = 0; node < LEAF_GROUPS; node++) begin : g_level2
    assign level2_kept[node] = largest(leaf[4*node +: 4], 1'b0);
    assign level2_moved[node] = largest(leaf[4*node +: 4], 1'b1);
  end

  txs_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (reset || stage1_strobe),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (reset) begin
      stage1_kept_q <= '0;
      stage1_moved_q <= '0;
    end else begin
      stage1_kept_q <= level2_kept;
      stage1_moved_q <= level2_moved;
    end
  end

  // stage 2, levels 3 and 4, in the order that the outcome now known picks
  for (genvar node = 0; node < 8; node++) begin : g_level2_pick
    if (node < LEAF_GROUPS) begin : g_group
      assign level2[node] = served ? stage1_moved_q[node] : stage1_kept_q[node];
    end else begin : g_empty
      assign level2[node] = '0;
    end
  end

  for (genvar node = 0; node < 2; node++) begin : g_level4
    assign level4[node] = largest(level2[4*node +: 4], served);
  end

  txs_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (reset || stage2_strobe),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (reset) begin
      stage2_q <= '0;
      stage2_order_q <= 1'b0;
    end else begin
      stage2_q <= level4;
      stage2_order_q <= served;
    end
  end

  // stage 3, level 5
  assign level5 = above(stage2_q[1], stage2_q[0], stage2_order_q) ? stage2_q[1] : stage2_q[0];

  txs_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (reset || stage3_strobe),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    if (reset) begin
      stage3_q <= '0;
      stage3_order_q <= 1'b0;
    end else begin
      stage3_q <= level5;
      stage3_order_q <= stage2_order_q;
    end
  end

  assign winner_valid = stage3_q.valid;
  assign winner_priority = stage3_q.priority_value;
  assign winner_skipped = stage3_q.skipped;
  assign winner_index = stage3_q.index;
  assign winner_order = stage3_order_q;

endmodule
